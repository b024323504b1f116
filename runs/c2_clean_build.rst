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

Still to come in this run: the partition's ECO rounds, final database,
views and GDS; the top's ECO against them; the four sign-off runs in series
and the own checks. The scan-input setup at the top, which missed by
0.451 ns in T4, is judged on the top's final database here.
