# Znojmo-AudioShuffle

Znojmo-AudioShuffle is the audio subsystem of an eight-port HD-SDI router on IHP
SG13G2 at 115 MHz. It takes the SMPTE 299 audio packets of eight input ancillary
streams, converts each of the 32 audio groups from its own source clock to the
house 48 kHz with a 64-tap polyphase filter, and sends any of the 128 channels to
any of the 128 slots of eight rebuilt output streams. The top level
`audio_shuffle` holds four copies of the hardened partition `audio_part` and four
two-port sample banks.

![audio_shuffle, the GDS of run T4](runs/img/audio_shuffle_t4_gds.png)

*The top's GDS of run T4 with every cell drawn (`flow/scripts/gds_png.py`):
the four partitions side by side, each with its history memories at its west
and east edges and its coefficient memory along its south edge, the four
sample banks in the band along the north edge, the power grid over all.*

![audio_part after clock tree synthesis](runs/img/audio_part_cts_small.png)

*`audio_part` after clock tree synthesis (run P2): `u_hist0` and `u_hist1`
stand at the west and east edges with their pins facing the MAC band, `u_coef`
lies along the south edge with its pins facing north, and the corner pockets
beside it take no cells.*

## Status

The RTL was frozen at commit 70232d2. One change has followed, with its
reason from the sign-off's `rtl` report: at commit edcc63a the parser's state
register carries `(* fsm_encoding = "none" *)`, so synthesis keeps its
binary encoding (run R3). At that RTL the partition outline is 1,199.52 x
1,958.04 um (2.349 mm2) and the die 4,929.12 x 2,373.84 um (11.70 mm2,
2.08:1), derived from the 53% starting utilization in the design plan.
Neither level is signed off yet.

`audio_part` (run P6, on the RTL of 70232d2): the second full sign-off run,
DRC included, gives SIGNOFF OPEN: 29 checks pass (setup +0.135 ns and hold
+0.040 ns in both modes at every corner, clocks, electrical, equivalence,
gate-level runs, LVS, DRC, routing, antennas, power 30.2 mW, IR drop
0.045%), and only `rtl` is open. Run R3 traced that item to the one-hot
recoding of parser 1's state in the first synthesis pass: on synthesis
netlists without it, the `rtl` check passes every item. The partition has
not yet been implemented and signed off on the RTL of edcc63a.

