C6: make signoff from a clean checkout of 61e71e8
=================================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone of 61e71e8, started at
22:49 with an empty build folder. The commit carries the crossbar's
per-output table requests and the one-hot bank arbiter (RTL), the top
tree's held roots, the ECO loop's stop on a resizer error and the late
ECO's placement on free tracks (flow). Its checkout still held T4's top
figures in ``runs/signoff.csv`` and the pending rows for the top's slack
and the ECO's rerouted nets, so the top cannot pass ``record`` and a
passing slack or goal fails its pending row. It was run as a rehearsal of
the release build. A build C5 of e7de275 was stopped in its first
partition route when run T10 showed that commit's top placement
overflowing.

Stage times
-----------

Six threads a stage, two stages at once, with ``make ci`` at lowered
priority and the record runs below beside it::

    ============================= ============= =============
    stage                          partition     top
    ============================= ============= =============
    synthesis                      30 s          27 s
    global placement               166 s         147 s
    clock tree                     511 s         239 s
    global route and repair        297 s         426 s
    detailed route                 1,681 s       1,713 s
    ECO rounds 1 to 3              1,459 s       1,967 s
    fanout, drive, extra round     ~470 s        ~670 s
    final, GDS, views              ~135 s        ~130 s
    sign-off                       2,447 s       see below
    ============================= ============= =============

Partition
---------

Every stage equals C3's to the picosecond (ECO round 0 setup +0.056 ns,
hold +0.029 ns, 25 electrical misses; rounds 1 and 2 to +0.060 / +0.040
ns; round 3 gained nothing), so the partition of a clean build at this
commit is C3's partition. Sign-off::

    SIGNOFF PASS audio_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: setup_slack_ns=0.064774 ... record 15 of 15 items passed

Top
---

::

    stage                        setup / hold, ns         other
    clock tree                   +0.060 / +0.074          153 cells held, 0 moved
    global route                 +0.203 / +0.062          2 overflows (1 H, 1 on Metal2/3), routed clean
    ECO round 0                  -0.973 (50) / -0.096     23 electrical misses
    ECO round 1                  -0.026 (1) / +0.104      u_config/addr[0] to u_status/crcc[2]
    ECO round 2                  +0.078 / +0.110          0 misses, kept
    ECO round 3                  +0.067 / +0.110          gained nothing
    final (sign-off RC)          +0.076 / +0.110

The bank arbiters' read addresses are gone from the worst paths; the
worst is ``u_house/line_index[0]`` to ``u_house/pending[4]`` at +0.076 ns.
Sign-off, 4,299 s, with the top's DRC alone of its size on the machine::

    SIGNOFF FAIL audio_shuffle (not signed off): 28 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, faults
    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row audio_shuffle*:slack: remove the row
    PASS  drc          3 of 3 items passed, 4294 s
    PASS  lvs, clocks, levels, goals, mutants, gatesim, rtl, equiv, ir, power and the rest
    FAIL  record       11 of 15 items passed
            fail setup_slack_ns: 0.075792, recorded as -0.45084 (within 0.174)
            fail synth_cells: 28286, recorded as 27409 (within 548)
            fail timed_endpoints: 22238, recorded as 21676 (within 434)
            fail wire_length_um: 3.2078e+06, recorded as 3.2937e+06 (within 6.59e+04)

Both failures are the checkout's, not the layout's: every timing item
passes (setup +0.076 ns, hold +0.110 ns) and the recorded figures were
T4's. Both are answered at 37c85dc (row removed, figures renewed from this
build), so a clean build of a later commit that reproduces this top
should pass it.

