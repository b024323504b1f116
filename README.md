# Znojmo-AudioShuffle

Znojmo-AudioShuffle is the audio subsystem of an eight-port HD-SDI router on IHP
SG13G2 at 115 MHz. It takes the SMPTE 299 audio packets of eight input ancillary
streams, converts each of the 32 audio groups from its own source clock to the
house 48 kHz with a 64-tap polyphase filter, and sends any of the 128 channels to
any of the 128 slots of eight rebuilt output streams. The top level
`audio_shuffle` holds four copies of the hardened partition `audio_part` and four
two-port sample banks.

![audio_shuffle, standard cells by unit, build C13](runs/img/audio_shuffle_c13_units.png)

*The top of build C13, the layout of main (its sign-off below), each
standard cell coloured by the unit it belongs to, the partitions' own
cells drawn in each of the four copies (`make pictures`:
`flow/scripts/unit_cells.tcl` and `unit_png.py`; the power grid and the
wiring are not drawn, memories and partitions are outlined). The band
along the north edge holds the top's own logic around the four two-port
banks: the formatters along most of it, the crossbar in clusters beside
the banks, the bank arbiters above the second bank, the configuration
decoder at the west end and the house timing in the east half. Each
partition below takes its input streams at its north edge into the
parsers (the red strip), keeps the pending buffer in its east half and
the rate trackers in the north-west, and runs the MAC array down the
middle to the coefficient memory on its south edge, with the sequencer
beside it and the history memories at the west and east edges.*

![audio_part, standard cells by unit, build C13](runs/img/audio_part_c13_units.png)

*One partition of build C13, drawn the same way. The legend's counts are
cells in the picture. Release 1.2's pictures (build C10) are
`runs/img/audio_shuffle_c10_units.png` and `audio_part_c10_units.png`.*

## Status

Build C13 of main passes sign-off at every level: `audio_part`,
`audio_shuffle` and the late ECO's partition are **SIGNOFF PASS**, and the
late ECO's top is **SIGNOFF OPEN** on its `tool:` row alone, as in release
1.2 (below, What is open). It lays out the three repairs made since
release 1.2 from a clean clone of 10712fc, with two later commits taken in
(below). It is not one `make signoff` in one piece: the machine stopped
once during detailed routing, the run was resumed, and its last stages,
sign-off runs and own checks were started by hand with the Makefile's
commands (`runs/c13_layout_build.rst`). Main's RTL, constraints and flow
are those of C13.

Build C14 is a clean `make signoff` of main in one piece
(`runs/c14_clean_build.rst`). Its partition is **SIGNOFF PASS** (setup
+0.075 ns, hold +0.041 ns), and its top reached GDS with +0.056 ns setup
and +0.110 ns hold on the flow's extracted timing. The own flat timing
check passed on it (+0.056 / +0.041 ns). The top's sign-off had passed
every check but DRC when the session ended the run, and the late ECO's
sign-off runs and most own checks had not ended, so C14 has no verdict
for the top. C14's layout is not C13's: from equal inputs, the partition's
clock-tree stage mirrored one cell more than in C13, and every later stage
follows from it.

### Changes since release 1.2

* The rate tracker commits a due head entry in the step that locks its
  group (adc3ec4). A group that locked on an entry already due kept it one
  more period, and the line after the barred line could then bring a sixth
  entry, which was dropped. The Design plan (Pending depth) derives the
  five entries for lock-up as well as for steady state. Case `lock_burst`
  fails on the old tracker.
* While the rest of a slipped sample is flushed, the formatter judges
  overruns against the slip target (1fc3ce5), so a target overwritten
  before the flush ends slips again. Case `slip_twice` fails on the old
  formatter.
* The partition's port budgets are the top's side of each port as built
  on C12's routed top, at the farthest of the four partitions, with 0.14
  to 0.30 ns to spare
  (c8b4d06 and 7fa6a42): 2.9 ns for the streams and the bank bus, 5.9 ns
  for the shared reset, house, configuration and scan inputs, 6.4 ns for
  `cfg_ack` and `cfg_rdata`, 7.6 ns for the scan outputs, 13.2 ns in
  `shift` (Design plan, Wires and port budgets). `make report-part-ports`
  gives the figures.
* Each partition scan chain ends on an ungated register beside its
  scan-out pin (5629a80), since the 7.6 ns budget leaves the partition
  about 0.8 ns to the pin.
* The partition's routing takes the top's antenna steps, repair at a 10%
  margin and diodes by cumulative ratio (ef45359).
* The top's locked limits now list the named port entries ahead of the
  `func` catch-all, so the west and east ports are held to 4.3 and 4.7 ns,
  and the partition's configurations order theirs the same way. The early
  sign-off of both levels in CI at 4ceb2a8 passed `lock` and `sdc` with
  them (input and output delays at three corners in both modes). CI runs
  the top's coverage, and runs its bench lane beside its flow lane.
