C13: the new layout from a clean clone, resumed after a stop
============================================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone of 10712fc with the lock
beside it, started at 12:35:57 at lowered priority, beside C12. 10712fc
carries every RTL, constraint and flow change of the tracker, formatter and
port-budget repairs (the derived budgets of 7fa6a42 from synthesis on), so
unlike C12 this layout is what a clean build gives. Every stage took about
three times as long as on C11's machine.

Result: ``audio_part``, ``audio_shuffle`` and the late ECO's partition are
**SIGNOFF PASS**, the late ECO's top is **SIGNOFF OPEN** on its ``tool:``
row alone, and every own check passed, each broken-input run failing as it
must. The last sign-off run ended at 21:25 and the last own check at 21:55,
the same day. Two commits were taken in on the way (5bf31bc and 32ecdd2,
below), and the run was resumed after a stop, so this is not one ``make
signoff`` in one piece.

How the run went
----------------

1. The machine stopped at about 14:30, during both levels' detailed routing.
   The partition's first detailed route had ended and written
   ``6_2_route_unrepaired.odb`` at 14:29; its antenna steps had begun. The
   top's had not ended.
2. The partition's routing stage was resumed from that database at 14:50: a
   copy of ``flow/scripts/route.tcl`` without its first ``detailed_route``
   and ``write_db``, run by hand with the same environment and thread count
   (not committed). It ran the antenna rounds, the diodes by cumulative
   ratio and the fill, as the stage does, and wrote ``6_2_route.odb`` in
   2,314 s. The top's routing started again from its beginning. ``make
   -j2 NUM_CORES=6 signoff`` was then run again in the clone at 15:28 and
   kept every finished stage.
3. The partition's sign-off failed DRC on one Metal2 notch (below). The
   final stage now routes listed nets again (32ecdd2). The four-state check
   could not build its bench on the RTL of 10712fc (an enumeration assigned
   from a conditional, which Icarus refuses); 5bf31bc casts it. Both were
   pulled into the clone at 17:58, after ``make`` was stopped (the top's
   routing, then running, finished on its own and its stage was kept). The
   partition's synthesis ran again and gave the same netlist byte for byte,
   so its floorplan to ECO stages were kept; its final stage, views and GDS
   were made again from 17:58 to 18:19.
4. From 18:19 the partition's sign-off runs again, by the command of the
   ``signoff_step`` of the Makefile run by hand, beside ``make -j2
   NUM_CORES=6 handoff`` for the top's ECO rounds, final stage and views and
   the late ECO's levels.

Stages
------

===================== ============== ============== ==================================
stage                 partition      top            notes
===================== ============== ============== ==================================
synthesis             111 s          84 s           partition 51 s again at 5bf31bc,
                                                    the same netlist
placement             434 s          466 s          partition 53.2% utilized entering
                                                    placement, as in C11 and C12
clock tree            1,703 s        759 s          WNS +0.011 / +0.160 ns, hold
                                                    +0.068 / +0.084 ns
global route          949 s          760 s          no overflow at either level; WNS
                                                    +0.010 / +0.153 ns, hold +0.062 /
                                                    +0.063 ns
detailed route        3,255 s and    9,670 s        0 violations at both levels; one
                      2,314 s                       top net left over the antenna
                      resumed                       limit (below)
ECO rounds, fanout,   about 48 min   about 1 h 5    partition +0.113 / +0.033 ns,
drive                                min            top +0.029 / +0.110 ns
                                                    (extracted)
final                 736 s, again   524 s          the notch's net routed again at
                      1,102 s                       the partition
===================== ============== ============== ==================================

The partition's first detailed route took 54 min of wall time. Its antenna
steps added 80 and 13 diodes at a 10% margin (a third round added none) and
then 36 and 3 diodes beside gates within 10% of the cumulative limit
(``reports/route_0_car.txt``, ``route_1_car.txt``), and left no antenna
violation.

