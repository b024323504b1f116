C11: make signoff from a clean checkout of 80538e3, release 1.2
================================================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone of 80538e3 with the lock
beside it (so that ``lock`` is judged), started at
20:15:55 with an empty build folder, alone on the machine. 80538e3 carries
the flow of build C10 (65b0444: the antenna fixes of runs A2 and A3) and
the strict antenna check's mended report path (3922e6b); the commits
between are records and documents. The partition, the RTL, the
constraints and the late ECO are those of release 1.1 (C8).

Result: ``make signoff`` ran in one piece and ended at 00:41:49, 4 h 25
min 54 s after it started. ``audio_part``, ``audio_shuffle`` and the ECO
partition are **SIGNOFF PASS**, the ECO top is **SIGNOFF OPEN** on its
``tool:`` row alone, and every own check passed, the four strict antenna
checks and their broken-input run among them. ``make`` exits non-zero
only because of the ECO top's ``tool:`` row. This is release 1.2.

Verdicts
--------

From the run's log::

    step                 failed  wall_s  verdict
    audio_part                0    2407  SIGNOFF PASS audio_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    audio_part_eco            0    2876  SIGNOFF PASS audio_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    audio_shuffle             0    4625  SIGNOFF PASS audio_shuffle: 31 passed; not applicable: frozen, rebuilt, faults
    audio_shuffle_eco         1    1255  SIGNOFF OPEN audio_shuffle_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
    checks                    0    8416  own checks
    make: *** [Makefile:420: signoff] Error 1

The ECO top's one open item, with signoff 1.6d (the ``tool:`` row tried
again)::

    OPEN  frozen       6 of 7 items passed, 330 s
            fail outline: 1 changes: core (was 20.16 1992.06 4908.96 2351.16,
                 is 20.16 22.68 4908.96 2351.16) [open: tool: ...]

``eco-top-same``, which stands in for that item, passed in the same run.

Every numeric value in the four sign-off reports (``report.json``)
equals C10's, but the run times and the bench's wall time (partition
25.8 s, top 24.2 s, ECO partition 30.9 s, ECO top 37.7 s, each beside
other stages of the build; C10: 29.6, 27.0, 42.9 and 26.2 s), and every
figures line (``figures:``) equals C10's character for character: the partition setup +0.064774 ns and hold
+0.027041 ns, 30.127 mW; the top setup +0.023498 ns
(``u_house/line_index[0]`` to ``u_house/pending[4]``) and hold +0.11005
ns, 156.32 mW; the ECO partition +0.06427 / +0.027043 ns. The recorded
figures of ``runs/signoff.csv`` (renewed from C10) were judged by
``record`` and passed, so they stand unchanged. Each level passed
``lock`` (2 of 2 items at the partition and the top, 1 of 1 at the ECO
levels) and DRC with 3 of 3 items (partition 2,402 s, top 4,620 s with
every deck, ECO partition 2,869 s, ECO top 889 s with the partition a
black box).

Equal to C10
------------

``cmp`` of C11's build folder against C10's: every database of both
levels from the floorplan to the final one, the ECO levels' final
databases, the netlists, abstracts and timing views are equal byte for
byte, except the synthesis netlists (source paths of the clone) and the
partition's global-route database (a few bytes at equal size, as between
C6, C8 and C10; the routed database that follows is equal). The GDS files
of the partition and the top differ only in their BGNLIB and BGNSTR
records, the date stamps (a record-by-record comparison: 1 and 208
records of 7,914,059 at the partition, 1 and 351 of 13,536,798 at the
top). So C11's layout is C10's, and the partition's is C8's.

Own checks
----------

In the run::

    PASS scan shift audio_part: 4 chains of 2298 to 2299 flops, 9194 of 9194 flip-flops on a chain
    PASS scan shift audio_shuffle: 20 chains of 1312 to 2300 flops, 42040 of 42040 flip-flops on a chain
    PASS four-state audio_part: ready 513 cycles after reset, 1014 cycles checked, 0 unknown values
    PASS four-state audio_shuffle: ready 516 cycles after reset, 1151 cycles checked, 0 unknown values
    PASS utilization and clocks audio_part: utilization 59.8%, register skew 0.422 ns at slow,
         SRAM clock advance 1.011 ns at slow
    PASS utilization and clocks audio_shuffle: utilization 61.5%, register skew 0.384 ns at slow,
         SRAM clock advance 1.161 ns at slow
    PASS flat timing: setup WNS 0.023 ns (func slow), hold WNS 0.027 ns (shift fast)   (frozen partition)
    PASS flat timing: setup WNS 0.023 ns (func slow), hold WNS 0.027 ns (shift fast)   (ECO partition)
    PASS ECO top unchanged: database and netlist equal the frozen top's; the ECO partition's
         abstract equals the frozen one (133 pins)
    strict antenna audio_shuffle: 0 gate shapes over the kit's limit, 0 over 200 (1743 s)     top
    strict antenna audio_shuffle: 0 gate shapes over the kit's limit, 0 over 200 (1870 s)     ECO top
    strict antenna audio_part: 0 gate shapes over the kit's limit, 0 over 200 (848 s)         partition
    strict antenna audio_part: 0 gate shapes over the kit's limit, 0 over 200 (828 s)         ECO partition
    PASS checks: scan-shift-part scan-shift-top four-state-part four-state-top clock-figures-part
         clock-figures-top flat-timing flat-timing-eco eco-top-same antenna-strict antenna-strict-eco
         antenna-strict-part antenna-strict-part-eco
    PASS scan-shift-part-bad, four-state-part-bad, four-state-top-bad, flat-timing-bad,
         clock-figures-part-bad, eco-top-same-bad (each fails on its broken input)
    PASS antenna-strict-bad: FAIL strict antenna antenna_long_metal2: 1 gate shapes over 200,
         worst 462.8 at (0.43, 0.00)

