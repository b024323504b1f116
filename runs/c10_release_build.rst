C10: make signoff from a clean checkout of 65b0444 (the antenna fixes)
=====================================================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone of 65b0444 with the lock
beside it (so that ``lock`` is judged), started at
15:12:40 with an empty build folder. 65b0444 carries both antenna fixes:
the bank-input diodes, the post-route margin and the Metal5 adjustment of
run A2, and the diodes by cumulative ratio of run A3. The partition, the
RTL, the constraints and the late ECO are those of release 1.1 (C8).
For its first 40 minutes it shared the machine with run A3's routing and
strict check (six and three threads), and its partition's clock tree took
599 s against C8's 458 s.

Build C9, a clean build of 0485014 (the first fix alone), was stopped by
hand after 62 minutes once run A2 showed that its top would fail the
strict check at 200 (``runs/a2_top_antenna_fix.rst``).

Result: the three levels sign off and the ECO top is open on its
``tool:`` row alone, as in C8, but ``make signoff`` fails on the own
checks: the four strict antenna checks and the broken-input run of that
check failed with "no report written", a defect of the check script, not
of the layout (see Own checks). The script is mended at 3922e6b, and the
same checks with it pass on C10's files. So C10 is not the clean
one-piece build with every own check passing that a release needs; its
layout is the candidate for release 1.2.

Stage times
-----------

Six threads a stage, two stages at once, from the run's log::

    ============================= ============= =============
    stage                          partition     top
    ============================= ============= =============
    synthesis                      47 s          27 s
    global placement               197 s         145 s
    clock tree                     599 s         232 s
    global route and repair        307 s         232 s
    detailed route                 1,714 s       3,620 s
    ECO rounds 1 to 3 (extracted)  1,740 s       1,641 s
    fanout, drive, extra round     ~460 s        ~370 s
    final, GDS, views              ~166 s        ~133 s
    sign-off                       2,595 s       4,572 s
    ============================= ============= =============

The top's detailed route takes twice C8's time: after the router's three
antenna rounds (261, 17 and 1 diodes) it runs two rounds of the cumulative
step (45 and 3 diodes), each a detailed route of its nets. The sign-off
runs: partition 16:39:55, top 17:23:10, ECO partition 18:39:59, ECO top
19:18:58.

Partition
~~~~~~~~~

Every database of the partition from the floorplan to the final one equals
C8's byte for byte (``cmp``), and so do its netlist, abstract and timing
views; its GDS and SPEF differ only in their date stamps, its synthesis
netlist only in the source paths of the clone, and its global-route
database in a few bytes at equal size (C6's and C8's differ there too; the
routed database that follows is the same). The partition's ECO round 0
read +0.056 / +0.029 ns with 25 electrical misses, as in C8::

    SIGNOFF PASS audio_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: synth_cells=42720 ... power_mw=30.127 setup_slack_ns=0.064774 hold_slack_ns=0.027041
    PASS  lock       2 of 2 items passed
    PASS  drc        3 of 3 items passed, 2,590 s

``lock`` is judged this time (29 checks in C8, 30 here); every figure
equals C8's.

Top
~~~

Global route ended with no overflow (C8: 2 on Metal5). The router's check
before detailed routing found 170 nets over the limit (C8: 188). ECO
round 0 read -1.321 ns with 24 electrical misses and 46 failing setup
endpoints (C8: -0.973 ns): the routed top differs from C8's, and the
diodes load a few long nets. Round 2 reached +0.023 / +0.110 ns with no
miss, round 3 gained nothing and was dropped. The final stage's
cumulative step found no gate to protect.

