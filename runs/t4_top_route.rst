T4: audio_shuffle on the partition of P5/P6, crossbar placement judged at global route
=====================================================================================

The top of the frozen RTL (commit 70232d2), synthesis to detailed routing
against the implementation views of run P5 (written from its clock-tree
database: same floorplan, pins, abstract and clock latency as P6, whose
tree differs only in the scan order), then the ECO rounds, final database,
views and GDS against the routed views of P6. The top's scripts carry the
gate copies per trunk region, the planned repeaters and the scan arcs timed
in mode ``func`` (commit 267c678 and e152e0c), on eight threads
(``make TOP=... NUM_CORES=8``); placement variants ran their own
``top_place.tcl`` copy in folders of their own and were judged by a global
route of three congestion iterations after the clock tree.

Crossbar placement
------------------

T3 left 240 global-route overflows after 50 iterations, 202 on Metal5, in
the slot crossbar over and west of ``u_bank1``: the wirelength-driven placer
packs the crossbar, which talks to all eight formatters and all four banks,
into one block near the middle of the strip. Three placements were judged at
global route (three congestion iterations, the same layer adjustments as the
flow)::

    ======================================= ========== ===============
    global placement                         overflow   wirelength, um
    ======================================= ========== ===============
    fences by stream and bank (T4)           122,865    8,054,992
    timing-driven, 3 sites of padding on     1,119      4,205,116
    each of the 10,384 crossbar cells (T4b)
    timing-driven, as T3 (T4a)               534        4,004,474
    ======================================= ========== ===============

The fences pulled each output's requester to its stream's pins on the north
edge and each bank's arbiter into the gap west of its bank, so every request
crossed the strip twice; the overflow then covered the whole north half of
the strip and ran over the partitions on TopMetal1
(``runs/img/audio_shuffle_t4_fenced_congestion.png``). Padding spread the
crossbar into its neighbours' room and doubled the overflow. The fences are
removed (``flow/scripts/top_guides.tcl`` is gone); the timing-driven
placement of T3 stays, with the planned repeaters (1,555 sg13g2_buf_4 on 999
nets with loads over 600 um from their driver).

The full global route of T4a (50 iterations) left 74 overflows, 68 on
Metal5, again over the west part of ``u_bank1``
(``runs/img/audio_shuffle_t4_grt_congestion.png``), against T3's 240, in
671 s with the repairs. Detailed routing took 2,973 s with three antenna
rounds and ended with no violation (17,774 in the first iteration; 0 after
the 14th)::

    ============================== ============ ============
    figure                          T3           T4a
    ============================== ============ ============
    overflow after global route     240          74
    WNS / hold after the tree       +0.059 /     -0.425 /
                                    +0.060 ns    +0.066 ns
    WNS / hold after global route   +0.005 /     +0.037 /
                                    +0.053 ns    +0.060 ns
    detailed-route violations left  0            0
    ============================== ============ ============

The tree stage's -0.425 ns is one path, ``u_part3`` scan out to
``test_scan_out[19]`` in mode ``func`` across the strip; the repair at
global route met it.

Clock tree
----------

45 clock gates whose registers lie in several trunk regions got 63 copies,
one a region; the trunk has 16 taps with 2,410 loads on the port. The
formatters' channel gates each still reach 16 loads, and got a level of
their own. 1,447 leaf delay stages brought the leaf drivers' means to 2.550
to 3.042 ns (slow, placement parasitics, before the root delay). The banks
hang 0.83 to 0.84 ns ahead of the mean register (slow) and 0.36 to 0.38 ns
(fast). The partitions' clock pins arrive 2.397 to 2.547 ns (slow) and 1.111
to 1.166 ns (fast), against a partition's mean register latency of 2.243 ns
(slow) and 1.241 ns (fast) in P5's implementation views, so at the tree stage
the partitions' registers sit 0.08 to 0.23 ns behind the top's (slow) and
0.24 to 0.30 ns (fast): the cells' delays scale by 2.7 to 3.2 from fast to
slow and the partition's wire-heavy tree by 1.8, and the top's root delay
(three sg13g2_dlygate4sd3_1) is balanced at the slow corner only.

ECO and final database
----------------------

