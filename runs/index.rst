Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty, hold at the fast
corner, both with ideal clocks until clock tree synthesis and propagated clocks after
it. Global-route figures use the router's parasitics. Areas are die areas.
A dash means the stage did not produce the figure.

===== ========== ============== ===================== ========= ========= ========== ======== ===== ==============
run   RTL commit level          stage reached         WNS, ns   TNS, ns   hold, ns   overflow DRC   area, mm2
===== ========== ============== ===================== ========= ========= ========== ======== ===== ==============
S1    b2225e5    both           synthesis             -         -         -          -        -     -
P1    b2225e5    audio_part     detailed placement    +0.014    0.000     -0.213     -        -     2.250
T1    b2225e5    audio_shuffle  global placement      +0.017    0.000     -0.820     -        -     11.281
B1    c1b27f5    both           RTL bench, mutants    -         -         -          -        -     -
B2    70232d2    both           RTL bench, mutants    -         -         -          -        -     -
P2    70232d2    audio_part     clock tree            +0.075    0.000     +0.065     -        -     2.349
P2    70232d2    audio_part     global route          -0.350    -0.948    +0.007     0        -     2.349
T2    70232d2    audio_shuffle  clock tree            -1.245    -12.510   +0.064     -        -     11.701
P3    70232d2    audio_part     global route          -0.350    -0.948    +0.007     0        -     2.349
P3    70232d2    audio_part     final (flow RC)       -2.390    -36.711   +0.036     -        -     2.349
P3    70232d2    audio_part     sign-off              -3.243    -73.97    +0.035     -        0     2.349
T3    70232d2    audio_shuffle  clock tree            +0.059    0.000     +0.060     -        -     11.701
T3    70232d2    audio_shuffle  global route          +0.005    0.000     +0.053     240      -     11.701
T3    70232d2    audio_shuffle  final (flow RC)       -0.432    -0.697    +0.039     -        -     11.701
T3    70232d2    audio_shuffle  sign-off              -0.923    -13.73    +0.027     -        -     11.701
P4    70232d2    audio_part     clock tree            -0.022    -0.022    +0.066     -        -     2.349
P4    70232d2    audio_part     global route          +0.020    0.000     +0.053     0        -     2.349
P4    70232d2    audio_part     final (sign-off RC)   +0.119    0.000     +0.040     -        -     2.349
P5    70232d2    audio_part     clock tree            +0.050    0.000     +0.073     -        -     2.349
P5    70232d2    audio_part     global route          +0.028    0.000     +0.024     0        -     2.349
P5    70232d2    audio_part     routed (sign-off RC)  -1.129    -9.373    -0.005     -        -     2.349
P5    70232d2    audio_part     final (sign-off RC)   +0.067    0.000     +0.042     -        -     2.349
P6    70232d2    audio_part     clock tree            +0.120    0.000     +0.074     -        -     2.349
P6    70232d2    audio_part     global route          +0.021    0.000     +0.046     0        -     2.349
P6    70232d2    audio_part     routed (sign-off RC)  +0.020    0.000     +0.042     -        -     2.349
P6    70232d2    audio_part     final (sign-off RC)   +0.135    0.000     +0.040     -        -     2.349
P6    70232d2    audio_part     sign-off              +0.135    0.000     +0.040     -        0     2.349
P6    70232d2    audio_part     sign-off, second run  +0.135    0.000     +0.040     -        0     2.349
T4    70232d2    audio_shuffle  global route, fenced  -         -         -          122865   -     11.701
T4a   70232d2    audio_shuffle  clock tree            -0.425    -0.425    +0.066     -        -     11.701
T4a   70232d2    audio_shuffle  global route          +0.037    0.000     +0.060     74       -     11.701
T4a   70232d2    audio_shuffle  routed (sign-off RC)  -1.865    -159.383  -0.189     -        -     11.701
T4a   70232d2    audio_shuffle  final (sign-off RC)   -0.454    -0.454    +0.042     -        -     11.701
T4a   70232d2    audio_shuffle  sign-off, no DRC      -0.452    -0.452    +0.042     -        -     11.701
T4a   70232d2    audio_shuffle  hold round 0.11 ns    -0.451    -0.451    +0.104     -        -     11.701
T4a   70232d2    both           flat timing           -0.707    -5.178    +0.018     -        -     11.701
T4a   70232d2    audio_shuffle  sign-off DRC          -         -         -          -        0     11.701
T4b   70232d2    audio_shuffle  detour reroute        -0.451    -0.451    +0.104     -        -     11.701
E1    70232d2    audio_part     late ECO (sign-off)   +0.135    0.000     +0.040     -        -     2.349
R3    70232d2    audio_part     rtl check, synthesis  -         -         -          -        -     -
C2    edcc63a    audio_part     global route          +0.013    0.000     +0.009     0        -     2.349
C2    edcc63a    audio_part     final (sign-off RC)   +0.046    0.000     +0.044     -        -     2.349
C2    edcc63a    audio_part     sign-off, full: PASS  +0.046    0.000     +0.044     -        0     2.349
C2    edcc63a    audio_shuffle  global route          +0.042    0.000     -0.079     129      -     11.701
C2    edcc63a    audio_shuffle  final (sign-off RC)   -0.340    -0.416    +0.110     -        -     11.701
C2    edcc63a    audio_shuffle  sign-off, full: OPEN  -0.340    -0.416    +0.105     -        0     11.701
C2    edcc63a    both           flat timing           -0.626    -5.170    +0.023     -        -     11.701
C2    edcc63a    audio_part     late ECO (flow)       +0.046    0.000     +0.044     -        -     2.349
C2    edcc63a    audio_part     ECO sign-off: PASS    +0.045    0.000     +0.044     -        0     2.349
C2    edcc63a    audio_shuffle  ECO sign-off: OPEN    -0.340    -0.416    +0.105     -        0     11.701
T5    f58af39    audio_shuffle  clock tree            +0.025    0.000     +0.077     -        -     11.701
T5    f58af39    audio_shuffle  global route          +0.090    0.000     +0.062     2        -     11.701
T5    f58af39    audio_shuffle  final (sign-off RC)   -0.070    -0.112    +0.110     -        -     11.701
T5    f58af39    audio_shuffle  sign-off, timing only -0.070    -0.112    +0.110     -        -     11.701
C3    e634d43    audio_part     global route          +0.008    0.000     +0.053     0        -     2.349
C3    e634d43    audio_part     sign-off, full: PASS  +0.065    0.000     +0.027     -        0     2.349
C3    e634d43    audio_shuffle  global route          +0.089    0.000     +0.062     11       -     11.701
C3    e634d43    audio_shuffle  final (sign-off RC)   -0.072    -0.090    +0.110     -        -     11.701
C3    e634d43    audio_shuffle  sign-off, full: FAIL  -0.072    -0.090    +0.110     -        0     11.701
C3    e634d43    audio_part     ECO sign-off: FAIL    +0.064    0.000     +0.027     -        0     2.349
C3    e634d43    audio_shuffle  ECO sign-off: FAIL    -0.072    -0.090    +0.110     -        0     11.701
C3    e634d43    both           flat timing           -0.223    -         +0.003     -        -     11.701
T7    c0f590c    audio_shuffle  global route          +0.079    0.000     +0.064     15       -     11.701
T7    c0f590c    audio_shuffle  sign-off, timing only -0.081    -0.548    +0.110     -        -     11.701
T8    970122d    audio_shuffle  global route          +0.038    0.000     -0.204     0        -     11.701
T8    970122d    audio_shuffle  sign-off, timing only -0.015    -0.015    +0.110     -        -     11.701
P7    edcc63a    audio_part     clock tree            -0.262    -0.356    +0.072     -        -     2.349
P7    edcc63a    audio_part     global route          +0.008    0.000     +0.053     0        -     2.349
T6    edcc63a    audio_shuffle  clock tree            +0.070    0.000     +0.079     -        -     11.701
T6    edcc63a    audio_shuffle  global route          +0.107    0.000     +0.053     114      -     11.701
T6    edcc63a    audio_shuffle  routed (flow RC)      -1.525    -         -0.104     -        -     11.701
T9    a90ea9e    audio_shuffle  clock tree            +0.049    0.000     +0.072     -        -     11.701
T9    a90ea9e    audio_shuffle  global route          +0.133    0.000     +0.062     0        -     11.701
T9    a90ea9e    audio_shuffle  final (sign-off RC)   -0.066    -0.088    +0.110     -        -     11.701
T9    a90ea9e    audio_shuffle  sign-off, timing only -0.066    -0.088    +0.110     -        -     11.701
T10   a90ea9e    audio_shuffle  global route          +0.075    0.000     +0.070     928      -     11.701
E2    e634d43    audio_part     late ECO replay       +0.063    0.000     +0.027     -        -     2.349
C6    61e71e8    audio_part     sign-off, full: PASS  +0.065    0.000     +0.027     -        0     2.349
C6    61e71e8    audio_shuffle  global route          +0.203    0.000     +0.062     2        -     11.701
C6    61e71e8    audio_shuffle  final (sign-off RC)   +0.076    0.000     +0.110     -        -     11.701
C6    61e71e8    audio_shuffle  sign-off, full: FAIL  +0.076    0.000     +0.110     -        0     11.701
C6    61e71e8    both           flat timing           -0.212    -         +0.003     -        -     11.701
C6    61e71e8    audio_part     ECO sign-off: FAIL    +0.064    0.000     +0.027     -        0     2.349
C6    61e71e8    audio_shuffle  ECO sign-off: FAIL    +0.076    0.000     +0.110     -        0     11.701
C6    61e71e8    both           flat timing, fixed    +0.076    0.000     +0.027     -        -     11.701
A1    61e71e8    audio_shuffle  strict antenna: FAIL  -         -         -          -        -     11.701
C8    4741200    audio_part     sign-off, full: PASS  +0.065    0.000     +0.027     -        0     2.349
C8    4741200    audio_shuffle  sign-off, full: PASS  +0.076    0.000     +0.110     -        0     11.701
C8    4741200    audio_part     ECO sign-off: PASS    +0.064    0.000     +0.027     -        0     2.349
C8    4741200    audio_shuffle  ECO sign-off: OPEN    +0.076    0.000     +0.110     -        0     11.701
C8    4741200    both           flat timing: PASS     +0.076    -         +0.027     -        -     11.701
A2    66d38af    audio_shuffle  global route          +0.109    0.000     +0.068     0        -     11.701
A2    66d38af    audio_shuffle  strict antenna: FAIL  -         -         -          -        -     11.701
C9    0485014    both           stopped in routing    -         -         -          -        -     -
A3    65b0444    audio_shuffle  strict antenna: PASS  -         -         -          -        -     11.701
C10   65b0444    audio_part     sign-off, full: PASS  +0.065    0.000     +0.027     -        0     2.349
C10   65b0444    audio_shuffle  sign-off, full: PASS  +0.023    0.000     +0.110     0        0     11.701
C10   65b0444    audio_part     ECO sign-off: PASS    +0.064    0.000     +0.027     -        0     2.349
C10   65b0444    both           flat timing: PASS     +0.023    -         +0.027     -        -     11.701
C10   65b0444    audio_shuffle  strict antenna: PASS  -         -         -          -        -     11.701
C11   80538e3    audio_part     sign-off, full: PASS  +0.065    0.000     +0.027     -        0     2.349
C11   80538e3    audio_shuffle  sign-off, full: PASS  +0.023    0.000     +0.110     0        0     11.701
C11   80538e3    audio_part     ECO sign-off: PASS    +0.064    0.000     +0.027     -        0     2.349
C11   80538e3    audio_shuffle  ECO sign-off: OPEN    +0.023    0.000     +0.110     -        0     11.701
C11   80538e3    both           flat timing: PASS     +0.023    -         +0.027     -        -     11.701
C11   80538e3    both           strict antenna: PASS  -         -         -          -        -     11.701
C12   5629a80    audio_part     detailed placement    +0.285    0.000     -0.231     -        -     2.349
C12   5629a80    audio_part     clock tree            +0.047    0.000     +0.073     -        -     2.349
C12   5629a80    audio_part     global route          +0.008    0.000     +0.058     0        -     2.349
C12   5629a80    audio_part     detailed route        -         -         -          -        0     2.349
C12   5629a80    audio_part     ECO repair, extracted +0.213    0.000     +0.022     -        -     2.349
C12   5629a80    audio_part     sign-off, timing only +0.212    0.000     +0.022     -        -     2.349
C12   5629a80    audio_shuffle  clock tree            +0.126    0.000     +0.077     -        -     11.701
C12   5629a80    audio_shuffle  global route          +0.240    0.000     +0.061     0        -     11.701
C13   10712fc    audio_part     detailed placement    +0.067    0.000     -0.220     -        -     2.348
C13   10712fc    audio_part     clock tree            +0.011    0.000     +0.068     -        -     2.348
C13   10712fc    audio_part     global route          +0.010    0.000     +0.062     0        -     2.348
C13   10712fc    audio_part     detailed route        -         -         -          -        0     2.348
C13   10712fc    audio_part     ECO repair, extracted +0.113    0.000     +0.033     -        -     2.348
C13   10712fc    audio_part     sign-off: FAIL (DRC)  +0.113    0.000     +0.033     -        1     2.348
C13   10712fc    audio_shuffle  detailed placement    +0.063    0.000     -0.247     -        -     11.696
C13   10712fc    audio_shuffle  clock tree            +0.160    0.000     +0.084     -        -     11.696
C13   10712fc    audio_shuffle  global route          +0.153    0.000     +0.063     0        -     11.696
C13   10712fc    audio_shuffle  detailed route        -         -         -          -        0     11.696
C13   5bf31bc    audio_part     sign-off: PASS        +0.113    0.000     +0.033     -        0     2.348
C13   5bf31bc    audio_part     late ECO: PASS        +0.113    0.000     +0.033     -        0     2.348
C13   10712fc    audio_shuffle  ECO repair, extracted +0.029    0.000     +0.110     -        -     11.696
C13   5bf31bc    both           flat timing: PASS     +0.030    -         +0.033     -        -     11.696
C13   5bf31bc    audio_shuffle  sign-off: PASS        +0.028    0.000     +0.110     -        0     11.696
C13   5bf31bc    audio_shuffle  late ECO: OPEN        +0.028    0.000     +0.110     -        0     11.696
C13   5bf31bc    both           strict antenna: PASS  -         -         -          -        -     11.696
B3    8f574d2    both           RTL bench alone, CI   -         -         -          -        -     -
C14   cf0ac74    audio_part     detailed placement    +0.067    0.000     -0.220     -        -     2.348
C14   cf0ac74    audio_part     clock tree            +0.012    0.000     +0.068     -        -     2.348
C14   cf0ac74    audio_part     global route          +0.007    0.000     +0.057     0        -     2.348
C14   cf0ac74    audio_part     detailed route        -         -         -          -        0     2.348
C14   cf0ac74    audio_part     ECO repair, extracted +0.073    0.000     +0.041     -        -     2.348
C14   cf0ac74    audio_part     sign-off: PASS        +0.075    0.000     +0.041     -        0     2.348
C14   cf0ac74    audio_shuffle  detailed placement    +0.059    0.000     -0.251     -        -     11.696
C14   cf0ac74    audio_shuffle  clock tree            +0.124    0.000     +0.077     -        -     11.696
C14   cf0ac74    audio_shuffle  global route          +0.208    0.000     +0.061     0        -     11.696
C14   cf0ac74    audio_shuffle  detailed route        -         -         -          -        0     11.696
C14   cf0ac74    audio_shuffle  ECO repair, extracted +0.056    0.000     +0.110     -        -     11.696
===== ========== ============== ===================== ========= ========= ========== ======== ===== ==============

