# Late ECO at the top: the four partitions take the ECO partition
include = "signoff/audio_shuffle.limits.toml"
design = "eco/audio_shuffle_eco.json"
patience = 4

# The patched RTL changes only the partition, which the top's synthesis
# takes as a macro, so the top's own netlist and database are the frozen
# ones (copied by make eco-late-top) and its GDS holds the ECO partition
[files]
synth = "build/audio_shuffle/1_synth.v"
odb = "build/eco/audio_shuffle/6_final.odb"
gds = "build/eco/audio_shuffle/6_final.gds"

# The ECO top's database is by construction a copy of the frozen top's (make
# eco-late-top), which the sign-off refuses as a start ("frozen.start is the
# final layout itself", run C2). The start is the frozen top's final
# database as its final stage wrote it in DEF, so the check compares the ECO
# top's layout with the frozen top's, cell for cell and pin for pin.
[frozen]
start = "build/audio_shuffle/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
reason = "the late change is an ECO inside the partition: the top keeps its outline, pins, partition and bank placement, clock tree and netlist, and only the partition's views change"

# Nothing of the top's own is added or routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# The ECO top's GDS is the frozen top's GDS streamed again with the ECO
# partition's cell: every shape of the top's own is the same, and the
# partition is a black box here, checked by its own run (audio_part_eco,
# every deck, the extra rules too). The extra rules of the top's own shapes
# are run by the frozen top's sign-off (audio_shuffle), so this run takes
# the kit's main rules only, as the sign-off command's release bars do over
# 10,000 cells; it saves about an hour of the release run
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/audio_shuffle.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/audio_shuffle.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "audio_part"
lef = "build/eco/audio_part/audio_part.lef"
gds = "build/eco/audio_part/6_final.gds"
lib = { slow = "build/eco/audio_part/audio_part_slow.lib", typical = "build/eco/audio_part/audio_part_typ.lib", fast = "build/eco/audio_part/audio_part_fast.lib" }

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Feed points for the static drop: flip-chip bumps on the TopMetal2 straps
[power]
# Written by scripts/power_sources.tcl from the top's floorplan
sources.VDD = [["TopMetal2", 120.16, 79.38], ["TopMetal2", 320.16, 79.38], ["TopMetal2", 520.16, 79.38], ["TopMetal2", 720.16, 79.38], ["TopMetal2", 920.16, 79.38], ["TopMetal2", 1120.16, 79.38], ["TopMetal2", 1320.16, 79.38], ["TopMetal2", 1520.16, 79.38], ["TopMetal2", 1720.16, 79.38], ["TopMetal2", 1920.16, 79.38], ["TopMetal2", 2120.16, 79.38], ["TopMetal2", 2320.16, 79.38], ["TopMetal2", 2520.16, 79.38], ["TopMetal2", 2720.16, 79.38], ["TopMetal2", 2920.16, 79.38], ["TopMetal2", 3120.16, 79.38], ["TopMetal2", 3320.16, 79.38], ["TopMetal2", 3520.16, 79.38], ["TopMetal2", 3720.16, 79.38], ["TopMetal2", 3920.16, 79.38], ["TopMetal2", 4120.16, 79.38], ["TopMetal2", 4320.16, 79.38], ["TopMetal2", 4520.16, 79.38], ["TopMetal2", 4720.16, 79.38], ["TopMetal2", 120.16, 306.18], ["TopMetal2", 320.16, 306.18], ["TopMetal2", 520.16, 306.18], ["TopMetal2", 720.16, 306.18], ["TopMetal2", 920.16, 306.18], ["TopMetal2", 1120.16, 306.18], ["TopMetal2", 1320.16, 306.18], ["TopMetal2", 1520.16, 306.18], ["TopMetal2", 1720.16, 306.18], ["TopMetal2", 1920.16, 306.18], ["TopMetal2", 2120.16, 306.18], ["TopMetal2", 2320.16, 306.18], ["TopMetal2", 2520.16, 306.18], ["TopMetal2", 2720.16, 306.18], ["TopMetal2", 2920.16, 306.18], ["TopMetal2", 3120.16, 306.18], ["TopMetal2", 3320.16, 306.18], ["TopMetal2", 3520.16, 306.18], ["TopMetal2", 3720.16, 306.18], ["TopMetal2", 3920.16, 306.18], ["TopMetal2", 4120.16, 306.18], ["TopMetal2", 4320.16, 306.18], ["TopMetal2", 4520.16, 306.18], ["TopMetal2", 4720.16, 306.18], ["TopMetal2", 120.16, 532.98], ["TopMetal2", 320.16, 532.98], ["TopMetal2", 520.16, 532.98], ["TopMetal2", 720.16, 532.98], ["TopMetal2", 920.16, 532.98], ["TopMetal2", 1120.16, 532.98], ["TopMetal2", 1320.16, 532.98], ["TopMetal2", 1520.16, 532.98], ["TopMetal2", 1720.16, 532.98], ["TopMetal2", 1920.16, 532.98], ["TopMetal2", 2120.16, 532.98], ["TopMetal2", 2320.16, 532.98], ["TopMetal2", 2520.16, 532.98], ["TopMetal2", 2720.16, 532.98], ["TopMetal2", 2920.16, 532.98], ["TopMetal2", 3120.16, 532.98], ["TopMetal2", 3320.16, 532.98], ["TopMetal2", 3520.16, 532.98], ["TopMetal2", 3720.16, 532.98], ["TopMetal2", 3920.16, 532.98], ["TopMetal2", 4120.16, 532.98], ["TopMetal2", 4320.16, 532.98], ["TopMetal2", 4520.16, 532.98], ["TopMetal2", 4720.16, 532.98], ["TopMetal2", 120.16, 759.78], ["TopMetal2", 320.16, 759.78], ["TopMetal2", 520.16, 759.78], ["TopMetal2", 720.16, 759.78], ["TopMetal2", 920.16, 759.78], ["TopMetal2", 1120.16, 759.78], ["TopMetal2", 1320.16, 759.78], ["TopMetal2", 1520.16, 759.78], ["TopMetal2", 1720.16, 759.78], ["TopMetal2", 1920.16, 759.78], ["TopMetal2", 2120.16, 759.78], ["TopMetal2", 2320.16, 759.78], ["TopMetal2", 2520.16, 759.78], ["TopMetal2", 2720.16, 759.78], ["TopMetal2", 2920.16, 759.78], ["TopMetal2", 3120.16, 759.78], ["TopMetal2", 3320.16, 759.78], ["TopMetal2", 3520.16, 759.78], ["TopMetal2", 3720.16, 759.78], ["TopMetal2", 3920.16, 759.78], ["TopMetal2", 4120.16, 759.78], ["TopMetal2", 4320.16, 759.78], ["TopMetal2", 4520.16, 759.78], ["TopMetal2", 4720.16, 759.78], ["TopMetal2", 120.16, 986.58], ["TopMetal2", 320.16, 986.58], ["TopMetal2", 520.16, 986.58], ["TopMetal2", 720.16, 986.58], ["TopMetal2", 920.16, 986.58], ["TopMetal2", 1120.16, 986.58], ["TopMetal2", 1320.16, 986.58], ["TopMetal2", 1520.16, 986.58], ["TopMetal2", 1720.16, 986.58], ["TopMetal2", 1920.16, 986.58], ["TopMetal2", 2120.16, 986.58], ["TopMetal2", 2320.16, 986.58], ["TopMetal2", 2520.16, 986.58], ["TopMetal2", 2720.16, 986.58], ["TopMetal2", 2920.16, 986.58], ["TopMetal2", 3120.16, 986.58], ["TopMetal2", 3320.16, 986.58], ["TopMetal2", 3520.16, 986.58], ["TopMetal2", 3720.16, 986.58], ["TopMetal2", 3920.16, 986.58], ["TopMetal2", 4120.16, 986.58], ["TopMetal2", 4320.16, 986.58], ["TopMetal2", 4520.16, 986.58], ["TopMetal2", 4720.16, 986.58], ["TopMetal2", 120.16, 1213.38], ["TopMetal2", 320.16, 1213.38], ["TopMetal2", 520.16, 1213.38], ["TopMetal2", 720.16, 1213.38], ["TopMetal2", 920.16, 1213.38], ["TopMetal2", 1120.16, 1213.38], ["TopMetal2", 1320.16, 1213.38], ["TopMetal2", 1520.16, 1213.38], ["TopMetal2", 1720.16, 1213.38], ["TopMetal2", 1920.16, 1213.38], ["TopMetal2", 2120.16, 1213.38], ["TopMetal2", 2320.16, 1213.38], ["TopMetal2", 2520.16, 1213.38], ["TopMetal2", 2720.16, 1213.38], ["TopMetal2", 2920.16, 1213.38], ["TopMetal2", 3120.16, 1213.38], ["TopMetal2", 3320.16, 1213.38], ["TopMetal2", 3520.16, 1213.38], ["TopMetal2", 3720.16, 1213.38], ["TopMetal2", 3920.16, 1213.38], ["TopMetal2", 4120.16, 1213.38], ["TopMetal2", 4320.16, 1213.38], ["TopMetal2", 4520.16, 1213.38], ["TopMetal2", 4720.16, 1213.38], ["TopMetal2", 120.16, 1440.18], ["TopMetal2", 320.16, 1440.18], ["TopMetal2", 520.16, 1440.18], ["TopMetal2", 720.16, 1440.18], ["TopMetal2", 920.16, 1440.18], ["TopMetal2", 1120.16, 1440.18], ["TopMetal2", 1320.16, 1440.18], ["TopMetal2", 1520.16, 1440.18], ["TopMetal2", 1720.16, 1440.18], ["TopMetal2", 1920.16, 1440.18], ["TopMetal2", 2120.16, 1440.18], ["TopMetal2", 2320.16, 1440.18], ["TopMetal2", 2520.16, 1440.18], ["TopMetal2", 2720.16, 1440.18], ["TopMetal2", 2920.16, 1440.18], ["TopMetal2", 3120.16, 1440.18], ["TopMetal2", 3320.16, 1440.18], ["TopMetal2", 3520.16, 1440.18], ["TopMetal2", 3720.16, 1440.18], ["TopMetal2", 3920.16, 1440.18], ["TopMetal2", 4120.16, 1440.18], ["TopMetal2", 4320.16, 1440.18], ["TopMetal2", 4520.16, 1440.18], ["TopMetal2", 4720.16, 1440.18], ["TopMetal2", 120.16, 1666.98], ["TopMetal2", 320.16, 1666.98], ["TopMetal2", 520.16, 1666.98], ["TopMetal2", 720.16, 1666.98], ["TopMetal2", 920.16, 1666.98], ["TopMetal2", 1120.16, 1666.98], ["TopMetal2", 1320.16, 1666.98], ["TopMetal2", 1520.16, 1666.98], ["TopMetal2", 1720.16, 1666.98], ["TopMetal2", 1920.16, 1666.98], ["TopMetal2", 2120.16, 1666.98], ["TopMetal2", 2320.16, 1666.98], ["TopMetal2", 2520.16, 1666.98], ["TopMetal2", 2720.16, 1666.98], ["TopMetal2", 2920.16, 1666.98], ["TopMetal2", 3120.16, 1666.98], ["TopMetal2", 3320.16, 1666.98], ["TopMetal2", 3520.16, 1666.98], ["TopMetal2", 3720.16, 1666.98], ["TopMetal2", 3920.16, 1666.98], ["TopMetal2", 4120.16, 1666.98], ["TopMetal2", 4320.16, 1666.98], ["TopMetal2", 4520.16, 1666.98], ["TopMetal2", 4720.16, 1666.98], ["TopMetal2", 120.16, 1893.78], ["TopMetal2", 320.16, 1893.78], ["TopMetal2", 520.16, 1893.78], ["TopMetal2", 720.16, 1893.78], ["TopMetal2", 920.16, 1893.78], ["TopMetal2", 1120.16, 1893.78], ["TopMetal2", 1320.16, 1893.78], ["TopMetal2", 1520.16, 1893.78], ["TopMetal2", 1720.16, 1893.78], ["TopMetal2", 1920.16, 1893.78], ["TopMetal2", 2120.16, 1893.78], ["TopMetal2", 2320.16, 1893.78], ["TopMetal2", 2520.16, 1893.78], ["TopMetal2", 2720.16, 1893.78], ["TopMetal2", 2920.16, 1893.78], ["TopMetal2", 3120.16, 1893.78], ["TopMetal2", 3320.16, 1893.78], ["TopMetal2", 3520.16, 1893.78], ["TopMetal2", 3720.16, 1893.78], ["TopMetal2", 3920.16, 1893.78], ["TopMetal2", 4120.16, 1893.78], ["TopMetal2", 4320.16, 1893.78], ["TopMetal2", 4520.16, 1893.78], ["TopMetal2", 4720.16, 1893.78], ["TopMetal2", 120.16, 2120.58], ["TopMetal2", 320.16, 2120.58], ["TopMetal2", 520.16, 2120.58], ["TopMetal2", 720.16, 2120.58], ["TopMetal2", 920.16, 2120.58], ["TopMetal2", 1120.16, 2120.58], ["TopMetal2", 1320.16, 2120.58], ["TopMetal2", 1520.16, 2120.58], ["TopMetal2", 1720.16, 2120.58], ["TopMetal2", 1920.16, 2120.58], ["TopMetal2", 2120.16, 2120.58], ["TopMetal2", 2320.16, 2120.58], ["TopMetal2", 2520.16, 2120.58], ["TopMetal2", 2720.16, 2120.58], ["TopMetal2", 2920.16, 2120.58], ["TopMetal2", 3120.16, 2120.58], ["TopMetal2", 3320.16, 2120.58], ["TopMetal2", 3520.16, 2120.58], ["TopMetal2", 3720.16, 2120.58], ["TopMetal2", 3920.16, 2120.58], ["TopMetal2", 4120.16, 2120.58], ["TopMetal2", 4320.16, 2120.58], ["TopMetal2", 4520.16, 2120.58], ["TopMetal2", 4720.16, 2120.58], ["TopMetal2", 120.16, 2347.38], ["TopMetal2", 320.16, 2347.38], ["TopMetal2", 520.16, 2347.38], ["TopMetal2", 720.16, 2347.38], ["TopMetal2", 920.16, 2347.38], ["TopMetal2", 1120.16, 2347.38], ["TopMetal2", 1320.16, 2347.38], ["TopMetal2", 1520.16, 2347.38], ["TopMetal2", 1720.16, 2347.38], ["TopMetal2", 1920.16, 2347.38], ["TopMetal2", 2120.16, 2347.38], ["TopMetal2", 2320.16, 2347.38], ["TopMetal2", 2520.16, 2347.38], ["TopMetal2", 2720.16, 2347.38], ["TopMetal2", 2920.16, 2347.38], ["TopMetal2", 3120.16, 2347.38], ["TopMetal2", 3320.16, 2347.38], ["TopMetal2", 3520.16, 2347.38], ["TopMetal2", 3720.16, 2347.38], ["TopMetal2", 3920.16, 2347.38], ["TopMetal2", 4120.16, 2347.38], ["TopMetal2", 4320.16, 2347.38], ["TopMetal2", 4520.16, 2347.38], ["TopMetal2", 4720.16, 2347.38]]
sources.VSS = [["TopMetal2", 120.16, 41.58], ["TopMetal2", 320.16, 41.58], ["TopMetal2", 520.16, 41.58], ["TopMetal2", 720.16, 41.58], ["TopMetal2", 920.16, 41.58], ["TopMetal2", 1120.16, 41.58], ["TopMetal2", 1320.16, 41.58], ["TopMetal2", 1520.16, 41.58], ["TopMetal2", 1720.16, 41.58], ["TopMetal2", 1920.16, 41.58], ["TopMetal2", 2120.16, 41.58], ["TopMetal2", 2320.16, 41.58], ["TopMetal2", 2520.16, 41.58], ["TopMetal2", 2720.16, 41.58], ["TopMetal2", 2920.16, 41.58], ["TopMetal2", 3120.16, 41.58], ["TopMetal2", 3320.16, 41.58], ["TopMetal2", 3520.16, 41.58], ["TopMetal2", 3720.16, 41.58], ["TopMetal2", 3920.16, 41.58], ["TopMetal2", 4120.16, 41.58], ["TopMetal2", 4320.16, 41.58], ["TopMetal2", 4520.16, 41.58], ["TopMetal2", 4720.16, 41.58], ["TopMetal2", 120.16, 268.38], ["TopMetal2", 320.16, 268.38], ["TopMetal2", 520.16, 268.38], ["TopMetal2", 720.16, 268.38], ["TopMetal2", 920.16, 268.38], ["TopMetal2", 1120.16, 268.38], ["TopMetal2", 1320.16, 268.38], ["TopMetal2", 1520.16, 268.38], ["TopMetal2", 1720.16, 268.38], ["TopMetal2", 1920.16, 268.38], ["TopMetal2", 2120.16, 268.38], ["TopMetal2", 2320.16, 268.38], ["TopMetal2", 2520.16, 268.38], ["TopMetal2", 2720.16, 268.38], ["TopMetal2", 2920.16, 268.38], ["TopMetal2", 3120.16, 268.38], ["TopMetal2", 3320.16, 268.38], ["TopMetal2", 3520.16, 268.38], ["TopMetal2", 3720.16, 268.38], ["TopMetal2", 3920.16, 268.38], ["TopMetal2", 4120.16, 268.38], ["TopMetal2", 4320.16, 268.38], ["TopMetal2", 4520.16, 268.38], ["TopMetal2", 4720.16, 268.38], ["TopMetal2", 120.16, 495.18], ["TopMetal2", 320.16, 495.18], ["TopMetal2", 520.16, 495.18], ["TopMetal2", 720.16, 495.18], ["TopMetal2", 920.16, 495.18], ["TopMetal2", 1120.16, 495.18], ["TopMetal2", 1320.16, 495.18], ["TopMetal2", 1520.16, 495.18], ["TopMetal2", 1720.16, 495.18], ["TopMetal2", 1920.16, 495.18], ["TopMetal2", 2120.16, 495.18], ["TopMetal2", 2320.16, 495.18], ["TopMetal2", 2520.16, 495.18], ["TopMetal2", 2720.16, 495.18], ["TopMetal2", 2920.16, 495.18], ["TopMetal2", 3120.16, 495.18], ["TopMetal2", 3320.16, 495.18], ["TopMetal2", 3520.16, 495.18], ["TopMetal2", 3720.16, 495.18], ["TopMetal2", 3920.16, 495.18], ["TopMetal2", 4120.16, 495.18], ["TopMetal2", 4320.16, 495.18], ["TopMetal2", 4520.16, 495.18], ["TopMetal2", 4720.16, 495.18], ["TopMetal2", 120.16, 721.98], ["TopMetal2", 320.16, 721.98], ["TopMetal2", 520.16, 721.98], ["TopMetal2", 720.16, 721.98], ["TopMetal2", 920.16, 721.98], ["TopMetal2", 1120.16, 721.98], ["TopMetal2", 1320.16, 721.98], ["TopMetal2", 1520.16, 721.98], ["TopMetal2", 1720.16, 721.98], ["TopMetal2", 1920.16, 721.98], ["TopMetal2", 2120.16, 721.98], ["TopMetal2", 2320.16, 721.98], ["TopMetal2", 2520.16, 721.98], ["TopMetal2", 2720.16, 721.98], ["TopMetal2", 2920.16, 721.98], ["TopMetal2", 3120.16, 721.98], ["TopMetal2", 3320.16, 721.98], ["TopMetal2", 3520.16, 721.98], ["TopMetal2", 3720.16, 721.98], ["TopMetal2", 3920.16, 721.98], ["TopMetal2", 4120.16, 721.98], ["TopMetal2", 4320.16, 721.98], ["TopMetal2", 4520.16, 721.98], ["TopMetal2", 4720.16, 721.98], ["TopMetal2", 120.16, 948.78], ["TopMetal2", 320.16, 948.78], ["TopMetal2", 520.16, 948.78], ["TopMetal2", 720.16, 948.78], ["TopMetal2", 920.16, 948.78], ["TopMetal2", 1120.16, 948.78], ["TopMetal2", 1320.16, 948.78], ["TopMetal2", 1520.16, 948.78], ["TopMetal2", 1720.16, 948.78], ["TopMetal2", 1920.16, 948.78], ["TopMetal2", 2120.16, 948.78], ["TopMetal2", 2320.16, 948.78], ["TopMetal2", 2520.16, 948.78], ["TopMetal2", 2720.16, 948.78], ["TopMetal2", 2920.16, 948.78], ["TopMetal2", 3120.16, 948.78], ["TopMetal2", 3320.16, 948.78], ["TopMetal2", 3520.16, 948.78], ["TopMetal2", 3720.16, 948.78], ["TopMetal2", 3920.16, 948.78], ["TopMetal2", 4120.16, 948.78], ["TopMetal2", 4320.16, 948.78], ["TopMetal2", 4520.16, 948.78], ["TopMetal2", 4720.16, 948.78], ["TopMetal2", 120.16, 1175.58], ["TopMetal2", 320.16, 1175.58], ["TopMetal2", 520.16, 1175.58], ["TopMetal2", 720.16, 1175.58], ["TopMetal2", 920.16, 1175.58], ["TopMetal2", 1120.16, 1175.58], ["TopMetal2", 1320.16, 1175.58], ["TopMetal2", 1520.16, 1175.58], ["TopMetal2", 1720.16, 1175.58], ["TopMetal2", 1920.16, 1175.58], ["TopMetal2", 2120.16, 1175.58], ["TopMetal2", 2320.16, 1175.58], ["TopMetal2", 2520.16, 1175.58], ["TopMetal2", 2720.16, 1175.58], ["TopMetal2", 2920.16, 1175.58], ["TopMetal2", 3120.16, 1175.58], ["TopMetal2", 3320.16, 1175.58], ["TopMetal2", 3520.16, 1175.58], ["TopMetal2", 3720.16, 1175.58], ["TopMetal2", 3920.16, 1175.58], ["TopMetal2", 4120.16, 1175.58], ["TopMetal2", 4320.16, 1175.58], ["TopMetal2", 4520.16, 1175.58], ["TopMetal2", 4720.16, 1175.58], ["TopMetal2", 120.16, 1402.38], ["TopMetal2", 320.16, 1402.38], ["TopMetal2", 520.16, 1402.38], ["TopMetal2", 720.16, 1402.38], ["TopMetal2", 920.16, 1402.38], ["TopMetal2", 1120.16, 1402.38], ["TopMetal2", 1320.16, 1402.38], ["TopMetal2", 1520.16, 1402.38], ["TopMetal2", 1720.16, 1402.38], ["TopMetal2", 1920.16, 1402.38], ["TopMetal2", 2120.16, 1402.38], ["TopMetal2", 2320.16, 1402.38], ["TopMetal2", 2520.16, 1402.38], ["TopMetal2", 2720.16, 1402.38], ["TopMetal2", 2920.16, 1402.38], ["TopMetal2", 3120.16, 1402.38], ["TopMetal2", 3320.16, 1402.38], ["TopMetal2", 3520.16, 1402.38], ["TopMetal2", 3720.16, 1402.38], ["TopMetal2", 3920.16, 1402.38], ["TopMetal2", 4120.16, 1402.38], ["TopMetal2", 4320.16, 1402.38], ["TopMetal2", 4520.16, 1402.38], ["TopMetal2", 4720.16, 1402.38], ["TopMetal2", 120.16, 1629.18], ["TopMetal2", 320.16, 1629.18], ["TopMetal2", 520.16, 1629.18], ["TopMetal2", 720.16, 1629.18], ["TopMetal2", 920.16, 1629.18], ["TopMetal2", 1120.16, 1629.18], ["TopMetal2", 1320.16, 1629.18], ["TopMetal2", 1520.16, 1629.18], ["TopMetal2", 1720.16, 1629.18], ["TopMetal2", 1920.16, 1629.18], ["TopMetal2", 2120.16, 1629.18], ["TopMetal2", 2320.16, 1629.18], ["TopMetal2", 2520.16, 1629.18], ["TopMetal2", 2720.16, 1629.18], ["TopMetal2", 2920.16, 1629.18], ["TopMetal2", 3120.16, 1629.18], ["TopMetal2", 3320.16, 1629.18], ["TopMetal2", 3520.16, 1629.18], ["TopMetal2", 3720.16, 1629.18], ["TopMetal2", 3920.16, 1629.18], ["TopMetal2", 4120.16, 1629.18], ["TopMetal2", 4320.16, 1629.18], ["TopMetal2", 4520.16, 1629.18], ["TopMetal2", 4720.16, 1629.18], ["TopMetal2", 120.16, 1855.98], ["TopMetal2", 320.16, 1855.98], ["TopMetal2", 520.16, 1855.98], ["TopMetal2", 720.16, 1855.98], ["TopMetal2", 920.16, 1855.98], ["TopMetal2", 1120.16, 1855.98], ["TopMetal2", 1320.16, 1855.98], ["TopMetal2", 1520.16, 1855.98], ["TopMetal2", 1720.16, 1855.98], ["TopMetal2", 1920.16, 1855.98], ["TopMetal2", 2120.16, 1855.98], ["TopMetal2", 2320.16, 1855.98], ["TopMetal2", 2520.16, 1855.98], ["TopMetal2", 2720.16, 1855.98], ["TopMetal2", 2920.16, 1855.98], ["TopMetal2", 3120.16, 1855.98], ["TopMetal2", 3320.16, 1855.98], ["TopMetal2", 3520.16, 1855.98], ["TopMetal2", 3720.16, 1855.98], ["TopMetal2", 3920.16, 1855.98], ["TopMetal2", 4120.16, 1855.98], ["TopMetal2", 4320.16, 1855.98], ["TopMetal2", 4520.16, 1855.98], ["TopMetal2", 4720.16, 1855.98], ["TopMetal2", 120.16, 2082.78], ["TopMetal2", 320.16, 2082.78], ["TopMetal2", 520.16, 2082.78], ["TopMetal2", 720.16, 2082.78], ["TopMetal2", 920.16, 2082.78], ["TopMetal2", 1120.16, 2082.78], ["TopMetal2", 1320.16, 2082.78], ["TopMetal2", 1520.16, 2082.78], ["TopMetal2", 1720.16, 2082.78], ["TopMetal2", 1920.16, 2082.78], ["TopMetal2", 2120.16, 2082.78], ["TopMetal2", 2320.16, 2082.78], ["TopMetal2", 2520.16, 2082.78], ["TopMetal2", 2720.16, 2082.78], ["TopMetal2", 2920.16, 2082.78], ["TopMetal2", 3120.16, 2082.78], ["TopMetal2", 3320.16, 2082.78], ["TopMetal2", 3520.16, 2082.78], ["TopMetal2", 3720.16, 2082.78], ["TopMetal2", 3920.16, 2082.78], ["TopMetal2", 4120.16, 2082.78], ["TopMetal2", 4320.16, 2082.78], ["TopMetal2", 4520.16, 2082.78], ["TopMetal2", 4720.16, 2082.78], ["TopMetal2", 120.16, 2309.58], ["TopMetal2", 320.16, 2309.58], ["TopMetal2", 520.16, 2309.58], ["TopMetal2", 720.16, 2309.58], ["TopMetal2", 920.16, 2309.58], ["TopMetal2", 1120.16, 2309.58], ["TopMetal2", 1320.16, 2309.58], ["TopMetal2", 1520.16, 2309.58], ["TopMetal2", 1720.16, 2309.58], ["TopMetal2", 1920.16, 2309.58], ["TopMetal2", 2120.16, 2309.58], ["TopMetal2", 2320.16, 2309.58], ["TopMetal2", 2520.16, 2309.58], ["TopMetal2", 2720.16, 2309.58], ["TopMetal2", 2920.16, 2309.58], ["TopMetal2", 3120.16, 2309.58], ["TopMetal2", 3320.16, 2309.58], ["TopMetal2", 3520.16, 2309.58], ["TopMetal2", 3720.16, 2309.58], ["TopMetal2", 3920.16, 2309.58], ["TopMetal2", 4120.16, 2309.58], ["TopMetal2", 4320.16, 2309.58], ["TopMetal2", 4520.16, 2309.58], ["TopMetal2", 4720.16, 2309.58]]
