# Znojmo-AudioShuffle

Znojmo-AudioShuffle is the audio subsystem of an eight-port HD-SDI router on IHP
SG13G2 at 115 MHz. It takes the SMPTE 299 audio packets of eight input ancillary
streams, converts each of the 32 audio groups from its own source clock to the
house 48 kHz with a 64-tap polyphase filter, and sends any of the 128 channels to
any of the 128 slots of eight rebuilt output streams. The top level
`audio_shuffle` holds four copies of the hardened partition `audio_part` and four
two-port sample banks.

![audio_shuffle, the GDS of run C2](runs/img/audio_shuffle_c2_gds.png)

*The top's GDS of the release run C2 with every cell drawn
(`flow/scripts/gds_png.py`): the four partitions side by side, each with its
history memories at its west and east edges and its coefficient memory along
its south edge, the four sample banks in the band along the north edge, the
power grid over all.*

![audio_part after clock tree synthesis](runs/img/audio_part_cts_small.png)

*`audio_part` after clock tree synthesis (run P2): `u_hist0` and `u_hist1`
stand at the west and east edges with their pins facing the MAC band, `u_coef`
lies along the south edge with its pins facing north, and the corner pockets
beside it take no cells.*

## Status

Release 1.0 is commit a91d9b6, which records the verdicts of run C2 (git
tag `release-1.0` on the commit that names it). C2 is the build from a
clean checkout: `make -j2 NUM_CORES=6 signoff` in a fresh clone, started
at commit c469d93 and restarted at commit 2245f6e, whose flow differs only
in the top's extra ECO round; the commits between also change the sign-off
schedule and configurations, the pending list and the records. The run's
restarts, its one hand-run stage and the sign-off runs repeated by hand
after figures were recorded are in its record, `runs/c2_clean_build.rst`;
C2 did not run in one piece. The RTL is the frozen one of 70232d2 with one
change whose reason came from the sign-off's `rtl` report: the parser's
state register carries `(* fsm_encoding = "none" *)` (commit edcc63a, run
R3). The partition outline is 1,199.52 x 1,958.04 um (2.349 mm2), the die
4,929.12 x 2,373.84 um (11.70 mm2, 2.08:1).

What is signed off:

* `audio_part`: **SIGNOFF PASS**, every check, DRC and LVS included (29
  checks; `lock` not applicable in the clone, which has no copy of the lock
  to compare; the limits files are the locked ones). Setup +0.046 ns and hold
  +0.044 ns in both modes at every corner, the `rtl` check on the routed
  netlist, gate-level runs, mutants, IR drop 0.048%, power 30.1 mW.
* The late ECO's partition (`signoff/audio_part_eco.toml`): **SIGNOFF
  PASS**, every check (30), with `frozen` on C2's final database (no start
  cell moved), `equiv` against the resynthesized patched RTL, the patched
  bench with its directed case, gate-level runs, mutants, DRC and LVS; 3
  cells added and 6 nets routed again against goals of at most 3 and 10.

What is open (each in `signoff/pending` with its figure, cause and the
attempts made):

* `audio_shuffle`: **SIGNOFF OPEN**, 29 checks pass and only `slack` is
  open. DRC passes with every deck, the extra rules included (5,494 s; the
  partition a black box, since its own run passed DRC and LVS on the same
  GDS), and so do LVS, `levels`, `record`, IR drop (0.093%), clocks (port
  skew 0.372 ns, clock slew 49 ps) and power (154.2 mW). Setup misses at
  the slow corner in mode `func` on 3 of 10,803 endpoints: by 0.340 ns on
  the scan input `test_scan_in[18]` into the easternmost partition, whose
  repeater line crosses the crowded strip north of the banks, and by 0.075
  and 0.001 ns on two formatter registers fed by the reset's `clear_done`
  broadcast, which crosses the die through 3.5 ns of repeaters. Hold
  passes (+0.105 ns).
* The late ECO's top (`signoff/audio_shuffle_eco.toml`): **SIGNOFF OPEN**,
  29 checks pass (DRC with the kit's main rules, LVS, `levels` on the
  passing ECO partition, goals of no cell added and no net rerouted at the
  top); `slack` is open as at the top, and `frozen` on its outline item,
  a `tool:` row: the sign-off refuses the ECO top's database as start since
  it is a byte copy of the frozen top's, and reads a DEF start's core from
  its rows. `make eco-top-same` stands in for that item.
* The own checks: flat timing fails (below); scan shift, four-state reset
  runs, utilization and clocks, and the ECO top check pass, and every check
  fails on its broken input as it should.
* Flat timing of both levels with extracted parasitics (project check): hold
  passes in both modes at both corners (+0.023 ns), setup fails by 0.626 ns
  on the same scan-input path, with the frozen and with the ECO partition
  alike.
* Aims of the design plan that are not met: partition register skew
  0.426 ns against 0.30 ns (project script), top register skew 0.562 ns
  against 0.5 ns (sign-off), and the partition's size (39,757 logic cells
  against 17,000 planned).