* The documents were corrected where the design contradicted them (reset
  and clearing, markers, register write timing, the decoder's words, the
  partition grid and others).

### Build C13

`make -j2 NUM_CORES=6 signoff` in a fresh clone of 10712fc with the lock
beside it, started at 12:35:57; its last sign-off run ended at 21:32 the
same day (`runs/c13_layout_build.rst`). The machine stopped once during
both levels' detailed routing; the partition's routing stage was resumed
from the database its first detailed route had written, and the top's
started again. Two commits were taken into the clone on the way, and
main carries both, so a clean build of main should give C13's layout
(not run):

* 5bf31bc casts the tracker's next state, so that Icarus builds the
  four-state bench (the synthesized netlist is the same byte for byte);
* 32ecdd2 routes again, in the final stage, the nets that
  `flow/audio_part/reroute_nets.txt` lists: the one net behind the
  partition's only sign-off failure, a Metal2 notch of 0.205 um (M2.b)
  that the router's check passed.

Results:

* `audio_part`: **SIGNOFF PASS**, 30 checks, `lock` judged, DRC and LVS
  included, on the final database with the net routed again: setup
  +0.113 ns (a scan output at its 7.6 ns budget), hold +0.033 ns, register
  skew 0.437 ns and port skew 0.087 ns at the slow corner, IR drop 0.039%,
  30.1 mW. Its first run, before 32ecdd2, had failed DRC on the notch alone.
* `audio_shuffle`: **SIGNOFF PASS**, 31 checks, `lock` judged, DRC with
  every deck and LVS included: setup +0.028 ns (`test_scan_in[3]` to the scan input of
  `u_house/g_record[15].entry_frame[0]`), hold +0.110 ns, register skew 0.500 ns and port skew 0.185 ns at
  the slow corner, IR drop 0.083%, 156.7 mW.
* The late ECO's partition: **SIGNOFF PASS**, 31 checks (3 cells added,
  6 nets routed again, +0.113 / +0.033 ns).
