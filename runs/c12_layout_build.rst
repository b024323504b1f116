C12: the new layout for the tracker, formatter and port-budget repairs
======================================================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone with the lock beside it,
started at 09:01:47 at 5629a80 with the synthesis,
floorplan and power grid of two earlier starts of the same run kept (their
inputs were unchanged). It builds the RTL of adc3ec4 (rate tracker) and
1fc3ce5 (formatter), so both levels and the late ECO's levels are laid out
anew. Stages that had not started when main moved took its later commits by
``git pull`` in the clone, which changed only their scripts and constraints:

========== ============================================ ===========================
commit     change                                       taken before
========== ============================================ ===========================
dd1a8e7    flat timing lists the partition port figures the own checks
ef45359    partition antenna steps (10% margin, diodes  the partition's detailed
           by cumulative ratio)                         routing
ea43208    ``make report-part-ports``                   the own checks
c8b4d06    partition port budgets from the top's global the partition's ECO rounds
           route
7fa6a42    the same from the top's detailed route       the partition's first ECO
                                                        round's extraction
========== ============================================ ===========================

So the partition was synthesized, placed, clocked and routed against the
budgets of 1ff30db (2.0, 4.3, 3.6 and 7.45 ns, derived from a planned wire
delay), its first ECO round repaired against those of c8b4d06 (2.6, 5.6, 6.0
and 7.6 ns), and the later stages and its sign-off use those of 7fa6a42 (2.9,
5.9, 6.4 and 7.6 ns). A build from a clean checkout of main uses the last set
from the start.

Result so far: the run was still going at the end of the session. Every stage
took about three times as long as in C11: partition placement 474 s (C11
150 s), its clock tree 1,440 s (479 s), global route 907 s (279 s); top
placement 382 s (137 s), clock tree 691 s (224 s), global route 588 s (205 s).
The partition's detailed route with the new antenna steps took 7,594 s (C11
1,550 s without them). At that pace the sign-off of the top and the late
ECO's levels could not finish within the session.

Two starts before this one
--------------------------

The scan outputs' budget of 7.45 ns (1ff30db) leaves the partition 0.985 ns
from the mean clock arrival to the pin. The first start placed the partition
with the chains of release 1.2, whose ends lie where each chain's snake
closes at the north edge of its slice, up to 1 mm from the scan-out pins at
the partition's north-west corner. The placement's worst path, with ideal
clocks::

    u_pending/gen_group[3].gen_entry[4].stored[92]  (a gated register)
      -> scan_out_buffer_3 (sg13g2_buf_4, 0.202 pF) -> test_scan_out[3]
    0.868 ns arrival, 0.985 ns required, slack +0.117 ns

A gated leaf arrives after the mean, so the clock tree would have eaten that
margin. The second start ended the chains on ungated registers (1f55a24),
which gave +0.012 ns on ``u_pending/timing_select[28]`` to
``test_scan_out[1]``, still behind 0.206 pF of wire. The third start, this
run, ends each chain on the eligible register nearest its scan-out pin
(5629a80): the scan outputs left the placement's worst paths, whose slack
rose to +0.285 ns (MAC lanes).

===================================== ========= ========= =========
partition placement, ideal clocks     start 1   start 2   C12
===================================== ========= ========= =========
worst setup slack, ns                 +0.117    +0.012    +0.285
worst path                            scan out  scan out  MAC lane
===================================== ========= ========= =========

Stages reached
--------------

===================== ============== ============== ==================================
stage                 partition      top            notes
===================== ============== ============== ==================================
placement             474 s          382 s          partition 55.7% utilized (53.2%
                                                    entering placement, as in C11)
clock tree            1,440 s        691 s          WNS +0.047 / +0.126 ns, hold
                                                    +0.073 / +0.077 ns
global route          907 s          588 s          no overflow at either level; WNS
                                                    +0.008 / +0.240 ns
detailed route        7,594 s        7,106 s        0 violations at both levels, 0
                                                    antenna violations at the partition
ECO rounds, fanout,   about 2 h 10   waiting for    partition +0.213 / +0.022 ns, no
drive, final          min            the partition  electrical miss (extracted)
===================== ============== ============== ==================================

