C8: release build, make signoff from a clean checkout of 4741200
=================================================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone of 4741200, started at
03:27:48 with an empty build folder and nothing else of its size on the
machine; it ended at 07:53:12, 4 h 25 min 24 s later, in one piece. The
commit differs from C6's 61e71e8 only in records, the README, the pending rows, the top's and
the ECO top's recorded figures (from C6) and the flat timing check's
Liberty (16e8b4c); its design, flow, constraints and sign-off
configurations are C6's. This is the release build of release 1.1.

Beside it, with two KLayout threads, ran the strict antenna probe A1 on
C6's and then on C8's top GDS (``runs/a1_top_antenna_strict.rst``).

Stage times
-----------

Six threads a stage, two stages at once (``make -j2``), from
``build/*/logs`` and the run's log::

    ============================= ============= =============
    stage                          partition     top
    ============================= ============= =============
    synthesis                      35 s          25 s
    global placement               164 s         154 s
    clock tree                     458 s         256 s
    global route and repair        306 s         414 s
    detailed route                 1,618 s       1,715 s
    ECO rounds 1 to 3 (extracted)  1,782 s       2,210 s
    fanout, drive, extra round     ~440 s        ~630 s
    final, GDS, views              ~146 s        ~102 s
    sign-off                       2,495 s       4,426 s
    ============================= ============= =============

The partition's sign-off ran beside the top's ECO stages; the four
sign-off runs followed one another (partition 04:50, top 05:39, ECO
partition 06:53, ECO top 07:33), so no two DRC runs shared the
machine; the own checks ran beside the top's and the ECO's sign-off.

Results
-------

::

    step                 failed  wall_s  verdict
    audio_part                0    2495  SIGNOFF PASS audio_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    audio_part_eco            0    2406  SIGNOFF PASS audio_part_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    audio_shuffle             0    4426  SIGNOFF PASS audio_shuffle: 30 passed; not applicable: lock, frozen, rebuilt, faults
    audio_shuffle_eco         1    1179  SIGNOFF OPEN audio_shuffle_eco (not signed off): 30 passed; open: frozen; not applicable: lock, rebuilt, faults
    checks                    0    3016  own checks
    make: *** [Makefile:401: signoff] Error 1

``make signoff`` exits non-zero because the ECO top is OPEN, not PASS, on
its ``tool:`` row; every other step passed. (The wrapper that started the
run logged ``rc=0`` at its end: its ``$?`` was read after a command
substitution for the time, so it is the status of ``date``, not of make.
The make's own last line above is the run's result.)

Every stage of both levels equals C6's: the partition's ECO round 0 read
+0.056 / +0.029 ns with 25 electrical misses, the top's -0.973 ns with 23,
as in C6, and the final databases of both levels are C6's byte for byte
(``cmp``; the GDS files differ only in their header's date).

Partition
~~~~~~~~~

::

    SIGNOFF PASS audio_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: synth_cells=42720 ... wire_length_um=3.5143e+06 power_mw=30.127
             setup_slack_ns=0.064774 hold_slack_ns=0.027041 timed_endpoints=37388
    PASS  clocks     register skew 0.439 ns slow, port skew 0.099 ns, clock slew 102.4 ps typical
    PASS  ir         0.047% (0.567 mV on VSS)
    PASS  drc        3 of 3 items passed, 2,490 s
    PASS  record     15 of 15 items passed

Top
~~~

::

    SIGNOFF PASS audio_shuffle: 30 passed; not applicable: lock, frozen, rebuilt, faults
    figures: synth_cells=28286 die_area_um2=1.1701e+07 cell_area_um2=7.1921e+05
             wire_length_um=3.2078e+06 power_mw=156.42 setup_slack_ns=0.075792
             hold_slack_ns=0.11008 timed_endpoints=22238
    PASS  slack      setup 0.075792 ns, u_house/line_index[0] to u_house/pending[4] (func slow);
                     hold 0.1101 ns (fast)
    PASS  clocks     register skew 0.403 ns slow, port skew 0.154 ns, clock slew 47.75 ps typical
    PASS  ir         0.078% (0.938 mV on VDD), bumps on TopMetal2 as sources
    PASS  power      156.42 mW, 22.15 mW of it in the top's clock, each partition at 30.13 mW
    PASS  drc        3 of 3 items passed, 4,422 s (the extra rules included)
    PASS  lvs, levels, goals, record (15 of 15), gatesim (18 of 18), mutants, rtl, equiv

The slack row removed at 37c85dc and the figures recorded there from C6
are what let this top pass: every item it judges equals C6's. The top's
size check counts 26,292 logic cells and 5,264 registers of its own. The
DRC notes say that density was not checked and that the partition and the
kit's two-port memory are black boxes (the partition passed its own DRC
in this run).

ECO levels
~~~~~~~~~~

The late ECO (``make eco-late-part``, 306 s) on C8's partition added the
same 3 cells as E2 and C6 (the ECO partition's database equals C6's byte
for byte; ``u_sequencer/eco_commit_flag_0``,
``eco_commit_flag_1``, ``eco_sample_ok``) and routed only their own 6 nets
again (``sample_ok``, ``u_sequencer/commit_take[0]`` and ``[1]``, and the
three new cells' outputs)::

    SIGNOFF PASS audio_part_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  frozen     6 of 6 items passed: cells_added 3, cells_removed 0, cells_resized 0,
                     cells_moved 0, nets_rerouted 6
    PASS  goals      cells_added 3 (at most 3), nets_rerouted 6 (at most 10)
    PASS  equiv      9194 of 9194 registers, 61 of 61 outputs, 852 of 852 macro inputs
    PASS  bench      13 of 13 items, the directed case failed_hold among the runs
    PASS  slack      setup 0.06427 ns (test_scan_in[3] into u_pending, func slow), hold 0.027 ns
    PASS  drc        3 of 3 items passed, 2,400 s

    SIGNOFF OPEN audio_shuffle_eco (not signed off): 30 passed; open: frozen; not applicable: lock, rebuilt, faults
    OPEN  frozen     6 of 7 items passed
            fail outline: 1 changes: core (was 20.16 1992.06 4908.96 2351.16,
                 is 20.16 22.68 4908.96 2351.16) [open: tool: ...]
    PASS  goals      cells_added 0 (at most 0), nets_rerouted 0 (at most 0)
    PASS  levels, lvs, drc (kit's main rules, 704 s), slack (+0.076 / +0.110 ns), record

The ECO top's one open item is the ``tool:`` row: the frozen top's final
DEF as start gives its core from its rows, which at the top cover only the
north band. Ports, pins, pin order, placement, clock tree and netlist are
unchanged, and the own check ``eco-top-same`` passed (database and netlist
equal the frozen top's byte for byte, abstracts equal).

Own checks
~~~~~~~~~~

Every own check in C8's list passed, and every check failed on its broken
input for the expected reason::

    PASS scan shift audio_part: 4 chains of 2298 to 2299 flops, 9194 of 9194 flip-flops on a chain
    PASS scan shift audio_shuffle: 20 chains of 1312 to 2300 flops, 42040 of 42040 flip-flops on a chain
    PASS four-state audio_part: ready 513 cycles after reset, 0 unknown values
    PASS four-state audio_shuffle: ready 516 cycles after reset, 0 unknown values
    PASS utilization and clocks audio_part: utilization 59.8%, register skew 0.422 ns at slow,
         SRAM clock advance 1.011 ns at slow
    PASS utilization and clocks audio_shuffle: utilization 61.5%, register skew 0.400 ns at slow,
         SRAM clock advance 1.351 ns at slow
    PASS flat timing: setup WNS 0.076 ns (func slow), hold WNS 0.027 ns (shift fast)   (frozen partition)
    PASS flat timing: setup WNS 0.076 ns (func slow), hold WNS 0.027 ns (shift fast)   (ECO partition)
    PASS ECO top unchanged: database and netlist equal the frozen top's; abstracts equal (133 pins)
    PASS checks-bad: scan-shift-part-bad four-state-part-bad four-state-top-bad flat-timing-bad
         clock-figures-part-bad eco-top-same-bad

The flat timing check passes for the first time in a clean build: it now
reads the same standard-cell Liberty as the flow and the sign-off
(16e8b4c), and its setup figure, +0.076 ns, is the sign-off's at the top
(the path was not compared here). The ``flat_timing`` pending row is
removed with this record.

The strict antenna check (``antenna-strict``, run A1) joined the own
checks after C8, so C8 did not run it. Run by hand on C8's top GDS it
fails as on C6's (two gates of ``u_bank1``'s memory at 251.2 and 228.7
against 220), and it stands in ``signoff/pending`` as
``top_antenna_strict``.

Pictures: ``runs/img/audio_shuffle_c8_gds.png``, C8's top GDS with every
cell drawn, the partitions' layout included (``flow/scripts/gds_png.py``,
as in the README), and ``runs/img/audio_shuffle_c6_final.png``, the final
DEF of C6, which is C8's.