* The late ECO's top: **SIGNOFF OPEN** on its `tool:` row alone; `make
  eco-top-same`, which stands in for it, passed.
* Flat timing passes with the frozen and with the ECO partition: setup
  +0.030 ns, hold +0.033 ns with the SPEF of both levels. On the final top
  every partition port is within its budget by the project's report
  (`make report-part-ports`, counted from the mean register clock
  arrival), `bank_addr` with the least to spare (2.717 ns against 2.9 ns);
  counted from the flat check's reference register, 0.24 ns later,
  `bank_addr` reads 2.965 ns, 0.065 ns over.
* Every own check passed: scan shift through every chain of both levels,
  the four-state runs, the utilization and clock figures, flat timing, the
  ECO top unchanged, and the strict antenna checks of all four GDS (top,
  ECO top, partition, ECO partition: no gate over 200); each broken-input
  run failed as it must.

| target | specification | measured (build C13) |
|---|---|---|
| main clock, slow corner with OCV | 8.695 ns (115 MHz) | `audio_part` sign-off: WNS +0.113 ns; top sign-off: WNS +0.028 ns; flat +0.030 ns |
| hold at the fast corner | no violation | `audio_part` sign-off +0.033 ns; top sign-off +0.110 ns; flat +0.033 ns |
| SRAM clock advance | about 0.9 ns, slow corner | partition 1.046 ns slow as the mean of the three (project script) |
| port budgets | partition: streams and bank bus 2.9 ns, shared inputs 5.9 ns, `cfg_ack` and `cfg_rdata` 6.4 ns, scan outputs 7.6 ns, 13.2 ns in `shift`; top per the specification's limits | top side on the final top at most 2.717, 5.445, 5.815 and 7.219 ns (`make report-part-ports`); port skew 0.087 ns partition, 0.185 ns top (sign-off) |
| throughput, worst house period | at most 2,395 cycles | `FIGURE mac_cycles 1383` |
| partition size | about 17,000 cells planned | 39,752 logic cells, 9,194 registers (`LANES` = 2) |
| top's own logic | about 13,000 cells planned | 26,521 logic cells |
| partition utilization | 53% starting | 53.2% entering placement, 59.7% routed (project script); 64.0% by the sign-off's measure |
| partition outline | derived at RTL freeze | 1,199.04 x 1,958.04 um |
| die outline and aspect | about 2:1, long side north | 4,927.20 x 2,373.84 um, 2.08:1 |
| channels between partitions | at most 40 um | 30.24 um |
| layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 power only | routed so; the sign-off routing check passed at both levels |
| antenna | the kit's rules | sign-off `antenna` passes at both levels; strict check (diodes counted layer by layer): no gate over 200 in the GDS of the top, the ECO top and both partitions |
| static IR drop | 1% partition, 2% top | `audio_part` 0.039% (0.47 mV); top 0.083% (0.99 mV) with bumps on TopMetal2 as sources |
| power | reported | `audio_part` 30.1 mW at the typical corner on the workload run, 11.1 mW of it in the clock; top 156.7 mW (22.5 mW of it in the top's own clock) with the partitions counted |
| clock skew | reported | partition registers 0.437 ns slow, top registers 0.500 ns slow (sign-off) |
| bench runtime | 40 s for all runs | the bench's eleven runs under the sign-off tool: 54.6 s at the partition, 49.8 s at the top, 50.1 s at the ECO partition and 46.7 s at the ECO top, each beside other stages; alone on the idle machine 34, 32, 33 and 32 s (run B3) |
| coverage | 90% of lines and branches | partition 98.3% of lines and 97.3% of branches, top 98.3% and 96.6% (sign-off) |

Build C12 (`runs/c12_layout_build.rst`) took later budget commits on its
way and was stopped; a clean build would not give its layout, so it stands
for its figures only.

### What is open

Each of these stands in `signoff/pending` with its figure, cause and the
attempts made, or is a weakness found on the way:

* The late ECO's top (`signoff/audio_shuffle_eco.toml`) is **SIGNOFF
  OPEN** on the outline item of `frozen` alone, a `tool:` row: the sign-off
  refuses the ECO top's database as start, since it is a byte copy of the
  frozen top's, and it reads a DEF start's core from its rows. It was
  tried again in C10, C11 and C13 with signoff 1.6d, and once more on
  C13's data after its build, with the same result; the other 31 checks
  of the ECO top passed, `lock` among them. `make eco-top-same` stands in
  for that item. Because of this row `make signoff` exits non-zero even
  when everything else passes.
* C13 is not one `make signoff` in one piece. C14, a clean run of main in
  one piece, signed off the partition, but its top's DRC, its late ECO's
  sign-off runs and most own checks had not ended when the run was
  stopped. A clean build does not
  repeat C13's layout byte for byte: the partition's clock-tree stage gave
  a different database from the same inputs and thread count in C13 than
  in C14 and in a repeat of the stage, which agreed with each other. The
  cause was not found.
* Aims of the design plan that are not met: partition register skew
  0.403 ns against 0.30 ns (project script on C13; sign-off 0.437 ns), the
  partition's size (39,752 logic cells against 17,000 planned), and its
  utilization: 53.2% on the database that enters placement against the
  specification's 53% at the start (C11, C12 and C13), 59.7% routed (C13).
* The bench's eleven runs took 46.7 to 54.6 s under the sign-off tool in
  C13, over the 40 s aim, beside other stages on a loaded machine; the two
  cases added since release 1.2 (`lock_burst` and `slip_twice`) are its
  longest runs. Run alone on the idle machine they took 32 to 34 s at every
  level (run B3, one run each), so the aim is met only without load.
* The partition's port budgets are counted from the mean register clock
  arrival of the top. The flat timing check counts from its own reference
  register, 0.24 ns later in C13, and from there `bank_addr` reads
  0.065 ns over its 2.9 ns budget, although every path of the flat check
  meets. In C14 the reference is 0.22 ns later, and from it
  `test_scan_out` reads 0.011 ns over its 7.6 ns budget; from the mean
  arrival every port is within budget, `cfg_addr` with 0.019 ns to spare.
  Which reference the partition's own reference register matches in
  the assembled design was not measured.

### Release 1.2 (build C11)

Release 1.2 is commit 5dea178 (tag `release-1.2`), recording build C11 of
commit 80538e3: one `make signoff` from a clean checkout, in one piece,
in which both levels and the late ECO's partition sign off and every own
check passes.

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

Release 1.2's partition outline is 1,199.52 x 1,958.04 um (2.349 mm2), and
its die is 4,929.12 x 2,373.84 um (11.70 mm2, 2.08:1).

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

### Earlier releases

* Release 1.1 is commit 387d89f (tag `release-1.1`), recording build C8 of
  4741200 (`runs/c8_release_build.rst`): both levels and the ECO partition
  signed off, the ECO top open on its `tool:` row alone. The strict
  antenna check, added after it, fails on its top GDS (run A1).
* Release 1.0 is commit a91d9b6 (tag `release-1.0`), recording build C2
  (`runs/c2_clean_build.rst`): the partition and the ECO partition signed
  off, the top missed setup by 0.340 ns.

The run table (`runs/index.rst`) and the records name the commit of every
run between them, and the commit messages give each change's reason.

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

    make ci                                   # the test command: model tests, cases, four-state runs, bench, coverage and mutants, flow to placement, early sign-off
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

`make ci` runs the model tests and the case check first, then the bench lane (the four-state reset runs of both levels in Icarus, then bench, coverage and mutants of both levels) beside the flow lane (the partition's placement, its floorplan check and the early sign-off of both levels), and prints each step's output and time at the end. `.ci/run` passed all ten steps at commit 8f574d2 in a fresh clone with an empty HOME, in 787 s with the machine otherwise idle (run B3). Before the four-state runs joined it, it passed all eight steps at commit 4ceb2a8 in 2,802 s at lowered priority beside the two routing stages of build C12.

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