The top's routing ran its antenna rounds (242, 14 and 0 diodes), then 37
diodes by cumulative ratio; the detailed route after them spent 1 h 33 min
in one search-and-repair worker of its fourth iteration (87 violations
before it, 0 after, 12.6 GB at its peak), where C12's took 2 min. A second
round of 4 diodes followed. The stage's antenna check then read one net
over the limit, ``g_stream[0].u_formatter/u_channel_gate/_0_``, which
drives the GATE pins of the formatter's cloned clock gates: 640.8 on
Metal3 at ``u_cell_region3`` and 246.4 at ``u_cell_region2``, with the
diodes joined only from Metal4. The ECO rounds and the final stage of the
top take their own antenna steps after this.

The partition's ECO rounds
--------------------------

From the run's log (extracted parasitics, slow and fast)::

    eco-part round 0: setup WNS 0.114 ns, TNS 0.000 ns, hold WNS 0.025 ns, 24 electrical misses, 0 setup and 0 hold endpoints failing
    eco-part 1 done in 1274 s
    eco-part round 1: setup WNS 0.114 ns, TNS 0.000 ns, hold WNS 0.042 ns, 5 electrical misses, 0 setup and 0 hold endpoints failing
    eco-part 2 done in 612 s
    eco-part round 2: setup WNS 0.114 ns, TNS 0.000 ns, hold WNS 0.042 ns, 5 electrical misses, 0 setup and 0 hold endpoints failing
    eco-part round 2 gained nothing; the database of the round before is kept
    eco-fanout-part done in 521 s
    eco-drive-part done in 63 s

No endpoint failed after routing; the rounds repaired the electrical
misses and hold margin. The worst setup path is a scan output at its 7.6 ns
budget, ``gen_parser[0].u_parser/ecc[36]`` to ``test_scan_out[0]``
(+0.114 ns). The final stage put two diodes beside gates at 193.4 and 189.8
of 200 and left no antenna violation; its timing on the extracted final
database (``reports/final_timing.txt``), the same before and after the
net was routed again::

    wns_slow_ns 0.113   tns_slow_ns 0.000   whs_fast_ns 0.033   whs_slow_ns 0.156

The partition's sign-off
------------------------