The strict checks' verdicts equal those of the rerun on C10's files with
the script of 3922e6b; this time they came from the build's own run.

The nine gates of run A1, before and after
------------------------------------------

The gates over the kit's limit of 200 in C8's top GDS (run A1), each with
the deck's cumulative ratio and the router's figure: the highest
cumulative ratio on a metal layer against the unprotected limit of 200
(``check_antennas -net NET -verbose``), and the lowest metal on which the
router counts a diode or the driver's diffusion as joined. C8's figures
are from run A2. C11's router figures are from the same command on C11's
final database of the top. The deck's figures for C11 come from the
reading of C10's top GDS with the cumulative limit lowered to 100
(``runs/c10_release_build.rst``), which lists none of these gates; C11's
GDS equals C10's but for its date stamps.

===================================  =========  ===========  ===========  ==========================  ==========================
gate (x, y in um)                    pin        deck, C8     deck, C11    router, C8                  router, C11
===================================  =========  ===========  ===========  ==========================  ==========================
(2068.55, 2157.72) ``u_bank1``       B_ADDR[6]  251.2        under 100    126.9 on Metal3, joined     none unprotected, joined
                                     (nearest)                            on Metal4                   from Metal2
(2110.88, 2178.76) ``u_bank1``       A_ADDR[0]  228.7        under 100    183.8 on Metal5             19.4 on Metal2, joined
                                     (likely)                                                         from Metal3
(3172.17, 2195.55) ``u_bank2``       A_DIN[10]  217.3        under 100    196.6 on Metal4             46.5 on Metal2, joined
                                                                                                      from Metal3
(1924.73, 2195.55) ``u_bank1``       A_DIN[9]   214.2        under 100    193.5 on Metal4             2.8 on Metal2, joined
                                                                                                      from Metal3
(1960.09, 2195.55) ``u_bank1``       A_DIN[11]  211.7        under 100    191.0 on Metal4             none unprotected
(3013.05, 2195.55) ``u_bank2``       A_DIN[1]   208.6        under 100    187.9 on Metal3             none unprotected
(3445.19, 2195.55) ``u_bank2``       A_DIN[19]  204.9        under 100    184.2 on Metal3             none unprotected
(1816.18, 2276.15) arbiter mux2      ``_515_``  201.8        under 100    199.4 on Metal4             8.8 on Metal2, joined
                                     A1                                                               from Metal3
(4437.29, 2195.55) ``u_bank3``       A_DIN[12]  200.6        under 100    179.9 on Metal3             none unprotected
===================================  =========  ===========  ===========  ==========================  ==========================

The router's figures for C11 equal those that A2 read on its routed top
after the first fix; A2's table gave "none unprotected" for A_DIN[9],
where C11's final database reads 2.8 on Metal2 below the join. Across
the whole top GDS (partitions included), C8 had 18 gate shapes over 200
and C11 none; the highest gate reads 199.9 and lies inside the
partition (C10's reading). Picture of the bank pins after the fix:
``runs/img/audio_shuffle_c10_bank1_pins.png`` (C10's layout, which is
C11's).

Stage times
-----------

Six threads a stage, two stages at once, from the run's log (ECO rounds
with their extractions, round 0's extraction included)::

    ============================= ============= =============
    stage                          partition     top
    ============================= ============= =============
    synthesis                      30 s          22 s
    global placement               150 s         137 s
    clock tree                     479 s         224 s
    global route and repair        279 s         205 s
    detailed route                 1,550 s       3,397 s
    ECO rounds 1 to 3 (extracted)  1,709 s       1,519 s
    fanout, drive, extra round     421 s         339 s
    final, GDS, views              138 s         126 s
    sign-off                       2,407 s       4,625 s
    ============================= ============= =============

The late ECO on the partition took 292 s, its extractions, views and GDS
about 3 min more; the ECO partition's sign-off 2,876 s and the ECO top's
1,255 s. The sign-off runs started at 21:35:10 (partition), 22:15:17
(top), 23:32:58 (ECO partition) and 00:20:54 (ECO top). The own checks ran
beside them on the second make slot for 8,416 s in all (C10: 7,737 s), the
four strict antenna checks about 88 min of it in series; they ended
shortly before the ECO top's sign-off, whose end at 00:41:49 ended the
run.

C11 ran alone, where C10 shared its first 40 minutes with other runs:
the partition's clock tree took 479 s here against C10's 599 s. The whole
run took 50 s longer than C10's (4 h 25 min 4 s). The own checks took
679 s longer; the four strict antenna checks, which ran beside the
sign-off runs, took 1,743, 1,870, 848 and 828 s here, against 1,497,
1,428, 758 and 745 s in the rerun on C10's files, which ran beside
nothing but each other. The run fits the six hours with 1 h 34 min to
spare.
