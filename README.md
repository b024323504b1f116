# Znojmo-AudioShuffle

Znojmo-AudioShuffle is the audio subsystem of an eight-port HD-SDI router on IHP
SG13G2 at 115 MHz. It takes the SMPTE 299 audio packets of eight input ancillary
streams, converts each of the 32 audio groups from its own source clock to the
house 48 kHz with a 64-tap polyphase filter, and sends any of the 128 channels to
any of the 128 slots of eight rebuilt output streams. The top level
`audio_shuffle` holds four copies of the hardened partition `audio_part` and four
two-port sample banks.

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

Both levels have been taken through the first full pass: routed database,
GDS, hand-off views and a full run of the sign-off command (runs P3 and T3).
Neither level is signed off: `audio_part` ended SIGNOFF FAIL, every failure on an open item or on a
pending row that the run itself retired, and so did the top's, whose DRC did not finish (one deck's
KLayout was killed for memory while other runs shared the machine; it runs
again alone). Every open item stands in
`signoff/pending` with its figure. The main misses are setup at the slow
corner (partition -2.39 ns in the flow's final timing, top -0.43 ns), from
repeaters and gates sized on estimated wires that the routed wires outgrew,
and the electrical limits on the same nets.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner with OCV | 8.695 ns (115 MHz) | `audio_part` final: WNS -2.390 ns, TNS -36.71 ns (flow extraction); top final: WNS -0.432 ns, TNS -0.697 ns | P3, T3 |
| hold at the fast corner | no violation | `audio_part` +0.036 ns, top +0.039 ns (final, flow extraction) | P3, T3 |
| SRAM clock advance | about 0.9 ns, slow corner | partition 1.082 ns slow, 0.517 ns fast (routed, project script); banks 0.75 to 0.92 ns slow, 0.33 to 0.42 ns fast (clock-tree stage) | P3, T3 |
| port budgets | partition 2.0 ns, scan 6.7 ns; top per the specification's limits | in the SDC at the tree's mean arrival; top port skew over its limit (see `signoff/pending`) | P3, T3 |
| throughput, worst house period | at most 2,395 cycles | `FIGURE mac_cycles 1383` | B2 |
| partition size | about 17,000 cells planned | 39,675 logic cells, 9,202 registers (`LANES` = 2) | S1 |
| top's own logic | about 13,000 cells planned | 23,701 cells | S1 |
| partition utilization | 53% starting | 52.7% after placement, 69.3% routed (project script) | P2, P3 |
| partition outline | derived at RTL freeze | 1,199.52 x 1,958.04 um | P2 |
| die outline and aspect | about 2:1, long side north | 4,929.12 x 2,373.84 um, 2.08:1 | T3 |
| channels between partitions | at most 40 um | 30.24 um | T3 |
| layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 power only | routed so; the sign-off routing check passed at both levels | P3, T3 |
| static IR drop | 1% partition, 2% top | `audio_part` 0.072% (0.86 mV, ideal supplies at its TopMetal1 pins); top: the check passed with bumps on TopMetal2 as sources | P3, T3 |
| clock skew | reported | partition registers 0.708 ns slow, 0.386 ns fast (routed); top registers 1.248 ns slow, 0.598 ns fast (routed, project script; half the registers within 70 ps at the tree stage) | P3, T3 |
| bench runtime | 40 s for all runs | 42 to 44 s for the partition under the sign-off tool on this machine, 58 s for the top while other runs shared the machine | P3, T3 |
| coverage | 90% of lines and branches | 98.3% and 97.3% (partition), in CI | B2 |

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
    make signoff                              # everything, the sign-off command at both levels, and the own checks
    make checks checks-bad                    # the own checks, and each on a broken input
    make -f tb/bench.mk sim                   # every bench run with Verilator
    python3 model/make_cases.py               # regenerate tests/cases
    signoff run signoff/audio_part.toml --only lock,design,bench

`make ci` passed all eight steps in a fresh clone at commit c8eab65, in about 20 minutes while the sign-off runs shared the machine.

`make signoff` has not yet run from a clean checkout; its steps ran one by one
in runs P3 and T3. `build/` holds every result. Each stage records a hash of its inputs and is
redone when their content changes.