The first run (16:33 to 17:43, 4,216 s) on the first final database::

    SIGNOFF FAIL audio_part (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
    FAIL  drc          3 of 4 items passed, 4208 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (560.16, 1561.81) in audio_part
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_mac_cycles=1383 synth_cells=42727 die_area_um2=2.3478e+06 core_area_um2=2.32e+06
             cell_area_um2=1.0347e+06 wire_length_um=3.4818e+06 power_mw=30.115 period_ns=8.695
             setup_slack_ns=0.11274 hold_slack_ns=0.032856 timed_endpoints=37388 exceptions=2 excepted_endpoints=0

Every other check passed, ``lock``, ``slack``, ``clocks``, ``lvs``, ``ir``,
``antenna``, ``bench``, ``gatesim`` and ``mutants`` among them. The marker
is an edge pair between corners 0.205 um apart. In the DEF, net
``gen_parser[0].u_parser/_0761_`` ran a Metal2 jog at x = 560.155 um beside
its own via patch at x = 560.16 um; the router's check read 0 violations.
The net is listed in ``flow/audio_part/reroute_nets.txt``, and the final
stage routes it again. On the new final database it keeps to the tracks
(no Metal2 coordinate off the 0.48 um grid), and the router read 0
violations.

The second run (18:19 to 19:27, 4,040 s), on the final database with the
net routed again, beside the top's ECO rounds and the ECO partition's
sign-off::

    SIGNOFF PASS audio_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4031 s
    figures: bench_mac_cycles=1383 synth_cells=42727 die_area_um2=2.3478e+06 core_area_um2=2.32e+06
             cell_area_um2=1.0347e+06 wire_length_um=3.4818e+06 power_mw=30.115 period_ns=8.695
             setup_slack_ns=0.11274 hold_slack_ns=0.032856 timed_endpoints=37388 exceptions=2 excepted_endpoints=0

Its other figures: register skew 0.437 ns and port skew 0.087 ns at the
slow corner, clock slew 95.1 ps, IR drop 0.039% (0.47 mV), 30.11 mW
(11.11 mW of it in the clock), 39,752 logic cells and 9,194 registers,
64.0% utilization by the sign-off's measure, 0 router violations. The
recorded figures of ``runs/signoff.csv`` passed ``record`` (15 of 15), so
they stand. Its bench took 55 s in all, against the 40 s aim, with the
machine loaded at 16 to 18 runnable threads on 15 cores (C11: 25.8 s).
The mutant survivors are the five of ``doc/verification.rst``.

The top's ECO rounds and final stage
------------------------------------

Against the final partition's views, from the run's log::

    eco-top round 0: setup WNS -0.474 ns, TNS -2.966 ns, hold WNS -0.188 ns, 15 electrical misses, 14 setup and 98 hold endpoints failing
    eco-top 1 done in 2050 s
    eco-top round 1: setup WNS -0.025 ns, TNS -0.062 ns, hold WNS 0.108 ns, 3 electrical misses, 3 setup and 0 hold endpoints failing
    eco-top 2 done in 651 s
    eco-top round 2: setup WNS 0.029 ns, TNS 0.000 ns, hold WNS 0.110 ns, 2 electrical misses, 0 setup and 0 hold endpoints failing
    eco-top round 3 gained nothing; the database of the round before is kept
    eco-fanout-top done in 442 s
    eco-drive-top done in 457 s
    final-top done in 524 s

The first round's rerouting cleared the antenna net left by the routing
stage (``reports/eco_1_antennas.txt`` and the later ones list no
violation). The final stage put three diodes beside hold buffers of
``u_bank2`` at 181.8 to 193.7 of 200 and left no antenna violation. Its
extracted timing::

    wns_slow_ns 0.029   tns_slow_ns 0.000   whs_fast_ns 0.110   whs_slow_ns 0.325

The late ECO's partition
------------------------

``make eco-late-part eco-late-views`` on the final partition, from 18:21 to
18:36: 3 cells added (``u_sequencer/eco_commit_flag_0``, ``_1``,
``eco_sample_ok``), 6 nets routed again, start and result both +0.113 ns
setup and +0.033 ns hold (extracted), no electrical miss. Its sign-off, from
18:47 to 19:50 beside the partition's and the top's stages::

    SIGNOFF PASS audio_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_mac_cycles=1383 synth_cells=42640 die_area_um2=2.3478e+06 core_area_um2=2.32e+06
             cell_area_um2=1.0348e+06 wire_length_um=3.483e+06 power_mw=30.115 period_ns=8.695
             setup_slack_ns=0.1128 hold_slack_ns=0.032848 timed_endpoints=37388 exceptions=2 excepted_endpoints=0

The late ECO's top, from 19:50 to 20:20 (1,771 s), beside the top's
sign-off, with signoff 1.6d (its ``tool:`` row tried again)::

    SIGNOFF OPEN audio_shuffle_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
    OPEN  frozen       6 of 7 items passed, 442 s
            fail outline: 1 changes: core (was 20.16 1992.06 4907.04 2351.16, is 20.16 22.68 4907.04 2351.16) [open: tool: ...]

``make eco-top-same``, which stands in for that item, passed (below).

The top's sign-off, from 19:45 to 21:25 (6,015 s), beside the ECO levels'
sign-off runs and the own checks::

    SIGNOFF PASS audio_shuffle: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 6007 s
            note: black boxes, not checked inside: audio_part (passed in build/signoff/audio_part/report.json)
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_mac_cycles=1383 synth_cells=28523 die_area_um2=1.1696e+07 core_area_um2=1.1379e+07
             cell_area_um2=7.2396e+05 wire_length_um=3.1625e+06 power_mw=156.68 period_ns=8.695
             setup_slack_ns=0.027938 hold_slack_ns=0.11042 timed_endpoints=22226 exceptions=2 excepted_endpoints=0

The worst setup path runs from ``test_scan_in[3]`` to the scan input of
``u_house/g_record[15].entry_frame[0]`` (+0.028 ns; the partitions timed by
their Liberty views). Register skew 0.500 ns and port skew 0.185 ns at the
slow corner (C11: 0.401 and 0.179 ns), IR drop 0.083% (1.0 mV), 156.7 mW
(22.5 mW of it in the top's own clock), 26,521 logic cells, coverage 98.3%
of lines and 96.6% of branches, 29 of 30 mutants caught. The recorded
figures of ``runs/signoff.csv`` passed ``record``, so they stand.

Port budgets on the final top
-----------------------------

``make report-part-ports`` on the top's final database with its extracted
slow-corner SPEF, the worst of the four partitions for each port, counted
from the mean register clock arrival (4.871 ns)::

    PORT input  cfg_addr         5.445  u_part3/cfg_addr[6]
    PORT input  cfg_req          2.085  u_part2/cfg_req
    PORT input  cfg_wdata        4.772  u_part3/cfg_wdata[5]
    PORT input  cfg_we           4.651  u_part3/cfg_we
    PORT input  house_sample     4.396  u_part0/house_sample
    PORT input  house_slot       4.994  u_part0/house_slot[1]
    PORT input  rst_n            4.968  u_part3/rst_n
    PORT input  rx0_data         1.258  u_part1/rx0_data[6]
    PORT input  rx0_valid        1.915  u_part0/rx0_valid
    PORT input  rx1_data         1.151  u_part2/rx1_data[7]
    PORT input  rx1_valid        1.047  u_part2/rx1_valid
    PORT input  test_scan_in     4.038  u_part3/test_scan_in[0]
    PORT output bank_addr        2.717  u_part0/bank_addr[6]
    PORT output bank_wdata       2.347  u_part0/bank_wdata[4]
    PORT output bank_we          2.578  u_part3/bank_we
    PORT output cfg_ack          4.813  u_part3/cfg_ack
    PORT output cfg_rdata        5.815  u_part3/cfg_rdata[1]
    PORT output rx0_ready        1.947  u_part0/rx0_ready
    PORT output rx1_ready        1.967  u_part0/rx1_ready
    PORT output test_scan_out    7.219  u_part3/test_scan_out[1]

Every port is within its budget of 7fa6a42: the streams and bank bus by
0.18 ns or more (``bank_addr``), the shared inputs by 0.46 ns
(``cfg_addr``), ``cfg_ack`` and ``cfg_rdata`` by 0.59 ns, the scan outputs
by 0.38 ns.

The flat timing check lists the same ports counted from its own reference,
the top's register nearest the mean of the top's own registers
(``g_stream[5].u_formatter/channel_word[63]``, 5.112 ns in the flat
design), which stands 0.24 ns after the mean above. From there the inputs
read 0.24 ns less and the outputs 0.25 ns more: ``bank_addr`` 2.965 ns
against its budget of 2.9 ns, ``bank_we`` 2.821, ``cfg_rdata`` 6.057,
``test_scan_out`` 7.543 ns. These figures do not decide the check, whose
paths all meet (below), but the margin of the bank bus's budget depends on
which reference is taken, and by the flat check's it is exceeded by
0.065 ns. The partition's budget counts from its own register nearest its
mean arrival; which of the two top references that register matches in the
assembled design was not measured.

Own checks
----------

First, by their make targets in the clone on the first final database of
the partition, beside its first sign-off::

    PASS scan shift audio_part: 4 chains of 2298 to 2299 flops, 2299 pattern bits each, 409 s, 9194 of 9194 flip-flops on a chain
    PASS utilization and clocks audio_part: utilization 59.7%, register skew 0.403 ns at slow, SRAM clock advance 1.046 ns at slow
    FAIL four-state audio_part: Icarus could not build the bench (rtl/part/rate_tracker.sv:138: This assignment requires an explicit cast.)
    PASS strict antenna audio_part: 0 gate shapes over the kit's limit, 0 over 200 (1762 s)

With the cast of 5bf31bc both four-state runs pass (partition ready 513
cycles after reset, 1,014 cycles checked; top 516 and 1,151; 0 unknown
values). The strict antenna check read the GDS before the notch's net was
routed again.

On the final databases, from 19:45, each by its make target in the clone
(the list of ``make checks`` and ``make checks-bad``, run in parts beside
the sign-off runs; ``checks-bad`` with ``CHECKS_DIR=build/checks_bad``, a
folder that had to be made first, since ``break_input.sh`` does not make
it)::

    PASS flat timing: setup WNS 0.030 ns (func slow), hold WNS 0.033 ns (func fast), SPEF of both levels, propagated clocks
    PASS flat timing: setup WNS 0.030 ns (func slow), hold WNS 0.033 ns (func fast), SPEF of both levels, propagated clocks   (ECO partition)
    PASS ECO top unchanged: database and netlist equal the frozen top's; the ECO partition's abstract equals the frozen one (133 pins)
    PASS scan shift audio_shuffle: 20 chains of 1312 to 2300 flops, 2300 pattern bits each, 2210 s, 42040 of 42040 flip-flops on a chain
    PASS utilization and clocks audio_shuffle: utilization 61.9%, register skew 0.487 ns at slow, SRAM clock advance 1.311 ns at slow
    PASS four-state audio_part: ready 513 cycles after reset, 1014 cycles checked, 0 unknown values, 1 s
    PASS four-state audio_shuffle: ready 516 cycles after reset, 1151 cycles checked, 0 unknown values, 2 s
    PASS scan shift audio_part: 4 chains of 2298 to 2299 flops, 2299 pattern bits each, 319 s, 9194 of 9194 flip-flops on a chain
    PASS utilization and clocks audio_part: utilization 59.7%, register skew 0.403 ns at slow, SRAM clock advance 1.046 ns at slow
    PASS strict antenna audio_part: no gate over 200          (0 over the kit's limit, 0 over 200, 1,155 s; the GDS with the net routed again)
    PASS strict antenna audio_part: no gate over 200          (ECO partition: 0 over the kit's limit, 0 over 200, 1,179 s)
    PASS strict antenna audio_shuffle: no gate over 200       (ECO top: 0 over the kit's limit, 0 over 200, 2,636 s)
    PASS checks-bad: scan-shift-part-bad four-state-part-bad four-state-top-bad flat-timing-bad clock-figures-part-bad eco-top-same-bad antenna-strict-bad
         (each fails on its broken input, e.g. antenna-strict-bad: 1 gate shapes over 200, worst 462.8)

    PASS strict antenna audio_shuffle: no gate over 200       (top: 0 over the kit's limit, 0 over 200, 2,585 s)

The strict antenna check of the top's own GDS ran from 21:12, after a
stray stop of its first two starts (a process-group kill meant for another
job). So every own check of ``make checks`` and ``make checks-bad`` passed
on C13's files.

The flat check's worst paths across a partition boundary, func at the slow
corner: into a partition +1.024 ns (``u_config/cfg_addr[6]`` to
``u_part3/request_addr[6]``), out of one +2.146 ns (``u_part3``'s
``cfg_rdata[1]`` to ``u_config/answer_data[1]``), to a scan output
+0.656 ns; hold at the fast corner +0.113 ns at the least (``u_part1``'s
``bank_addr[6]`` into ``u_bank1``).

Not run or read
---------------

``make signoff``'s summary table was not printed, since the run's last
stages and sign-off runs were started by hand; the verdicts above are
those of each run's log. No clean ``make signoff`` of main in one piece has
been run, so it is not shown that the resumed routing stage, or the whole
build, repeats byte for byte. The pictures were drawn by the commands of
``make pictures`` run by hand on C13's final databases. ``make ci`` was not
run on this machine in C13's session after 5bf31bc added the four-state
steps. Run B3 ran it later, at 8f574d2, and it passed.