The routed database's names of the formatters' plain-tree buffers held an
escaped slash turned into an escaped underscore, which the SPEF reader
refused (STA-1670) at the first extraction; the 24 names were renamed once
(names only) on T4's routed database, and ``flow/scripts/top_tree.tcl``
now writes them right. The repair rounds then ran against P6's routed
views, in the order the Makefile now gives (the last drive step apart,
see below)::

    eco-top round 0: setup WNS -1.865 ns, TNS -159.383 ns, hold WNS -0.189 ns, 26 electrical misses, 316 setup and 25 hold endpoints failing
    eco-top round 1: setup WNS -4.287 ns, TNS -86.416 ns, hold WNS 0.039 ns, 8 electrical misses, 162 setup and 0 hold endpoints failing
    eco-top round 2: setup WNS -3.701 ns, TNS -30.664 ns, hold WNS 0.040 ns, 6 electrical misses, 23 setup and 0 hold endpoints failing
    eco-top round 3: setup WNS -3.173 ns, TNS -24.630 ns, hold WNS 0.042 ns, 7 electrical misses, 13 setup and 0 hold endpoints failing

Global routing read +0.037 ns; the routed wires read 1.9 ns worse. The
worst paths all leave ``u_config/cfg_addr`` for the crossbar's
``g_output[5]`` and ``g_output[6]`` requesters, through crossbar gates
whose routed nets detour around the crowded region over ``u_bank1``: an
sg13g2_o21ai_1 (``u_crossbar/_09254_``) with its three loads 20 to 380 um
away drove 0.40 pF of routed wire at 6.0 ns of slew. ``repair_design``
buffers by the Steiner tree of the pins, sees a short net there, and left
it through three rounds. Three scripted steps follow the rounds now:

* ``flow/scripts/eco_fanout.tcl``: copies of six drivers that antenna
  diodes took over the fanout limit;