::

    SIGNOFF PASS audio_shuffle: 31 passed; not applicable: frozen, rebuilt, faults
    figures: synth_cells=28286 cell_area_um2=7.1997e+05 wire_length_um=3.1906e+06
             power_mw=156.32 setup_slack_ns=0.023498 hold_slack_ns=0.11005 timed_endpoints=22238
    PASS  slack      setup 0.023498 ns, u_house/line_index[0] to u_house/pending[4] (func slow);
                     hold 0.11005 ns (fast)
    PASS  clocks     register skew 0.401 ns slow, port skew 0.179 ns, clock slew 52.1 ps typical
    PASS  ir         0.079% (0.947 mV)
    PASS  power      156.32 mW, 22.07 mW of it in the top's clock
    PASS  electrical worst slew 0.533 ns at u_bank2's A_DIN[6] (limit 0.595), worst load
                     292.1 fF (limit 300)
    PASS  antenna, lvs (11 of 11), drc (3 of 3, every deck), record (15 of 15),
          gatesim (18 of 18), mutants, rtl, equiv, levels, goals

The worst setup path is C8's, 53 ps tighter. The clock, IR and electrical
figures are from a second run of the non-layout checks on C10's files
with ``-v`` and ``--record`` (in a separate clone, ``--out`` of its own),
which renewed the top's recorded figures in ``runs/signoff.csv``; every
check passed there too.

ECO levels
~~~~~~~~~~

The late ECO on C10's partition gives the ECO partition of C8 byte for
byte (the same 3 cells, the same 6 nets routed again)::

    SIGNOFF PASS audio_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    figures: synth_cells=42607 ... setup_slack_ns=0.06427 hold_slack_ns=0.027043
    PASS  frozen     6 of 6 items passed
    PASS  goals      4 of 4 items passed
    PASS  drc        3 of 3 items passed, 2,332 s