`audio_shuffle` (run T4, on P6's views): every check passes but `slack` and
`levels`. DRC passes with every deck (1 h 38 min; the partition is a black
box since P6 passed DRC and LVS on the same GDS), and the figures in
`runs/signoff.csv` are T4's. Setup misses by 0.451 ns on one endpoint, the
scan input `test_scan_in[18]` into the easternmost partition in mode `func`:
a repeater net that the ECO rounds rerouted over a bank and back (run T4b
tried rerouting it alone and on the upper layers only, without gain). Hold
passes (+0.104 ns); port skew 0.341 ns and clock slew 38 ps are within their
limits. `levels` waits for `audio_part` to pass. Flat timing of both levels
with extracted parasitics passes hold in both modes at both corners
(+0.018 ns) and fails setup by 0.707 ns on the same scan input path.

A late change is carried as an ECO on the frozen partition (run E1): a
packet that fails its checksum or BCH check writes no history, so the
channel's filter repeats from the samples it has. The RTL, specification,
model, bench and a directed case `failed_hold` are patches in `eco/` that
`make eco-src` applies to a copy of the sources. `make eco-late-part` adds
three cells to P6's final database without moving any of its cells and
routes ten nets again; slack stays at +0.135 ns and hold at +0.040 ns. Its
sign-off runs pass `frozen`, `equiv` against the resynthesized patched RTL,
the patched bench and its gate-level runs, its goals, DRC and LVS (mutants
and `rtl` not run on it). `make handoff` builds the hand-off sets of both
levels, frozen and ECO. The top's ECO sign-off has not run.

Every open item stands in `signoff/pending` with its figure and cause.
Since P6 and T4 three changes wait for their first implementation: the
RTL attribute of R3 (edcc63a), a scan-input budget of 7.2 ns for the
partition (c469d93; 6.7 ns before), and ECO rounds that give hold delay
cells on failing setup paths the fastest cell that keeps their routed hold
(ef44378, 2bc1888). A build from a clean checkout with them (run C1) was
stopped in the partition's ECO stage when a 7.5 ns budget proved too tight;
run C2 started again from a clean checkout at c469d93 and goes on beyond
this record. `make signoff` has not yet completed from a clean checkout, and
release 1.0 has not been made.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner with OCV | 8.695 ns (115 MHz) | `audio_part` sign-off: WNS +0.135 ns; top sign-off: WNS -0.451 ns, one endpoint (scan input); flat -0.707 ns on the same path | P6, T4 |
| hold at the fast corner | no violation | `audio_part` sign-off +0.040 ns; top sign-off +0.104 ns; flat +0.018 ns | P6, T4 |
| SRAM clock advance | about 0.9 ns, slow corner | partition 0.963 ns slow, 0.414 ns fast as the mean of the three (routed, project script; the latest 0.71 ns); banks 0.83 to 0.84 ns slow (clock-tree stage) | P6, T4 |
| port budgets | partition 2.0 ns, scan 6.7 ns (scan inputs 7.2 ns from run C2); top per the specification's limits | in the SDC at the tree's mean arrival; port skew 0.156 ns partition, 0.341 ns top (sign-off) | P6, T4 |
| throughput, worst house period | at most 2,395 cycles | `FIGURE mac_cycles 1383` | B2 |
| partition size | about 17,000 cells planned | 39,675 logic cells, 9,202 registers (`LANES` = 2) | S1 |
| top's own logic | about 13,000 cells planned | 23,701 cells | S1 |
| partition utilization | 53% starting | 52.7% after placement, 59.9% routed (project script) | P2, P6 |
| partition outline | derived at RTL freeze | 1,199.52 x 1,958.04 um | P6 |
| die outline and aspect | about 2:1, long side north | 4,929.12 x 2,373.84 um, 2.08:1 | T3 |
| channels between partitions | at most 40 um | 30.24 um | T3 |
| layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 power only | routed so; the sign-off routing check passed at both levels | P6, T4 |
| static IR drop | 1% partition, 2% top | `audio_part` 0.045% (0.54 mV, ideal supplies at its TopMetal1 pins); top: the check passed with bumps on TopMetal2 as sources, the partitions counted without current (an estimate) | P6, T4 |
| power | reported | `audio_part` 30.2 mW at the typical corner on the workload run, 11.0 mW of it in the clock | P6 |
| clock skew | reported | partition registers 0.469 ns slow, 0.183 ns fast (routed, project script); top registers 0.532 ns slow (sign-off) | P6, T4 |
| bench runtime | 40 s for all runs | 28.8 s for the partition's bench under the sign-off tool | P6 |
| coverage | 90% of lines and branches | 98.3% of lines, 97.3% of branches (sign-off) | P6 |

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

`make ci` passed all eight steps in a fresh clone at commit 880fe31 with an empty HOME, in 1,128 s on three threads while the build from a clean checkout (run C2) shared the machine.

`make -j2 NUM_CORES=6 signoff` builds both levels and the ECO from a clean
checkout and runs the sign-off command on the four configurations in series
(partition, top, ECO partition, ECO top), the partition's beside the top's
flow, so that no two DRC runs share the machine; then the own checks and
each of them on a broken input. Each run's verdict and wall time go to
`build/signoff/NAME.status`, and the make fails unless all four say SIGNOFF
PASS and the own checks pass. Measured in run C1 (six threads a stage),
each level takes about an hour from synthesis to detailed routing, the two
side by side, and the partition's ECO rounds about 12 minutes each; the
top's ECO then follows the partition's final views. From those and the
sign-off runs of P6, T4 and E1 the whole takes about nine to ten hours on
this machine, longer than the six hours aimed at: about 3.5 h to both
final databases, then in series about 45 min for the partition's sign-off
(beside the top's ECO), 2 h for the top's (its DRC 1 h 38 min), 1 h for the
ECO partition's and 2 h for the ECO top's, and 40 min of own checks. It has not yet completed from a clean checkout.
Since every stage records a hash of its inputs and is redone only when
their content changes, a stopped run picks up where it stopped. `build/`
holds every result.