A late change is carried as an ECO on the frozen partition: a packet that
fails its checksum or BCH check writes no history, so the channel's filter
repeats from the samples it has. The RTL, specification, model, bench and a
directed case `failed_hold` are patches in `eco/` that `make eco-src`
applies to a copy of the sources. On C2's partition `make eco-late-part`
adds three cells without moving any cell of the start and routes six nets
again; setup stays at +0.046 ns and hold at +0.044 ns (runs E1 and C2).

### After release 1.0

The RTL changed twice more, each time with its reason from a sign-off
report, and the bench, coverage and mutants passed again (same four
survivors):

* f58af39: each partition scan chain starts on a scan head at the west pins,
  and each formatter registers its own copy of `clear_done`. These close
  C2's three top misses (runs T5 and C3).
* 970122d: the crossbar registers the slot table's requests, so a table read
  answers one cycle later. C3 missed setup on that path by 0.072 ns (run
  C3), and T7 by 0.081 ns. Run T8 builds it on C3's partition and misses
  by 0.015 ns on one endpoint, the local request register's fanout, with
  its register skew at 1.179 ns.
* a90ea9e: each crossbar output registers its own decoded table request.
  Run T9 no longer shows the table paths among its worst.
* 1a8ebf3: each bank arbiter picks a one-hot winner from a mask of the
  outputs after its last winner and sends the address through an AND-OR.
  T9 missed setup by 0.066 ns at `u_bank3`'s read address, after 5.4 ns in
  the old arbiter's index arithmetic and 2.2 mm of repeaters. A bounded
  equivalence run of the old and new arbiter found no difference.

The flow changed in the partition's leaf balance and memory taps (e634d43,
run P7) and in the top's tree (c0f590c, runs T6 and T7). The tree builder
moved a trunk tap 513 um in T8, which made its register skew 1.179 ns. The
taps and gates are now held while it runs (a90ea9e), and T9 reads 0.449 ns
register skew and 0.273 ns port skew, with the clocks check passed. The
ECO loop keeps its best round when a round stops on a resizer error
(102ac1d). The late ECO places its cells where their pins have free Metal2
tracks (596b49a), and its replay on C3's partition routes only its own six
nets again (run E2). Holding the bank arbiters beside their banks
(e7de275, run T10) left 928 global-route overflows and was reverted.

Build C6 is `make -j2 NUM_CORES=6 signoff` from a clean checkout of
61e71e8, which carries all of the above. Its partition equals C3's stage
by stage and signs off **SIGNOFF PASS** again. Its top passes 28 checks,
DRC (4,294 s) and LVS among them, with setup +0.076 ns, hold +0.110 ns,
register skew 0.403 ns and port skew 0.154 ns. It fails only `slack`,
because the checkout still held the pending row of the old miss and
nothing failed under it, and `record`, because the checkout still held
T4's figures. Both are answered at 37c85dc: the row is gone and the top's
figures were recorded from C6's own databases. The own checks fail on
flat timing alone, at -0.212 ns on a top path that the sign-off times at
+0.076 ns. The check had read the kit's later standard-cell Liberty where
the flow and the sign-off read the platform's; with the platform's it
passes on C6's databases (16e8b4c). The ECO levels of C6 pass every check
but those that read the same stale rows and figures, and `levels`, which
follows them; the run took 4 h 19 min in one piece. No build from a clean checkout has yet
passed both levels at one commit. The next one, at a commit after
37c85dc, is the release candidate. C6's record is
`runs/c6_clean_build.rst`.