The partition's ECO rounds, from the run's log (extracted parasitics, slow
and fast; round 0 and round 1's repair against c8b4d06's budgets, the rest
against 7fa6a42's)::

    eco-part round 0: setup WNS -0.220 ns, TNS -0.220 ns, hold WNS 0.026 ns, 24 electrical misses, 1 setup and 0 hold endpoints failing
    eco-part 1 done in 1706 s
    eco-part round 1: setup WNS -0.390 ns, TNS -0.390 ns, hold WNS 0.042 ns, 6 electrical misses, 1 setup and 0 hold endpoints failing
    eco-part 2 done in 2099 s
    eco-part round 2: setup WNS 0.212 ns, TNS 0.000 ns, hold WNS 0.041 ns, 5 electrical misses, 0 setup and 0 hold endpoints failing

The one failing endpoint of rounds 0 and 1 is ``house_pulse``, behind
``house_sample``; round 1's figure is against 5.9 ns, round 0's against
5.6 ns. After round 2 no endpoint fails. Round 3 gained nothing and round 2's
database was kept. The fanout step (1,589 s) and the drive step (122 s)
followed, and the extraction before the extra round read::

    wns_slow_ns 0.213   whs_fast_ns 0.022   electrical_violations 0
    setup_violations 0   hold_violations 0

so the extra round had nothing to repair. The final stage put two more
diodes beside gates at 190.4 and 185.0 of 200 (``reports/final_0_car.txt``)
and left no antenna violation; its timing on the extracted final database
(``reports/final_timing.txt``)::

    wns_slow_ns 0.213   tns_slow_ns 0.000   whs_fast_ns 0.022   whs_slow_ns 0.166

The flow's own electrical report lists ``fanout23964/X`` at 9 loads against 8,
one of them a diode of that step; the sign-off counts fanout without antenna
diodes.

The partition's antenna steps added 69, 16 and 1 diodes at a 10% margin and
then 38 and 4 diodes beside gates whose cumulative ratio stood at 180 to 197
of 200 in the router (``reports/route_0_car.txt``, ``route_1_car.txt``), for
example ``u_pending/place19907/A`` at 196.68 on Metal4. Release 1.2's
partition had no such step, and its highest gate read 199.9 in the strict
deck.

Port budgets
------------

``flow/scripts/report_part_ports.tcl`` on the top's global-route database of
this run (slow corner, wires estimated from placement, the partitions'
implementation views), the worst of the four partitions for each port::

    wires: placement estimate; mean register clock arrival 4.572 ns
    PORT input  cfg_addr         5.283  u_part3/cfg_addr[6]
    PORT input  cfg_req          1.951  u_part2/cfg_req
    PORT input  cfg_wdata        4.309  u_part3/cfg_wdata[1]
    PORT input  cfg_we           4.283  u_part3/cfg_we
    PORT input  house_sample     3.871  u_part0/house_sample
    PORT input  house_slot       4.259  u_part0/house_slot[1]
    PORT input  rst_n            4.672  u_part3/rst_n
    PORT input  rx0_data         1.445  u_part0/rx0_data[6]
    PORT input  rx0_valid        1.839  u_part0/rx0_valid
    PORT input  rx1_data         1.395  u_part0/rx1_data[0]
    PORT input  rx1_valid        1.905  u_part0/rx1_valid
    PORT input  test_scan_in     3.677  u_part3/test_scan_in[2]
    PORT output bank_addr        2.248  u_part3/bank_addr[8]
    PORT output bank_wdata       1.979  u_part3/bank_wdata[21]
    PORT output bank_we          2.362  u_part3/bank_we
    PORT output cfg_ack          4.733  u_part3/cfg_ack
    PORT output cfg_rdata        5.711  u_part3/cfg_rdata[10]
    PORT output rx0_ready        1.999  u_part0/rx0_ready
    PORT output rx1_ready        2.227  u_part2/rx1_ready
    PORT output test_scan_out    7.365  u_part3/test_scan_out[1]

The same report on the top's detailed-route database, with the nominal SPEF
of ``extract_parasitics`` scaled by 1.12 for the slow corner as the flow's
``write_corner_spefs`` does, and the partitions' implementation views::

    wires: SPEF /tmp/topx/route_slow.spef; mean register clock arrival 4.719 ns
    PORT input  cfg_addr         5.611  u_part3/cfg_addr[6]
    PORT input  cfg_req          2.288  u_part2/cfg_req
    PORT input  cfg_wdata        4.779  u_part3/cfg_wdata[0]
    PORT input  cfg_we           4.666  u_part3/cfg_we
    PORT input  house_sample     4.232  u_part0/house_sample
    PORT input  house_slot       4.730  u_part0/house_slot[1]
    PORT input  rst_n            5.004  u_part3/rst_n
    PORT input  rx0_data         1.422  u_part0/rx0_data[6]
    PORT input  rx0_valid        1.782  u_part0/rx0_valid
    PORT input  rx1_data         1.390  u_part0/rx1_data[0]
    PORT input  rx1_valid        1.905  u_part0/rx1_valid
    PORT input  test_scan_in     4.411  u_part3/test_scan_in[3]
    PORT output bank_addr        2.547  u_part3/bank_addr[6]
    PORT output bank_wdata       2.137  u_part2/bank_wdata[24]
    PORT output bank_we          2.648  u_part2/bank_we
    PORT output cfg_ack          5.042  u_part3/cfg_ack
    PORT output cfg_rdata        6.102  u_part3/cfg_rdata[0]
    PORT output rx0_ready        1.920  u_part0/rx0_ready
    PORT output rx1_ready        2.374  u_part2/rx1_ready
    PORT output test_scan_out    7.456  u_part3/test_scan_out[2]

The routed wires added 0.3 to 0.4 ns to the long routes, so three classes
passed the budgets of c8b4d06 by 0.011 ns (``cfg_addr``), 0.048 ns
(``bank_we``) and 0.102 ns (``cfg_rdata``). 7fa6a42 sets 2.9, 5.9 and 6.4 ns
and keeps 7.6 ns for the scan outputs, 0.14 to 0.30 ns over these figures.

=========================== ========= ============ ========= ========= =========
port class                  1ff30db   C12 global   c8b4d06   C12       7fa6a42
                            budget    route        budget    routed    budget
=========================== ========= ============ ========= ========= =========
rx inputs                   2.0       1.905        2.6       1.905     2.9
rx ready, bank outputs      2.0       2.362        2.6       2.648     2.9
shared inputs, scan in      4.3       5.283        5.6       5.611     5.9
cfg_ack, cfg_rdata          3.6       5.711        6.0       6.102     6.4
test_scan_out               7.45      7.365        7.6       7.456     7.6
=========================== ========= ============ ========= ========= =========

The derivation from T4's wire delay (0.70 ns a mm) had given 4.3 ns for the
shared inputs and 3.6 ns for ``cfg_ack`` and ``cfg_rdata``, and the plan's
2.0 ns for the streams and the bank bus; the routes as built are slower.
``cfg_addr[6]`` leaves ``u_config`` at 5.313 ns and reaches ``u_part3`` at
9.855 ns through nine sg13g2_buf_2 and buf_4 stages of 0.37 to 0.63 ns, since
the top's repair leaves a path alone while it meets timing against the
partition's views (this one by +2.081 ns at the global route).

On the partition's global-route database the budgets of c8b4d06 move the
worst input slack from ``house_sample`` (+0.817 ns at 4.3 ns) to -0.48 ns:
``house_pulse`` sits far from the pin behind an sg13g2_nor2b_1 and an
sg13g2_buf_1 with 0.10 and 0.15 pF of wire, 2.5 ns from the pin. The
partition's ECO rounds, which read the new budgets, are to repair it; its
first extraction read that endpoint alone failing, at -0.220 ns, and the
first round's repair left it at +0.125 ns against 5.6 ns, so -0.175 ns
against 7fa6a42's 5.9 ns for the later rounds to repair. On that database the scan outputs kept
+0.12 ns at 7.6 ns, and ``cfg_rdata`` +0.6 ns at 6.0 ns, +0.2 ns at 6.4 ns.

The partition's timing at sign-off
----------------------------------

``signoff run signoff/audio_part.toml --only
lock,sdc,constrained,exceptions,parasitics,corners,slack,clocks,electrical``
with an ``--out`` of its own, on C12's final partition database with the
budgets of 7fa6a42, beside the run's other stages::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 221 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  parasitics   3 of 3 items passed, 223 s
    PASS  slack        30 of 30 items passed, 225 s
    PASS  corners      12 of 12 items passed, 226 s
    PASS  exceptions   3 of 3 items passed, 363 s
    PASS  constrained  19 of 19 items passed, 364 s
    PASS  clocks       10 of 10 items passed, 364 s
    PASS  sdc          20 of 20 items passed, 364 s
    figures: period_ns=8.695 setup_slack_ns=0.21191 hold_slack_ns=0.022222 timed_endpoints=37388 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL audio_part (not signed off): 9 passed; not run: design, bench, ...

The worst setup path is the derived budget's own, ``house_sample`` to
``house_pulse`` (+0.212 ns at 5.9 ns). The scan outputs meet 7.6 ns by
+0.224 ns (``u_tracker/gen_state[2].saved_phi[32]`` to ``test_scan_out[0]``),
hold is +0.022 ns at the fast corner on a scan path, register skew 0.413 ns
and port skew 0.130 ns at the slow corner (C11: 0.439 and 0.099 ns). This is
not the partition's sign-off: the checks of the RTL, bench, layout, DRC and
LVS were not in this run.

Not yet run or read
-------------------

The top's ECO rounds onwards (its round 0 read -0.616 ns setup and -0.089 ns
hold, extracted, before any repair; T5 read -1.565 ns there), the full
sign-off of all four configurations, the own checks (flat timing with its port
figures among them) and the port figures on the final top with extracted
parasitics.