Records:

* :doc:`s1_trial_synthesis`: cell counts by unit, the choice of ``LANES`` and the
  corrected size plan.
* :doc:`p1_part_place`: the partition on its designed floorplan.
* :doc:`t1_top_place`: the top with the partition as a macro from an early
  abstract.
* :doc:`b1_bench`: the bench, coverage and mutants.
* :doc:`b2_bench`: posted partition writes and coarser clock gates bring the
  bench under 40 s.
* :doc:`p2_part_route`: the partition's first pass from synthesis towards GDS,
  the corner pockets and the routing stages.
* :doc:`t2_top_route`: the top's first pass, its scan chains and its clock plan.
* :doc:`p3_part_signoff`: the partition routed, its ECO, GDS, views and the
  first full sign-off run.
* :doc:`t3_top_signoff`: the top's own clock trunk, routing, GDS, views and
  the first full sign-off run.
* :doc:`r1_rtl_check`: the partition's rtl check against lockstep runs of the
  RTL and both netlists; registers that synthesis merged, packed or recoded.
* :doc:`r2_rtl_merge_case`: a two-register merge case for the rtl check.
* :doc:`p4_part_tree`: the partition's clock tree to a plan, the flow's
  parasitics at the sign-off's corners, the ECO in rounds, and P5's gate feed
  and scan order.