::

    SIGNOFF OPEN audio_shuffle_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
    OPEN  frozen     6 of 7 items passed
            fail outline: 1 changes: core (was 20.16 1992.06 4908.96 2351.16,
                 is 20.16 22.68 4908.96 2351.16) [open: tool: ...]
    PASS  drc        3 of 3 items passed, 675 s (the partition a black box, passed in the ECO partition's run)
    PASS  lock, levels, lvs, slack (+0.023 / +0.110 ns), record, goals

This is the ``tool:`` row's item again, with signoff 1.6d, on C10's data
(the ECO top's start is the frozen top's final DEF): the sign-off reads
the DEF start's core from its rows, which at the top cover only the north
band. ``eco-top-same`` passed in the same run. The ECO top's recorded
figures were renewed from C10's files with ``--record`` as the top's were.

Own checks
~~~~~~~~~~

In the run::

    PASS scan shift audio_part: 4 chains of 2298 to 2299 flops, 9194 of 9194 flip-flops on a chain
    PASS scan shift audio_shuffle: 20 chains of 1312 to 2300 flops, 42040 of 42040 flip-flops on a chain
    PASS four-state audio_part: ready 513 cycles after reset, 0 unknown values
    PASS four-state audio_shuffle: ready 516 cycles after reset, 0 unknown values
    PASS utilization and clocks audio_part: utilization 59.8%, register skew 0.422 ns at slow,
         SRAM clock advance 1.011 ns at slow
    PASS utilization and clocks audio_shuffle: utilization 61.5%, register skew 0.384 ns at slow,
         SRAM clock advance 1.161 ns at slow
    PASS flat timing: setup WNS 0.023 ns (func slow), hold WNS 0.027 ns (shift fast)   (frozen partition)
    PASS flat timing: setup WNS 0.023 ns (func slow), hold WNS 0.027 ns (shift fast)   (ECO partition)
    PASS ECO top unchanged: database and netlist equal the frozen top's; the ECO partition's
         abstract equals the frozen one (133 pins)
    FAIL strict antenna audio_shuffle: no report written: build/checks/antenna_strict/antenna_strict.lyrdb
    FAIL strict antenna audio_shuffle: no report written: build/checks/antenna_strict_eco/antenna_strict.lyrdb
    FAIL strict antenna audio_part: no report written: build/checks/antenna_strict_part/antenna_strict.lyrdb
    FAIL strict antenna audio_part: no report written: build/checks/antenna_strict_part_eco/antenna_strict.lyrdb
    FAIL checks: antenna-strict antenna-strict-eco antenna-strict-part antenna-strict-part-eco
    PASS scan-shift-part-bad, four-state-part-bad, four-state-top-bad, flat-timing-bad,
         clock-figures-part-bad, eco-top-same-bad (each fails on its broken input)
    FAIL antenna-strict-bad: the check failed for another reason than '1 gate shapes over 200'

The run ended at 19:37:44, 4 h 25 min 4 s after it started, in one piece::

    step                 failed  wall_s  verdict
    audio_part                0    2595  SIGNOFF PASS audio_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    audio_part_eco            0    2339  SIGNOFF PASS audio_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    audio_shuffle             0    4572  SIGNOFF PASS audio_shuffle: 31 passed; not applicable: frozen, rebuilt, faults
    audio_shuffle_eco         1    1126  SIGNOFF OPEN audio_shuffle_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
    checks                    1    7737  own checks
    make: *** [Makefile:420: signoff] Error 1

The own checks took 7,737 s, the four strict antenna checks about 85 min
of it in series on two threads; they ended 10 min after the ECO top's
sign-off and so set the run's end. A build of 3922e6b would take about as
long.

The strict antenna checks ran their full course (about half an hour on the
top) and then failed: KLayout resolves a relative report path against the
folder of the GDS it reads, and under make the check folder is the
relative ``build/checks``, so the report could not be written. The
runs of A1 to A3 and the broken-input run tried before the build had all
been given absolute paths, so the defect had not shown. The check did
what a check that cannot run must do, fail; it was the script that was
wrong. 3922e6b gives KLayout absolute paths, and with the old script
``make antenna-strict-bad`` fails for the wrong reason where the new one
fails for the gate over 200.

With the script of 3922e6b, on C10's files, in a separate clone (so that
the running build's clone stayed as it was), two KLayout threads each::

    PASS strict antenna audio_shuffle: no gate over 200       (top, 1,497 s)
    PASS strict antenna audio_shuffle: no gate over 200       (ECO top, 1,428 s)
    PASS strict antenna audio_part: no gate over 200          (partition, 758 s)
    PASS strict antenna audio_part: no gate over 200          (ECO partition, 745 s)
    PASS antenna-strict-bad: FAIL strict antenna antenna_long_metal2: 1 gate shapes over 200,
         worst 462.8 at (0.43, 0.00)

Antenna figures
---------------

The same strict deck with the kit's cumulative limit lowered to 100 for
the reading only (a copy of the kit's rule values outside the repository,
passed as ``drc_json_default``; not a check) lists every gate over 100 on
C8's and C10's top GDS:

=============================  ========  ========
gates of the top's GDS          C8       C10
=============================  ========  ========
over 200                        18       0
190 to 200                      69       30
180 to 190                      112      61
highest                         251.2    199.9
=============================  ========  ========

(gate shapes; two fingers make two shapes of one gate). All nine gates of
A1 read under 100 in C10. The highest gates of C10, 199.9 on Metal3, 199.2
on Metal2 and 198.9 on Metal4, lie inside the partition (at (958.16,
1835.86), (209.65, 662.19) and (902.46, 1000.39) in ``u_part0``): the
partition's flow repairs antennas at global route with a 30% margin on the
partial ratios and has no cumulative step, and its own strict check passes
with 0.1 to spare. This is a weakness, listed in the integration notes: a
partition built again should run ``car_diodes.tcl`` as the top does.

Pictures: ``runs/img/audio_shuffle_c10_bank1_pins.png`` (the cells at
``u_bank1``'s north pins after the fix, the edge diodes in black beside
the pins, the cumulative diodes in pink; red frames at A1's gates inside
the memory, to compare with ``audio_shuffle_c8_bank1_pins.png``), and the
unit pictures of both levels in the README
(``audio_shuffle_c10_units.png``, ``audio_part_c10_units.png``).
