# Znojmo-AudioShuffle

Znojmo-AudioShuffle is the audio subsystem of an eight-port HD-SDI router on IHP
SG13G2 at 115 MHz. It takes the SMPTE 299 audio packets of eight input ancillary
streams, converts each of the 32 audio groups from its own source clock to the
house 48 kHz with a 64-tap polyphase filter, and sends any of the 128 channels to
any of the 128 slots of eight rebuilt output streams. The top level
`audio_shuffle` holds four copies of the hardened partition `audio_part` and four
two-port sample banks.

![audio_shuffle, the GDS of run T3](runs/img/audio_shuffle_t3_gds.png)

*The top's GDS of run T3 with every cell drawn (`flow/scripts/gds_png.py`):
the four partitions side by side, each with its history memories at its west
and east edges and its coefficient memory along its south edge, the four
sample banks in the band along the north edge, the power grid over all.*

![audio_part after clock tree synthesis](runs/img/audio_part_cts_small.png)

*`audio_part` after clock tree synthesis (run P2): `u_hist0` and `u_hist1`
stand at the west and east edges with their pins facing the MAC band, `u_coef`
lies along the south edge with its pins facing north, and the corner pockets
beside it take no cells.*

## Status

The RTL is frozen at commit 70232d2: every later RTL change needs a reason
from a report, a review row or a failing test. At that RTL the partition
outline is 1,199.52 x 1,958.04 um (2.349 mm2) and the die 4,929.12 x
2,373.84 um (11.70 mm2, 2.08:1), derived from the 53% starting utilization in
the design plan.

Both levels have been taken through a full pass: routed database, GDS,
hand-off views and a run of the sign-off command. Neither level is signed
off.

The partition's latest database (run P4) has a clock tree built to the plan
(gates at their registers with trees of their own), routed in 28 minutes,
and repaired in rounds on parasitics at the sign-off's corners. Its sign-off
run (every check but DRC) passes setup and hold in both modes at every
corner, the clock checks, equivalence, gate-level runs, LVS, routing,
antennas, power and IR drop. Open on it are two clock buffers over the
fanout limit, the `rtl` comparison (a pairing problem after synthesis merged
and packed registers; lockstep runs show no mismatch) and its DRC run. Run
P5 from the same placement feeds the gates from a tree of their own, which
removes the fanout misses at the clock-tree stage, and orders the scan
chains by leaf, which cut the hold buffers from 1,447 to 144.

The top is still the database of run T3, built on the partition of P3. Its
misses (setup on a scan input through a weak repeater, port skew and clock
slew behind the formatters' clock gates, congestion in the crossbar) have
changes in the top's scripts (gate copies per trunk region, crossbar guides,
planned repeaters) that have been judged up to the clock tree only. Its DRC
has no rule verdict yet: the deck needs the machine to itself, and each run
so far shared it. Every open item stands in `signoff/pending` with its
figure.

A late change is carried as an ECO on the frozen partition: a packet that
fails its checksum or BCH check writes no history, so the channel's filter
repeats from the samples it has. The RTL, specification, model, bench and a
directed case `failed_hold` are patches in `eco/` that `make eco-src` applies
to a copy of the sources (`make eco-bench` passes all ten runs on the patched
RTL, and `make eco-bench-frozen` shows the frozen RTL failing the new case).
`make eco-late-part` adds three cells to P4's final database (two AND gates
and a buffer for `sample_ok`) without moving any of its cells, routes the
eight touched nets again, and leaves the partition's slack where it was
(+0.119 ns in the flow's timing before its correction, hold +0.040 ns). Its
sign-off configurations are `signoff/audio_part_eco.toml` and
`signoff/audio_shuffle_eco.toml`; only their `frozen` check has been run
(passed). Equivalence against the resynthesized patched RTL, the rest of
their checks and flat timing of the top with the changed partition have not
been run.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner with OCV | 8.695 ns (115 MHz) | `audio_part` sign-off: WNS +0.034 ns; top final: WNS -0.432 ns (flow extraction) | P4, T3 |
| hold at the fast corner | no violation | `audio_part` sign-off +0.040 ns; top +0.039 ns (final, flow extraction) | P4, T3 |
| SRAM clock advance | about 0.9 ns, slow corner | partition 0.838 ns slow, 0.404 ns fast (routed, project script; `u_hist0` 0.57 ns); banks 0.75 to 0.92 ns slow (clock-tree stage) | P4, T3 |
| port budgets | partition 2.0 ns, scan 6.7 ns; top per the specification's limits | in the SDC at the tree's mean arrival; partition port skew 0.189 ns; top port skew over its limit (see `signoff/pending`) | P4, T3 |
| throughput, worst house period | at most 2,395 cycles | `FIGURE mac_cycles 1383` | B2 |
| partition size | about 17,000 cells planned | 39,675 logic cells, 9,202 registers (`LANES` = 2) | S1 |
| top's own logic | about 13,000 cells planned | 23,701 cells | S1 |
| partition utilization | 53% starting | 52.7% after placement, 60.7% routed (project script) | P2, P4 |
| partition outline | derived at RTL freeze | 1,199.52 x 1,958.04 um | P4 |
| die outline and aspect | about 2:1, long side north | 4,929.12 x 2,373.84 um, 2.08:1 | T3 |
| channels between partitions | at most 40 um | 30.24 um | T3 |
| layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 power only | routed so; the sign-off routing check passed at both levels | P4, T3 |
| static IR drop | 1% partition, 2% top | `audio_part` 0.050% (0.61 mV, ideal supplies at its TopMetal1 pins); top: the check passed with bumps on TopMetal2 as sources, the partitions counted without current (an estimate) | P4, T3 |
| power | reported | `audio_part` 32.6 mW at the typical corner on the workload run, 13.5 mW of it in the clock | P4 |
| clock skew | reported | partition registers 0.651 ns slow, 0.224 ns fast (routed, project script); top registers 1.248 ns slow (routed, project script) | P4, T3 |
| bench runtime | 40 s for all runs | 26.8 s for the partition's bench under the sign-off tool | P4 |
| coverage | 90% of lines and branches | passed in the sign-off run | P4 |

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
    make handoff                              # both levels to GDS, LEF, Liberty by corner, netlist, SPEF and SDC
    make eco-bench eco-late-part              # the late change: patched bench, and the ECO on the frozen partition
    make signoff                              # everything, the sign-off command at both levels, and the own checks
    make checks checks-bad                    # the own checks, and each on a broken input
    make -f tb/bench.mk sim                   # every bench run with Verilator
    python3 model/make_cases.py               # regenerate tests/cases
    signoff run signoff/audio_part.toml --only lock,design,bench

`make ci` passed all eight steps in a fresh clone at commit aef420e with an empty HOME, in about 20 minutes while flow runs shared the machine.

`make signoff` has not yet run from a clean checkout; its steps ran one by one
in runs P3, T3 and P4. With `make -j2 NUM_CORES=6 signoff` the top's stages
run beside the partition's routing once the partition's clock tree and
implementation views exist, and the two sign-off runs, each with its DRC,
follow one after the other. The DRC of the top needs most of the machine's
48 GB, so nothing else large may run beside it. `build/` holds every result. Each stage records a hash of its inputs and is
redone when their content changes.