* ``flow/scripts/eco_drive.tcl``: a sg13g2_buf_8 beside each driver over its
  slew or capacitance limit on the extracted wires, a sg13g2_buf_4 beside a
  load pin whose driver is within its limits (here the o21ai above and
  ``u_bank1``'s ``A_DIN[10]``), and beside each driver on a failing setup
  path that slews over 1 ns;
* one more repair round (``flow/scripts/eco.tcl``) if any endpoint fails.

================================ ============ ============= ============
after                            WNS, ns      TNS, ns       hold, ns
================================ ============ ============= ============
three repair rounds              -3.173       -24.630       +0.042
fanout and drive steps           -0.572       -1.227        +0.042
one more repair round            -0.644       -1.097        +0.042
drive step, slow drivers on      -0.454       -0.454        +0.042
failing paths
================================ ============ ============= ============

The last row's rule (drivers on failing paths over 1 ns of slew) came after
the extra round, so T4's final database had the drive step twice, the
second time after the extra round; from a clean checkout the Makefile runs
it once, with both rules, before the extra round. The second drive step put
one sg13g2_buf_8 beside ``u_crossbar/_07939_`` (sg13g2_nand2_2, 0.43 pF at
2.1 ns).

Final (flow, sign-off parasitics): setup -0.454 ns, one endpoint; hold
+0.042 ns; no slew, capacitance or fanout miss; 3,079 clock cells in
85,152 um2; 218 hold buffers (175 functional, 43 on scan inputs).

The one endpoint left is ``test_scan_in[18]`` to ``u_part3/test_scan_in[2]``
in mode ``func``: after the west input budget of 4.3 ns the data takes
2.65 ns over 3.8 mm of repeaters (sg13g2_buf_16) to the easternmost
partition, where the plan gave it 1.9 ns (0.5 ns a mm), and the partition's
view asks for it 0.77 ns before its clock pin.

Sign-off
--------

``signoff run signoff/audio_shuffle.toml --only`` every check but ``drc``
(and ``frozen``, ``rebuilt``, ``faults``, ``record``), on the database of the
extra round, with P6 as the partition (15 minutes)::

    PASS  lock, design, size, bench, structure, crossings, placement, parasitics,
          corners, grid, equiv, antenna, exceptions, constrained, sdc, coverage,
          routing, macros, power, gatesim, rtl, ir, mutants, goals
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row audio_shuffle:electrical: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row audio_shuffle:clocks: remove the row
    FAIL  lvs          11 of 12 items passed
            fail pending/*: nothing fails under the pending row audio_shuffle:lvs: remove the row
            note: black boxes, not checked inside: audio_part (passed in .../p6_part/report.json)
    OPEN  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.64352 ns, u_config/cfg_addr[5]$_DFFE_PP_/Q to
            u_crossbar/g_output[5].sent_addr[3]$_DFFE_PP_/D; 2 of 10806 endpoints miss
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL audio_shuffle (not signed off): 24 passed; failed: lvs, clocks, electrical; open: slack, levels

The three failures are pending rows that nothing fails under any more (T3's
electrical, clock and LVS misses), and they are removed. On the final
database (after the second drive step) ``--only
slack,electrical,clocks,parasitics,corners,routing,antenna`` read setup
-0.452 ns (the scan-input endpoint alone) and hold +0.042 ns, with those
checks passing but for the same pending rows. ``levels`` stays open until
``audio_part`` passes (its ``rtl`` item). The top's DRC was not run on T4:
it needs the machine to itself for over three hours.

============================== ============== ==============
figure (sign-off)               T3             T4
============================== ============== ==============
setup WNS, slow                 -0.923 ns      -0.452 ns
failing setup endpoints         46             1
hold WNS                        +0.027 ns      +0.042 ns
electrical misses               28             0
port skew                       0.786 ns       0.341 ns
clock slew (sign-off)          284.7 ps       38 ps
register skew, slow             1.248 ns       0.532 ns
                                (project       (sign-off)
                                script)
global-route overflow           240            74
============================== ============== ==============

Flat timing
-----------

``make flat-timing`` (``scripts/checks/flat_timing.sh``): the top's final
netlist with P6's netlist linked in all four places, each level's SPEF of
the corner (the partition's read with ``-path`` for each copy), one ``sta``
session a mode and corner.

The first flat run read hold -0.036 ns (func, fast) from the input port
``anc_rx0_valid`` into a top register. Flat, the port budgets counted from
a register inside ``u_part1``: ``at_mean_arrival`` picks the register nearest
the mean clock arrival, and flat the partitions' 36,800 registers join the
mean, while the top timed alone sees only its own 5,126 (a partition is a
macro there). The flat check now makes the top's own pick, the same way,
over the top's registers, and the top's SDC takes it as the reference pin
when named (``PORT REFERENCE u_crossbar/g_bank[0].u_arbiter/grant[0]$_SDFF_PP0_/CLK``
at the slow corner). With that::

    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow      -0.717     -5.220      0.103      0.000   136 s
    func   fast       1.724      0.000     -0.027     -0.158   149 s
    shift  slow      24.888      0.000      0.103      0.000   137 s
    shift  fast      27.329      0.000     -0.027     -0.159   149 s
    FAIL flat timing: setup WNS -0.717 ns (func slow), hold WNS -0.027 ns (shift fast), SPEF of both levels, propagated clocks

Setup: the one path over budget is the same scan input as the top's
sign-off, ``test_scan_in[18]`` into a scan flip-flop of ``u_part3``, 0.26 ns
worse flat than against the view's scan arc.

Hold: five paths from partition outputs into the banks miss by up to
0.027 ns at the fast corner (``u_part1/u_bank/bank_wdata[10]`` into
``u_bank1/write_data[10]``), where the top timed with P6's fast view reads
+0.042 ns. The two analyses part on the clock: the top drives each
partition's clock pin with an sg13g2_buf_8 through the partition view, whose
pin capacitance lumps the partition's internal clock wire (the buffer sees
234.7 fF and takes 0.085 ns), while flat the internal wire sits behind its
resistance and the same buffer takes 0.051 ns, so the partition launches
0.039 ns earlier flat; the capture clock of ``u_bank1`` arrives 0.025 ns
later flat (2.236 against 2.212 ns). The view's clock-to-output arc itself
agrees with the flat path within 0.01 ns (1.055 against 1.065 ns). The top's repair rounds now
hold to a margin of 0.11 ns in place of 0.04 (``flow/scripts/eco.tcl``), and
one round at that margin ran on T4's final database (93 cells added or
resized, 186 nets routed again): the top reads setup -0.453 ns (unchanged,
the scan input) and hold +0.104 ns, with 285 hold buffers (197 functional,
88 on scan inputs) against 218, and no slew, capacitance or fanout miss. The
sign-off's ``--only slack,electrical,clocks,parasitics,corners,routing,antenna``
on it: all pass but ``slack`` (setup -0.451 ns, the scan input; hold
+0.104 ns). Flat timing again::

    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow      -0.707     -5.178      0.103      0.000   143 s
    func   fast       1.723      0.000      0.018      0.000   150 s
    shift  slow      24.898      0.000      0.103      0.000   133 s
    shift  fast      27.328      0.000      0.018      0.000   128 s
    FAIL flat timing: setup WNS -0.707 ns (func slow), hold WNS 0.018 ns (func fast), SPEF of both levels, propagated clocks

Flat hold now passes in both modes at both corners (+0.018 ns at the fast
corner); flat setup misses only on the scan input path. From a clean
checkout every top round holds to 0.11 ns, where T4's first rounds held to
0.04 ns and only this last round to 0.11 ns.

DRC
---

``signoff run signoff/audio_shuffle.toml --only drc --out
build/signoff/t4_drc`` on T4's final GDS (after the hold round), with
signoff 1.6d as in T3's run. It took 1 h 38 min of wall time (5,889 s in the
check), against 3 h 13 min for T3's incomplete run. The machine's used
memory, sampled every 20 s, peaked at 17.4 GB with the project's other runs
beside it (the T4b routing runs, the ECO partition's DRC and LVS, and the
start of a build from a clean checkout); no process of the DRC was
stopped::

    PASS  drc          3 of 3 items passed, 5889 s
            note: black boxes, not checked inside: audio_part (passed in .../p6_part/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
            note: nothing fails under the pending row audio_shuffle:drc in signoff 1.6d: remove the row if its fault is mended

Every deck finished, the extra ones included, with no marker. The
partition's own run (P6) passed both DRC and LVS on the same GDS file, and
the check found that run under build/signoff, so it took ``audio_part`` as a
black box and checked only spacing and shorts against its metal, as the
sign-off's documentation of its decks describes for a macro of the
project's own. In T3's run the check read the kit's SRAM GDS inside each
partition, whose off-grid Metal1 pins gave the 12,288 markers; that run
did not print which earlier partition run it looked for, and it was not
found out why none served. The ``tool:`` row ``audio_shuffle:drc`` is
removed. The kit's density rules are not run (no
metal fill is drawn at either level).

Figures recorded
----------------

After the DRC, ``signoff run signoff/audio_shuffle.toml --record`` with
``--only`` every check but ``drc``, on the same final database (26 minutes,
four threads, beside the ECO partition's DRC and the build from a clean
checkout)::

    27 passed; failed: record; open: slack, levels; not applicable: frozen, rebuilt, faults; not run: drc
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row audio_shuffle:record: remove the row
            note: 13 figures were written to runs/signoff.csv, not compared
    figures: cell_area_um2=7.0799e+05 wire_length_um=3.2937e+06 power_mw=155.05
             setup_slack_ns=-0.45084 hold_slack_ns=0.10414 timed_endpoints=21676

``runs/signoff.csv`` now holds T4's figures for the top (T3's were a setup
slack of -0.923 ns and 204.5 mW, the latter with each partition at P3's
42.6 mW), and the row ``audio_shuffle:record`` is removed.

Scan input: the detour behind the last miss (T4b)
-------------------------------------------------

The one failing endpoint of T4 was read on the final database
(``test_scan_in[18]`` to ``u_part3/test_scan_in[2]``, func, slow, flow
timing on the final SPEF equal to sign-off's -0.453 ns). Its sibling,
``test_scan_in[17]`` to ``u_part3/test_scan_in[1]``, runs the same two
repeater lines over the same 3.8 mm and arrives 0.48 ns earlier (slack
+0.012 ns). The difference is one net: ``net15559_east_repeater_0_net``,
whose two pins lie 574 um apart in the channel north of ``u_bank1``, had
178 fF of wire after the first detailed route and 323 fF after the ECO
rounds (SPEF, slow corner). Its route leaves the channel, runs on Metal5 and
TopMetal1 over ``u_bank1`` to x = 2,520 um, east of the bank, and comes back
west through the channel; its wire delay is 0.30 ns where the other repeater
nets of the path take 0.01 to 0.11 ns, and the next buffer sees 0.57 ns of
input slew. Every ECO round reroutes the nets it touched incrementally,
around what is already there, and the strip between the banks' top edge
and the core's edge is 140 um high, with about 11,000 cells over the width
of ``u_bank1`` alone.

Picture: ``runs/img/audio_shuffle_t4_scan_detour.png``
(``flow/scripts/layout_png.py`` on the final DEF, the window around
``u_bank1``, red frames at the two repeaters and around the detour).

Two attempts, each with ``flow/scripts/eco_detour.tcl`` on T4's
``6_3_eco.odb`` and its final SPEF, both run by hand and kept out of the
Makefile since neither gained:

1. **Detour reroute.** Nets on failing setup paths with more than 1.15
   times the wire their pin box needs (0.25 fF an um, from the straight
   repeater nets of the same path) lose their wires and are routed again,
   alone, with everything else fixed. It chose two nets (ratios 2.53 and
   1.18), routed them in 5 minutes with no violation, and the router put
   them back on the same course: 356 fF instead of 362 fF (timer's wire
   capacitance), setup still -0.451 ns, hold +0.104 ns, no electrical miss.
2. **Promotion to the thick layers.** The same nets and the path's other
   long nets (nine in all, pins over 300 um apart) routed again on Metal5 to
   TopMetal1 only, which carry 8.7 mm of the top's signal wire against
   1,238 mm on Metal3. Detailed routing could not reach the pins from the
   upper layers: 785, 395 and then 388 violations, the fourth pass at 388
   after 19 minutes. The run was stopped and its database dropped.

Inside the partition the same path holds a second cost. From
``u_part3/test_scan_in[2]`` the data runs through ``hold24169``, an
sg13g2_dlygate4sd3_1 that hold repair put in before routing, and a
buffer to the chain's first flip-flop: 0.62 ns and 0.14 ns at the slow
corner (P6's final database and SPEF, the partition's own SDC). At the fast
corner that path holds +0.285 ns of hold slack with the delay cell and about
+0.05 ns without it, so the routed partition does not need it; the
partition's scan-input budget of 6.7 ns left room for it, and the view
passes it on to the top as part of the setup time at the pin (-0.774 ns).
Two changes follow. The partition's SDC gives the scan inputs 7.5 ns
(4.3 ns of the top's port budget, the 2.65 ns that the top's repeaters took,
0.5 ns of skew; commit d1c8e69), so that a scan input with such a cell fails
setup inside the partition too. That alone does not keep the cell out: the
hold repair at the clock-tree stage may break setup (on the clean build's
clock-tree database the four scan inputs again had sg13g2_dlygate4sd3_1
cells, at -0.40 to -0.60 ns of setup). So each ECO round now gives a hold
delay cell on a failing setup path the fastest of sg13g2_buf_2,
sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1 that keeps its hold slack at
the margin on the routed wires (``flow/scripts/eco.tcl``, commit ef44378).
Tried on a copy of P6's final database with the 7.5 ns budget, the round
made all four sg13g2_buf_2, with hold slack 0.044 to 0.090 ns through them,
and its repair ended at setup +0.007 ns and hold +0.040 ns (on the
estimated wires of the changed nets). Both need the partition implemented
again, which the build from a clean checkout does.

So the miss stays, with T4's final database unchanged. It comes from the
channel, not the repeaters: every planned repeater line of the top runs
along one line through the middle of the strip north of the banks
(``flow/scripts/top_repeaters.tcl``), where the crossbar and the formatters
also sit. The next run of the top spreads the lines over the strip's
height and reserves tracks for them before detailed placement, and judges
the scan inputs at global route; that needs the top from placement again.

Own checks
----------

``make clock-figures-top`` on T4's final database (after the hold round),
with its SPEF: PASS, utilization of the band 60.5%::

    corner sinks        pins    min_ns   mean_ns    max_ns   skew_ns
    slow   registers    5118     4.508     4.688     5.024     0.516
    slow   srams           8     3.570     3.653     3.770     0.200
    slow   partitions      4     2.380     2.511     2.722     0.342
    fast   registers    5118     1.994     2.099     2.249     0.255
    fast   srams           8     1.580     1.643     1.740     0.161
    fast   partitions      4     1.020     1.126     1.314     0.293

Register skew 0.516 ns slow against T3's 1.248 ns and the aim of 0.5 ns;
bank advance 1.035 ns slow, 0.456 ns fast. ``make scan-shift-top`` on T4 with P6's
netlist in all four places: PASS, 20 chains of 1,279 to 2,300 flip-flops,
41,918 of 41,918 flip-flops on a chain, no error, 1,384 s in Icarus.