* :doc:`p6_part_scan`: scan hops bounded, the ECO loop counting misses, the
  fanout and drive steps, and the partition's sign-off run with DRC.
* :doc:`t4_top_route`: three crossbar placements judged at global route, the
  top on P6's views through its ECO, its sign-off run and flat timing, its
  DRC, and the detoured net behind the last setup miss (T4b).
* :doc:`r3_rtl_fsm`: the rtl check on synthesis netlists without the parser's
  one-hot recoding, and the attribute that keeps its encoding (RTL change at
  edcc63a).
* :doc:`c1_clean_build`: ``make signoff`` from a clean checkout, stopped in the
  partition's ECO stage when the 7.5 ns scan-input budget proved too tight;
  its stage times.
* :doc:`c2_clean_build`: ``make signoff`` from a clean checkout, release 1.0:
  SIGNOFF PASS at the partition, OPEN on slack at the top, the late ECO on
  its partition, the own checks, stage times, restarts and the extra ECO
  round's stop.
* :doc:`e1_late_eco`: the late change as an ECO on P6's final database, its
  cells, timing and sign-off run.
* :doc:`t5_top_heads`: the top with scan heads and local ``clear_done`` on
  C2's partition, to its final database and a timing-only sign-off.
* :doc:`c3_clean_build`: ``make signoff`` from a clean checkout at e634d43,
  with the scan heads, local ``clear_done`` and P7's partition tree.
