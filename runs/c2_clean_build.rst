C2: make signoff from a clean checkout at c469d93 (in progress)
===============================================================

``make -j2 NUM_CORES=6 signoff`` in a fresh clone under /var/cache with an
empty build/ folder, started at 05:06 at commit c469d93: the RTL of
edcc63a (run R3), the partition's scan-input budget of 7.2 ns, and ECO
rounds that trim hold delay cells on failing setup paths. It is meant for
release 1.0. This record holds what it had done when the session that
started it ended its records; the run goes on, and make picks it up from
its content stamps.

Stage times (wall, six threads a stage, two stages at once)
----------------------------------------------------------

============================= ============= ==============================
stage                          partition     top
============================= ============= ==============================
synthesis                      51 s          36 s
floorplan and power grid       7 s           6 s
global placement               207 s         136 s
clock tree                     750 s         252 s (and 2 s of edge diodes)
implementation views           45 s          -
global route and repair        341 s         679 s
detailed route                 2,164 s       1,747 s
============================= ============= ==============================

Figures so far
--------------

* Partition at global route: no overflow; setup +0.013 ns and hold
  +0.009 ns on the router's parasitics. On the clock-tree database (placement
  parasitics) ``test_scan_in[0]`` and ``test_scan_in[1]`` again carried an
  sg13g2_dlygate4sd3_1 each from the hold repair, at -0.085 and -0.249 ns of
  setup against the 7.2 ns budget; ``test_scan_in[2]`` and ``[3]`` met it
  (+0.144, +0.154 ns).
* Partition routed with no violation; the ECO stage's round 0 on the
  extracted database: setup +0.046 ns, hold +0.044 ns, no failing endpoint,
  17 slew, capacitance or fanout misses, which the rounds repair. Round 1:
  setup +0.045 ns, hold +0.044 ns, 3 misses left, no failing endpoint; no
  hold delay cell stood on a failing setup path, so the trim changed
  nothing.
* Top at global route: 129 overflows, 106 of them on Metal5 (C1: 87,
  T4: 74); setup +0.042 ns and hold -0.079 ns before its ECO. Routed with no
  violation in 29 minutes.

The partition's ECO stage and final database
--------------------------------------------

The session that started the run ended during round 2; make was started
again at 06:40 in the same folder with the same command. The ECO stage is
one recipe, so its rounds began again from the routed database (rounds 0
and 1 gave the same figures as before, to the picosecond). Each round is
an extraction at the sign-off's corners and parasitics, then a repair::

    round 0   setup +0.046 ns   hold +0.044 ns   17 electrical misses   0 failing endpoints
    round 1   setup +0.045 ns   hold +0.044 ns    3                      0
    round 2   setup +0.045 ns   hold +0.044 ns    2                      0
    round 3   setup +0.045 ns   hold +0.044 ns    2                      0   gained nothing: round 2 kept

Then the fanout copies of drivers that antenna diodes took over the limit
(295 s), the drive repair on the extracted wires (37 s) and an extraction
after it: setup +0.046 ns, hold +0.044 ns at the fast corner (+0.143 ns at
the slow), no electrical miss and no failing endpoint, so no extra round
ran. Final database 75 s, GDS 8 s, timing views 21 to 28 s a corner, one
session a corner.

============================= ============= ==============================
stage                          partition     top
============================= ============= ==============================
ECO rounds 0 to 3             47 min        -
fanout, drive, extraction     8 min         -
final database, GDS, views    2.5 min       -
============================= ============= ==============================

The partition's sign-off (``signoff/audio_part.toml``, every check) started
at 07:26:38, beside the top's ECO stage. The top's ECO found the
partition's abstract unchanged since the top was routed. Its round 0 on the
extracted top: setup -1.780 ns (273 endpoints, the worst from
``u_config/cfg_addr`` into the crossbar's request registers), hold
-0.152 ns (39 endpoints), 24 electrical misses; T4's round 0 had read
-1.865 ns and -0.189 ns.

Still to come in this run: the partition's ECO rounds, final database,
views and GDS; the top's ECO against them; the four sign-off runs in series
and the own checks. The scan-input setup at the top, which missed by
0.451 ns in T4, is judged on the top's final database here.
