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

The bench passes all nine runs in 29 to 38 s under the sign-off tool, within
its 40 s budget. Both levels have their clock trees, and both have been globally routed
(the top's stage was stopped in its antenna repair). The partition's first detailed route reached no violation, and
the stage then failed on antenna diodes that found no room between the fill
cells, so no routed database, GDS or full sign-off run exists yet at either
level. The design is **not signed off**. Every open item is listed in
`signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slow corner with OCV | 8.695 ns (115 MHz) | `audio_part` after the clock tree: WNS +0.075 ns, TNS 0; global route: WNS -0.350 ns, TNS -0.948 ns (router parasitics) | P2 |
| top level timing | 8.695 ns | after the clock tree: WNS -1.245 ns, TNS -12.51 ns (early partition views, estimate) | T2 |
| hold at the fast corner | no violation | `audio_part` +0.065 ns after the tree, +0.007 ns at global route; top +0.064 ns after the tree | P2, T2 |
| SRAM clock advance | about 0.9 ns, slow corner | 0.97 to 1.00 ns slow, 0.37 to 0.43 ns fast (partition); banks 0.81 to 0.98 ns slow | P2, T2 |
| port budgets | partition 2.0 ns, scan 6.7 ns; top per the specification's limits | set in the SDC; judged only at sign-off, not run yet | none |
| throughput, worst house period | at most 2,395 cycles | `FIGURE mac_cycles 1383` | B2 |
| partition size | about 17,000 cells planned | 39,675 logic cells, 9,202 registers (`LANES` = 2) | S1 |
| top's own logic | about 13,000 cells planned | 23,701 cells | S1 |
| partition utilization | 53% starting | 52.7% after placement, 69.0% after the clock tree (project script) | P2 |
| partition outline | derived at RTL freeze | 1,199.52 x 1,958.04 um | P2 |
| die outline and aspect | about 2:1, long side north | 4,929.12 x 2,373.84 um, 2.08:1 | T2 |
| channels between partitions | at most 40 um | 30.24 um | T2 |
| layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 power only | set in the flow and held by the floorplan checks; not yet routed in detail | P2, T2 |
| static IR drop | 1% partition, 2% top | not measured yet (top sources: bumps on TopMetal2, `scripts/power_sources.tcl`) | none |
| clock skew | reported | partition registers 0.594 ns slow; top registers 4.73 to 5.98 ns | P2, T2 |
| bench runtime | 40 s for all runs | 28.7 to 33.8 s top, up to 37.8 s partition | B2 |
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
| `doc/` | the plan, the interface specification, the review table and the test plan |
| `runs/` | the run table and the records of decisive runs |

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

`make ci` passed all eight steps in a fresh clone at commit e2c1282, in about 26 minutes.

`make signoff` has not yet run to its end. `build/` holds every result. Each stage records a hash of its inputs and is
redone when their content changes.
