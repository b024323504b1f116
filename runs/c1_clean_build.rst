C1: make signoff from a clean checkout, stopped
===============================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone under /var/cache, with an
empty build/ folder, on this machine (15 cores, 47 GB). It was meant for
release 1.0, and was stopped in the partition's ECO stage when its scan-input
budget proved too tight; run C2 started afresh at c469d93 (7.2 ns). Its
stage times and its ECO rounds are kept here.

History of the run
------------------

====== ========== ==========================================================
start  commit     what happened
====== ========== ==========================================================
01:59  8178e92    stopped after the partition's first ECO round, when run
                  R3 showed the rtl check closing with the parser's state
                  kept in binary
03:13  edcc63a    the RTL change of R3; stopped after the partition's clock
                  tree, when the partition's scan-input hold cells were
                  traced (run T4b)
03:21  d1c8e69    the scan-input budget of 7.5 ns; the clone was moved on
                  to ef44378 at 03:58, before any stage read the changed
                  ECO script, and to 2bc1888 at 04:52
04:52  2bc1888    make started again in the same folder: every stage up to
                  the partition's and the top's detailed routing was kept
                  (their inputs unchanged), the partition's ECO stage was
                  redone from its routed database
====== ========== ==========================================================

Between d1c8e69 and 2bc1888 only the ECO script, records and documents
changed; the synthesis, floorplan, placement, clock-tree, global-route and
routing stages of both levels ran at d1c8e69 with inputs identical to
2bc1888's.

Stage times (wall, six threads a stage, two stages at once)
----------------------------------------------------------

============================= ============= ==============================
stage                          partition     top
============================= ============= ==============================
synthesis                      45 s          36 s
floorplan and power grid       8 s           4 s
global placement               208 s         171 s
clock tree                     684 s         307 s (and 2 s of edge diodes)
implementation views           57 s          -
global route and repair        383 s         749 s
detailed route                 2,416 s       2,423 s
============================= ============= ==============================

At global route the partition had no overflow (setup +0.010 ns, hold
-0.024 ns on the router's parasitics) and the top 87 overflows, 80 of them
on Metal5 (T4: 74), with setup +0.016 ns and hold +0.037 ns. Both routed
with no violation.

The partition's ECO stage
-------------------------

At d1c8e69/ef44378 the partition's rounds went the wrong way, with the
7.5 ns scan-input budget:

===== ================= ================= ===========================
round setup WNS, ns      hold WNS, ns      misses (electrical + endpoints)
===== ================= ================= ===========================
0     -0.037            0.000             10 + 1
1     -0.450            +0.039            3 + 1
2     -0.590            +0.040            3 + 2 (not kept)
===== ================= ================= ===========================

Round 1's hold repair put an sg13g2_dlygate4sd3_1 (0.615 ns at the slow
corner) on ``test_scan_in[0]`` for a hold deficit of about 0.04 ns; round 2
made it an sg13g2_dlygate4sd1_1 before its setup repair, and its hold repair
put two more on other scan inputs. Commit 2bc1888 trims the hold repair's
own cells the same way after it. Tried on round 1's database (a copy), that
round ended at setup -0.082 ns and hold +0.040 ns on its estimated wires.
The ECO stage was then redone from the routed database at 2bc1888. Its
first round, extracted by hand after the run was stopped (slow corner,
sign-off's corners and parasitics as in every round)::

    wns_slow_ns -0.055   setup_violations 1   (test_scan_in[0])
    whs_fast_ns  0.039   hold_violations  0   electrical_violations 3
    test_scan_in[1] +0.018 ns, test_scan_in[2] +0.029 ns

So with the trim the rounds no longer break setup by half a nanosecond, but
the 7.5 ns budget leaves the first flip-flops of the scan chains too little
room for the buffers and hold delay they need. The budget went to 7.2 ns
(c469d93) and the run was stopped at 05:06 for run C2.