=====================================  =========  =========
figure (sign-off)                      C3         C6
=====================================  =========  =========
setup slack, ns                        -0.072     +0.076
hold slack, ns                         +0.110     +0.110
register skew, slow, ns                0.633      0.403
port skew, ns                          0.434      0.154
clock slew, typical, ps                42.2       47.8
static IR drop                         0.093%     0.078% (0.94 mV)
power, typical, mW                     154.6      156.4 (22.2 in the top's clock)
wire length, m                         3.34       3.21
DRC violations, time                   0, 4,505 s 0, 4,294 s
=====================================  =========  =========
Picture: ``runs/img/audio_shuffle_c6_final.png`` (the final DEF by
``flow/scripts/layout_png.py``).

Record figures
--------------

The top's figures were written to ``runs/signoff.csv`` from C6's databases
by ``signoff run signoff/audio_shuffle.toml --only
size,placement,routing,power,slack,constrained,exceptions,bench --record``
in a separate clone whose build folder is C6's (37c85dc)::

    PASS  size, placement, routing, power, bench, exceptions, constrained
    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row audio_shuffle*:slack: remove the row
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... wire_length_um=3.2078e+06 power_mw=156.42 setup_slack_ns=0.075792 hold_slack_ns=0.11008

The same for the ECO top renewed eleven of its figures; its bench and
power need the patched sources, which the build makes only in its ECO
sign-off step, and were not renewed then.

Own checks
----------

Scan shift of both levels, the four-state runs, the utilization and
clock figures and the ECO top's identity pass, and every broken-input run
fails as it should. Flat timing fails at both ECO states::

    FAIL flat timing: setup WNS -0.212 ns (func slow), hold WNS 0.003 ns (func fast), SPEF of both levels, propagated clocks

Its worst path is the top's own ``u_house/line_index[0]`` to
``u_house/pending[4]``, which the sign-off times at +0.076 ns. Stage by
stage the flat run reads every cell 1% to 8% slower (``_1828_`` 0.445
against 0.423 ns, ``_1838_`` 0.467 against 0.434 ns) and the launch clock
43 ps later, so the data path alone differs by 0.15 ns before the
repeaters. The cause is the standard-cell Liberty: the check read the kit's copy
(revision 0.1.4), while the flow and the sign-off read the platform's
(revision 0.1.3). One session of the check at func slow with the
platform's copy read +0.076 ns on the same path, and the whole check with
that change (16e8b4c) passes on
C6's frozen databases::

    PASS flat timing: setup WNS 0.076 ns (func slow), hold WNS 0.027 ns (shift fast), SPEF of both levels, propagated clocks

The later revision's slower cells are a risk for whoever builds with it,
since the flow and the sign-off both time with the older one.

ECO levels and the end of the run
---------------------------------

The late ECO on C6's partition added its 3 cells and routed only its own
6 nets again, as in run E2. The run ended at 03:08, 4 h 19 min after its
start, in one piece::

    step                 failed  wall_s  verdict
    audio_part                0    2447  SIGNOFF PASS audio_part: 29 passed
    audio_part_eco            1    2311  SIGNOFF FAIL audio_part_eco (not signed off): 29 passed; failed: goals
    audio_shuffle             1    4299  SIGNOFF FAIL audio_shuffle (not signed off): 28 passed; failed: slack, record
    audio_shuffle_eco         1    1087  SIGNOFF FAIL audio_shuffle_eco (not signed off): 27 passed; failed: slack, levels, record; open: frozen
    checks                    1    2958  own checks

    audio_part_eco   fail pending/nets_rerouted: nothing fails under the pending row audio_part_eco:goals:nets_rerouted: remove the row
                     (cells_added 3, nets_rerouted 6; frozen 6 of 6, no start cell moved; record 15 of 15)
    audio_shuffle_eco fail pending/*: nothing fails under the pending row audio_shuffle*:slack: remove the row
                     fail levels: audio_part: build/signoff/audio_part_eco/report.json says FAIL
                     fail record: cell_area_um2, setup_slack_ns, synth_cells, timed_endpoints against C2's figures
                     open frozen: the tool: row on the outline's core, as before

Every failure of the ECO levels comes from the checkout as well: the two
pending rows with nothing under them, the ECO top's `levels` following the
ECO partition's verdict, and C2's figures. All were answered before the
ECO steps ran (37c85dc removes the rows and records the ECO top's figures
from C6), but the run reads the checkout it started from. The ECO top's
power and bench figures were not renewed: a `--only bench,power --record`
run beside the ECO partition's sign-off read 35.9 mW, since the
partition's own power comes from that sign-off's report, which the running
step had emptied, and that figure was not kept.

What was not run on C6: a sign-off from a checkout that holds its own
figures and rows, which is the next clean build.