* :doc:`t7_top_tree_c3`: T6's top tree on C3's partition, to a timing-only
  sign-off.
* :doc:`t8_top_crossbar`: the crossbar's registered table requests on C3's
  partition, the drive step's fix, and a chain end on a gated register.
* :doc:`p7_part_leaf_balance`: the partition's third clock-tree attempt,
  early registers taken off level buffers and the memories on the root,
  judged at the clock tree and global route.
* :doc:`t6_top_tree_balance`: the top's second clock-tree attempt, the same
  fault in its leaf balance and the trunk's slower west routes, judged on a
  routed database before the ECO rounds.
* :doc:`t9_top_roots_held`: the crossbar's per-output table requests and the
  top tree's roots held while the local trees are built, on C3's partition,
  to a timing-only sign-off; the ECO round that stopped on a resizer error;
  and T10, the arbiter holders placed at their banks, stopped at global
  route.
* :doc:`e2_late_eco_tracks`: the late ECO replayed on C3's partition, why
  seven neighbour nets were routed again, and the new cells on free Metal2
  tracks.
* :doc:`c6_clean_build`: ``make signoff`` from a clean checkout at 61e71e8,
  the partition signed off and the top passing every check but the two
  its checkout's stale figures and pending row failed; the top's figures
  recorded from it.
