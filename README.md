# Znojmo-AudioShuffle

Znojmo-AudioShuffle is the audio subsystem of an eight-port HD-SDI router on IHP
SG13G2 at 115 MHz. It takes the SMPTE 299 audio packets of eight input ancillary
streams, converts each of the 32 audio groups from its own source clock to the
house 48 kHz with a 64-tap polyphase filter, and sends any of the 128 channels to
any of the 128 slots of eight rebuilt output streams. The top level
`audio_shuffle` holds four copies of the hardened partition `audio_part` and four
two-port sample banks.

![audio_shuffle, standard cells by unit, build C10](runs/img/audio_shuffle_c10_units.png)

*The top of build C10, whose layout the release build C11 reproduced byte
for byte, each standard cell coloured by the unit
it belongs to, the partitions' own cells drawn in each of the four copies
(`make pictures`: `flow/scripts/unit_cells.tcl` and `unit_png.py`; the
power grid and the wiring are not drawn, memories and partitions are
outlined). The band along the north edge holds the top's own logic around
the four two-port banks: the formatters along most of it, the crossbar in
clusters beside the banks, the bank arbiters gathered above the middle two
banks, the configuration decoder at the west end and the house timing in
the east half. Each partition below takes its input streams at its north
edge into the parsers (the red strip), keeps the pending buffer in its
east half and the rate trackers in the north-west, and runs the MAC array
down the middle to the coefficient memory on its south edge, with the
sequencer beside it and the history memories at the west and east
edges.*

![audio_part, standard cells by unit, build C10](runs/img/audio_part_c10_units.png)

*One partition of build C10 (equal to C8's and C11's), drawn the same way. The legend's counts are
cells in the picture.*

## Status

Release 1.2 (commit 5dea178, tag `release-1.2`, recording build C11 of
commit 80538e3) is the current release: one `make signoff` from a clean checkout, in one piece,
in which both levels and the late ECO's partition sign off and every own
check passes. Releases 1.1 and 1.0 are kept below as history.

### Release 1.2 (build C11)

Run A1 found that the top's GDS of C8 breaks the kit's antenna limit of
200 at nine gates once a protection diode counts on a layer only where
the wiring up to that layer joins the net (the own check
`scripts/checks/antenna_strict.sh`): eight input gates of the bank
memories, whose LEF gate areas the router reads about 10% under the
deck's, and one crossbar gate. Three fixes, all at the top, are in the
flow of release 1.2 (runs A2 and A3, 65b0444):

* a diode beside each bank memory input with a driver other than a tie
  cell (`flow/scripts/edge_diodes.tcl`, 200 diodes);
* after detailed routing, the router's antenna repair with a 10% margin,
  and then a diode beside every gate whose cumulative ratio stands within
  10% of the limit (`flow/scripts/car_diodes.tcl`; the router applies its
  margin to the partial ratios only, which left three gates at 200.4 to
  200.6 after the first fix), again in the final stage;
* a Metal5 global-route adjustment of 0.10 at the top, which clears the
  two overflows that C6 and C8 left to the detailed router.

Build C10 of 65b0444 signed off both levels with this flow, but its own
strict antenna checks failed on a defect of the check script (it gave
KLayout a relative report path; mended at 3922e6b). Build C11 is
`make -j2 NUM_CORES=6 signoff` in a fresh clone of 80538e3 with the lock
beside it, from 20:15:55 to 00:41:49 (4 h 25 min 54 s), in one piece
(`runs/c11_release_build.rst`). Its layout equals C10's byte for byte
(its GDS files differ only in their date stamps), and its partition
equals C8's. The partition, RTL, constraints and late ECO are release
1.1's.

* `audio_part`: **SIGNOFF PASS**, 30 checks, `lock` judged, DRC and LVS
  included; every figure equals C8's.
* `audio_shuffle`: **SIGNOFF PASS**, 31 checks, `lock` judged, DRC with
  every deck and LVS included. Setup +0.023 ns (the path of C8, 53 ps
  tighter), hold +0.110 ns, register skew 0.401 ns and port skew 0.179 ns
  slow, IR drop 0.079%, power 156.3 mW. Global route ended with no
  overflow.