Build C3 is `make -j2 NUM_CORES=6 signoff` from a clean checkout of
e634d43. It ran in one piece in 4 h 56 min. Its partition signs off
**SIGNOFF PASS** (29 checks, `record` against C2's figures included; setup
+0.065 ns, hold +0.027 ns). Its top passes 28 checks, DRC with every deck
and LVS among them, with `slack` open at -0.072 ns on the crossbar's table
read and `record` failed, because the top's setup slack moved by more than
2% of the period from the recorded figure. The ECO partition passes every
check but its own goal of at most 10 nets routed again (13), so the ECO
top fails `levels` as well as `record`. The own checks fail on flat timing
alone (-0.223 ns). C3 carries neither the top tree of c0f590c nor the
crossbar change, so the next build from a clean checkout is the one that
can close both levels. Its record then replaces C2's figures in the table
below. C3's record is `runs/c3_clean_build.rst`.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner with OCV | 8.695 ns (115 MHz) | `audio_part` sign-off: WNS +0.046 ns; top sign-off: WNS -0.340 ns, 3 endpoints (a scan input, and two formatter registers from the reset's clear_done); flat -0.626 ns on the scan input path | C2 |
| hold at the fast corner | no violation | `audio_part` sign-off +0.044 ns; top sign-off +0.105 ns; flat +0.023 ns | C2 |
| SRAM clock advance | about 0.9 ns, slow corner | partition 0.957 ns slow as the mean of the three; banks 1.041 ns slow (routed, project script) | C2 |
| port budgets | partition 2.0 ns, scan inputs 7.2 ns, scan outputs 6.7 ns; top per the specification's limits | in the SDC at the tree's mean arrival; port skew 0.161 ns partition, 0.372 ns top (sign-off) | C2 |
| throughput, worst house period | at most 2,395 cycles | `FIGURE mac_cycles 1383` | B2, C2 |
| partition size | about 17,000 cells planned | 39,757 logic cells, 9,194 registers (`LANES` = 2) | C2 |
| top's own logic | about 13,000 cells planned | 23,701 cells | S1 |
| partition utilization | 53% starting | 59.8% routed (project script); 64.1% by the sign-off's measure | C2 |
| partition outline | derived at RTL freeze | 1,199.52 x 1,958.04 um | C2 |
| die outline and aspect | about 2:1, long side north | 4,929.12 x 2,373.84 um, 2.08:1 | C2 |
| channels between partitions | at most 40 um | 30.24 um | C2 |
| layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 power only | routed so; the sign-off routing check passed at both levels | C2 |
| static IR drop | 1% partition, 2% top | `audio_part` 0.048% (0.57 mV); top 0.093% (1.11 mV) with bumps on TopMetal2 as sources | C2 |
| power | reported | `audio_part` 30.1 mW at the typical corner on the workload run, 11.0 mW of it in the clock; top 154.2 mW (20.6 mW of it in the top's own clock) with the partitions counted | C2 |
| clock skew | reported | partition registers 0.421 ns slow, top registers 0.562 ns slow (sign-off) | C2 |
| bench runtime | 40 s for all runs | 25.6 s for the partition's bench under the sign-off tool | C2 |
| coverage | 90% of lines and branches | 98.3% of lines, 97.3% of branches (sign-off) | C2 |

Run names refer to `runs/index.rst`, which names the commit of each run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common`, `part`, `top`), one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tests/cases/` | the bench's stimulus and expected streams, written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis configuration and the Tcl stages from floorplan to GDS and views |
| `scripts/` | the project's own checks (`scripts/checks`) and the generator of the top's power sources |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off tool reads |
| `doc/` | the plan, the interface specification, the integration notes, the review table and the test plan |
| `eco/` | the late change: patches to a copy of the sources, the ECO script on the frozen database, and its targets |
| `runs/` | the run table, the records of decisive runs, and `signoff.csv`, the sign-off figures written by `signoff run --record` |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its IHP SG13G2 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit under `$PDK_ROOT`. Only a SIGNOFF PASS of the `signoff` command counts as
signed off.

## Building and testing

    make ci                                   # the test command: model tests, cases, bench, coverage and mutants, flow to placement, early sign-off
    make place-part                           # audio_part through placement
    make gds-part views-part                  # audio_part to GDS and its views
    make handoff                              # both levels, frozen and ECO, to GDS, LEF, Liberty by corner, netlist, SPEF and SDC
    make eco-bench eco-late-part              # the late change: patched bench, and the ECO on the frozen partition
    make signoff                              # everything, the sign-off command on both levels and the ECO, and the own checks
    make checks checks-bad                    # the own checks, and each on a broken input
    make -f tb/bench.mk sim                   # every bench run with Verilator
    python3 model/make_cases.py               # regenerate tests/cases
    signoff run signoff/audio_part.toml --only lock,design,bench

`make ci` passed all eight steps in a fresh clone at commit 1587ab3 with an empty HOME, in 917 s on four threads with the machine otherwise idle. It passed again at commit 1656c94 (with the scan heads, local `clear_done` and the crossbar's registered table requests), in a fresh clone with an empty HOME, 8 of 8 steps in 1,358 s at lowered priority beside other runs. It passed at commit 691c555 (with the one-hot bank arbiter and the per-output table requests), in a fresh clone with an empty HOME, 8 of 8 steps in 889 s at lowered priority beside a clean build.

`make -j2 NUM_CORES=6 signoff` builds both levels and the ECO from a clean
checkout and runs the sign-off command on the four configurations in series
(partition, top, ECO partition, ECO top), the partition's beside the top's
flow, so that no two DRC runs share the machine; then the own checks and
each of them on a broken input. Each run's verdict and wall time go to
`build/signoff/NAME.status`, and the make fails unless all four say SIGNOFF
PASS and the own checks pass. Stage times of the release run C2 (six
threads a stage, `runs/c2_clean_build.rst`): each level takes about an hour
from synthesis to detailed routing, the two side by side; the partition's
ECO stage 55 min; the top's ECO stage 54 min after the partition's views,
beside the partition's sign-off (50 min); the top's sign-off 1 h 32 min
(its first extra DRC deck runs on one thread for 1 h 23 min), beside the
own checks (57 min); then the ECO partition's and the ECO top's sign-off
(51 and 22 minutes; the late ECO's own stages take 10 minutes beside the top's sign-off). Added on the critical path this is about 5 h 40 min, near the six
hours aimed at; C2 itself was stopped twice (a session end and the top's
extra ECO round, see its record) and did not run in one piece.
Since every stage records a hash of its inputs and is redone only when
their content changes, a stopped run picks up where it stopped. `build/`
holds every result.