* :doc:`a1_top_antenna_strict`: the top's GDS of C6 under the kit's antenna
  deck with diodes counted layer by layer: two input gates of ``u_bank1``'s
  memory over the check's 220, the router's ratios beside the deck's, and
  the own check it became.
* :doc:`c8_release_build`: ``make signoff`` from a clean checkout of
  4741200 in one piece, release 1.1: SIGNOFF PASS at the partition, the
  top and the ECO partition, the ECO top OPEN on its ``tool:`` row, every
  own check passed, stage times.
* :doc:`a2_top_antenna_fix`: the strict check at the kit's limit of 200 on
  C8's top and on the partition's own GDS; diodes at the bank memories'
  inputs, a ratio margin after routing and a lighter Metal5 adjustment,
  judged on the routed top: the nine gates of A1 cleared, three
  standard-cell gates left at 200.4 to 200.6, since the router's margin
  covers the partial ratios only; build C9 stopped.
* :doc:`a3_top_cumulative_diodes`: diodes for gates within 10% of the
  cumulative limit from the router's full report, judged on A2's routed top:
  no gate over 200.
* :doc:`c10_release_build`: ``make signoff`` from a clean checkout of
  65b0444 with the lock beside it: SIGNOFF PASS at the partition (equal to
  C8's), the new top and the ECO partition; the strict antenna checks
  failed in the run on the script's relative report path, and passed on
  its files with the script mended at 3922e6b; antenna figures of C8 and
  C10 read with a lowered limit; stage times.
* :doc:`c11_release_build`: ``make signoff`` from a clean checkout of
  80538e3 with the lock beside it, release 1.2: SIGNOFF PASS at the
  partition, the top and the ECO partition, the ECO top OPEN on its
  ``tool:`` row, every own check passed (the strict antenna checks at 200
  on all four GDS and their broken-input run among them); its layout equal
  to C10's; the nine gates of A1 before and after; stage times.
* :doc:`c12_layout_build`: the new layout of the tracker, formatter and
  port-budget repairs, with chain ends at the scan-out pins and the partition's
  antenna steps; the stages it reached in its session and the top's side of
  the partition ports at its global route.
* :doc:`c13_layout_build`: the new layout from a clean clone of 10712fc,
  resumed after the machine stopped during detailed routing; the
  partition's sign-off failure on one Metal2 notch and the net routed
  again (32ecdd2); the tracker's cast for Icarus (5bf31bc); stage times.
* :doc:`b3_bench_time`: the bench alone at every level on the idle machine
  (32 to 34 s, within the 40 s aim) and the test command with the
  four-state steps, passed in 787 s.
* :doc:`c14_clean_build`: a clean ``make signoff`` of cf0ac74 in one piece:
  the partition signed off; the partition's clock-tree stage gave a database
  other than C13's from the same inputs, and a repeat of the stage gave
  C14's; the top's first ECO round at -1.199 ns and its repair; stage times.