* The late ECO's partition: **SIGNOFF PASS**, 31 checks; its database
  equals C8's ECO partition byte for byte (3 cells added, 6 nets routed
  again).
* The late ECO's top: **SIGNOFF OPEN** on its `tool:` row alone (below);
  the other 31 checks passed.
* Every own check passed in the run: scan shift, four-state reset, the
  utilization and clock figures, flat timing with the frozen and with the
  ECO partition (+0.023 / +0.027 ns), the ECO top unchanged, and the four
  strict antenna checks at 200 (top, ECO top, partition, ECO partition:
  no gate over 200), and each check's broken-input run failed as it must
  (the strict check's at 462.8).
* The nine gates of A1 read under 100 in the strict deck now (C8: 200.6
  to 251.2; read on C10's top GDS with the limit lowered to 100, and
  C11's equals it). The highest gate of the top's GDS reads 199.9 and lies
  inside the partition.

Because of the ECO top's `tool:` row, `make signoff` exits non-zero even
though everything else passed.

What is open (each in `signoff/pending` with its figure, cause and the
attempts made):

* The late ECO's top (`signoff/audio_shuffle_eco.toml`) is **SIGNOFF
  OPEN** on the outline item of `frozen` alone, a `tool:` row: the sign-off
  refuses the ECO top's database as start, since it is a byte copy of the
  frozen top's, and it reads a DEF start's core from its rows. It was
  tried again in C10 and in C11 with signoff 1.6d, with the same result;
  the other 31 checks of the ECO top passed, `lock` among them.
  `make eco-top-same` stands in for that item and passed. Because of this
  row `make signoff` exits non-zero even when everything else passes.
* A weakness, not a failure: the partition's highest gate reads 199.9 in
  the strict deck against 200. The partition's flow has no cumulative
  antenna step; its layout is frozen, so it was not built again, but a
  partition built again should run `car_diodes.tcl` as the top does.
* Aims of the design plan that are not met: partition register skew
  0.422 ns against 0.30 ns (project script; sign-off 0.439 ns), the
  partition's size (39,757 logic cells against 17,000 planned), and its
  utilization: 53.2% on the database that enters placement against the
  specification's 53% at the start, 59.8% routed.

The RTL is the frozen one of 70232d2 with five changes. Each change took
its reason from a sign-off report, and the bench, coverage and mutants
were run again after it:

* edcc63a: the parser's state register keeps its encoding (`rtl` check,
  run R3).
* f58af39: the partition scan chains start on scan heads at the west
  pins, and each formatter registers its own `clear_done` (top setup
  misses of C2, runs T5 and C3).
* 970122d and a90ea9e: the crossbar registers its slot-table requests, one
  decoded copy for each output (setup misses of C3 and T8).
* 1a8ebf3: each bank arbiter picks a one-hot winner and sends the address
  through an AND-OR (setup miss of T9 at `u_bank3`'s read address).

The partition outline is 1,199.52 x 1,958.04 um (2.349 mm2), and the die is
4,929.12 x 2,373.84 um (11.70 mm2, 2.08:1).

A late change is carried as an ECO on the frozen partition: a packet that
fails its checksum or BCH check writes no history, so the channel's filter
repeats from the samples it has. The RTL, specification, model, bench and
a directed case `failed_hold` are patches in `eco/` that `make eco-src`
applies to a copy of the sources. On the partition `make eco-late-part`
adds three cells without moving any cell of the start and routes only its
own 6 nets again (runs E2, C8, C10 and C11).

The figures below were read on C10; those of the partition alone on C8,
whose databases C10 reproduced byte for byte. The release build C11 gave
them again: its layout equals C10's byte for byte, every numeric value
of its four sign-off reports equals C10's but the run times and the
bench's wall time, and every own check's line equals C10's but those of
the strict antenna checks, which failed in C10 on the script's defect and
passed in C11.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner with OCV | 8.695 ns (115 MHz) | `audio_part` sign-off: WNS +0.065 ns; top sign-off: WNS +0.023 ns (`u_house/line_index[0]` to `u_house/pending[4]`); flat +0.023 ns | C10 |
| hold at the fast corner | no violation | `audio_part` sign-off +0.027 ns; top sign-off +0.110 ns; flat +0.027 ns | C10 |
| SRAM clock advance | about 0.9 ns, slow corner | partition 1.011 ns slow as the mean of the three (project script) | C10 |
| port budgets | partition 2.0 ns, scan inputs 7.2 ns, scan outputs 6.7 ns; top per the specification's limits | in the SDC at the tree's mean arrival; port skew 0.099 ns partition, 0.179 ns top (sign-off) | C10 |
| throughput, worst house period | at most 2,395 cycles | `FIGURE mac_cycles 1383` | B2, C10 |
| partition size | about 17,000 cells planned | 39,757 logic cells, 9,194 registers (`LANES` = 2) | C8, C10 |
| top's own logic | about 13,000 cells planned | 26,292 logic cells | C10 |
| partition utilization | 53% starting | 53.2% entering placement, 59.8% routed (project script); 64.1% by the sign-off's measure | C10 |
| partition outline | derived at RTL freeze | 1,199.52 x 1,958.04 um | C10 |
| die outline and aspect | about 2:1, long side north | 4,929.12 x 2,373.84 um, 2.08:1 | C10 |
| channels between partitions | at most 40 um | 30.24 um | C10 |
| layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 power only | routed so; the sign-off routing check passed at both levels | C10 |
| antenna | the kit's rules | sign-off `antenna` passes at both levels; strict check (diodes counted layer by layer) at most 199.9 against 200 on the top's GDS, partitions included | C10, A3 |
| static IR drop | 1% partition, 2% top | `audio_part` 0.047% (0.57 mV); top 0.079% (0.95 mV) with bumps on TopMetal2 as sources | C10 |
| power | reported | `audio_part` 30.1 mW at the typical corner on the workload run, 11.1 mW of it in the clock; top 156.3 mW (22.1 mW of it in the top's own clock) with the partitions counted | C10 |
| clock skew | reported | partition registers 0.439 ns slow, top registers 0.401 ns slow (sign-off) | C10 |
| bench runtime | 40 s for all runs | the bench's nine runs under the sign-off tool: 25.8 s at the partition, 24.2 s at the top, 30.9 s at the ECO partition and 37.7 s at the ECO top, each beside other stages of the build (C11); 28.6 s and 23.3 s (C8) | C8, C11 |
| coverage | 90% of lines and branches | partition 98.3% of lines and 97.3% of branches, top 98.3% and 96.6% (sign-off) | C8 |

Run names refer to `runs/index.rst`, which names the commit of each run.

### Release 1.1 (build C8)

Release 1.1 is commit 387d89f (tag `release-1.1`), which records build C8:
`make -j2 NUM_CORES=6 signoff` in a fresh clone of 4741200, in one piece
in 4 h 25 min (`runs/c8_release_build.rst`). `audio_part` (29 checks;
`lock` not applicable, since the clone had no lock beside it),
`audio_shuffle` (30 checks; setup +0.076 ns, hold +0.110 ns, register skew
0.403 ns, IR drop 0.078%, 156.4 mW) and the ECO partition signed off
**SIGNOFF PASS**; the ECO top was OPEN on its `tool:` row alone; every own
check in C8's list passed. The strict antenna check, added after C8 (run
A1), fails on C8's top GDS at the kit's limit of 200: 18 gate shapes on
nine gates, worst 251.2. C8's layout of the top is what release 1.2 replaces.

### Release 1.0 (build C2)

Release 1.0 is commit a91d9b6 (tag `release-1.0`), which records build C2:
`make -j2 NUM_CORES=6 signoff` from a clean checkout, started at c469d93
and restarted at 2245f6e, so it did not run in one piece
(`runs/c2_clean_build.rst`). `audio_part` and the ECO partition signed off
**SIGNOFF PASS**. The top was **SIGNOFF OPEN** on `slack`: it missed setup
by 0.340 ns on the scan input `test_scan_in[18]` and by 0.075 and 0.001 ns
on two formatter registers fed by `clear_done`. The ECO top was OPEN on the
same `slack` and on the `tool:` row of `frozen`. Flat timing failed at
-0.626 ns on the same scan-input path. The changes below closed these
misses.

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
follows them; the run took 4 h 19 min in one piece. C6's record is
`runs/c6_clean_build.rst`. Build C8, at 4741200, is the next build from a
clean checkout. It passed both levels and is release 1.1 (above).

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
can close both levels. C3's record is `runs/c3_clean_build.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common`, `part`, `top`), one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tests/cases/` | the bench's stimulus and expected streams, written by `model/make_cases.py`, and `antenna_long_metal2.py`, which writes the strict antenna check's broken input |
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
    make pictures PICTURE_BUILD="build C10"   # both levels' standard cells by unit, in build/pictures
    make -f tb/bench.mk sim                   # every bench run with Verilator
    python3 model/make_cases.py               # regenerate tests/cases
    signoff run signoff/audio_part.toml --only lock,design,bench

`make ci` passed all eight steps in a fresh clone at commit 1587ab3 with an empty HOME, in 917 s on four threads with the machine otherwise idle. It passed again at commit 1656c94 (with the scan heads, local `clear_done` and the crossbar's registered table requests), in a fresh clone with an empty HOME, 8 of 8 steps in 1,358 s at lowered priority beside other runs. It passed at commit 691c555 (with the one-hot bank arbiter and the per-output table requests), in a fresh clone with an empty HOME, 8 of 8 steps in 889 s at lowered priority beside a clean build. It passed at commit b368a25 (with the antenna fixes and the new own checks), in a fresh clone with an empty HOME, 8 of 8 steps in 928 s with the machine otherwise idle. It passed at commit 5dea178 (release 1.2), in a fresh clone with an empty HOME, 8 of 8 steps in 1,024 s with the machine otherwise idle.

`make -j2 NUM_CORES=6 signoff` builds both levels and the ECO from a clean
checkout and runs the sign-off command on the four configurations in series
(partition, top, ECO partition, ECO top), the partition's beside the top's
flow, so that no two DRC runs share the machine; then the own checks and
each of them on a broken input. Each run's verdict and wall time go to
`build/signoff/NAME.status`, and the make fails unless all four say SIGNOFF
PASS and the own checks pass. Stage times of the release build C11 (six
threads a stage, `runs/c11_release_build.rst`): the partition has its
clock tree at 11 min, and from then on the two levels run side by side.
The partition's sign-off starts at 1 h 19 min and takes 40 min, beside
the top's ECO stages. The top's detailed route takes 57 min (three
antenna rounds and two rounds of diodes by cumulative ratio). The top's
sign-off starts at 1 h 59 min and takes 1 h 17 min, beside the late ECO's
stages and the own checks; then come the ECO partition's and the ECO
top's sign-off (48 and 21 min). The own checks take 2 h 20 min, 88 min of
it the four strict antenna checks, beside the sign-off runs; the ECO top's
sign-off ends last: the run took 4 h 25 min 54 s in one piece.
`build/` holds every result.

### Resuming a stopped `make signoff`

Run the same command again in the same folder, with the same thread
counts: `make -j2 NUM_CORES=6 signoff`. Then:

* Each flow stage keeps a hash of the content of its input files and of
  the tool versions in its `.inputs` file. A stage whose hash is unchanged
  and whose result exists is kept. The stage that was running when the run
  stopped starts again from its beginning, since make deletes the target of
  a recipe that fails or is interrupted. If the machine itself stopped,
  make may not have deleted it: delete the result of the stage that has a
  `started` line and no `done` line in the log before running again.
* The timing views (`impl-views`, `views-part`, `views-top`) depend on
  their scripts by date, so in a checkout laid anew they are written again,
  in under a minute each. Their content comes out the same, so no stage
  after them is redone (run A2: the implementation views were written
  again, and the top's synthesis, floorplan and placement were kept).
* The four sign-off runs and the own checks always run again, on the files
  in `build/`. So the partition's sign-off (about 42 min) is repeated even
  if it passed before the stop.

What a resumed run still proves: every verdict it prints was reached on
the files in `build/` at its end, and every stage's result was built from
inputs whose content hashes and tool versions its `.inputs` file records.
What it does not prove is that the whole build runs in one piece within
the six-hour aim, or that the stages finished before the stop would come
out the same again. At a fixed thread count the stages have repeated byte
for byte (the partition's databases of C3, C6, C8 and C10), but a resumed
run does not show it. The record of a resumed build says where it stopped
and gives the wall time of each piece. At two to two and a half times
C8's stage times the whole build would take about ten hours, so on a
slower machine it has to be resumed.
