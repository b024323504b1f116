# Global routing of either level, with repair on its parasitics, antenna diodes and fill

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
design_rules
source $platform_dir/setRC.tcl

# Repair buffers drive global-route wires of up to a millimetre here, which
# an sg13g2_buf_1 took at 1.4 ns of slew once routed in an earlier run
set_dont_use [concat $dont_use sg13g2_buf_1]
set_propagated_clock [all_clocks]
free_scan_enable

# Layers
#
# Metal2 carries most pin escapes, so the global router leaves it the most
# room; the upper layers are nearly free. Taking 0.60 on Metal2 and 0.45 on
# Metal3 instead left the antenna repair's incremental routing iterating for
# over 40 minutes without end, so these stay until the antenna repair moves.
#
# At the top a few overflows stay in the crossbar beside the banks however
# long the router iterates (21 after 50 iterations in a trial), so there
# they are left to the detailed router.
if {$design eq "audio_part"} {
  set top_layer Metal5
  set congestion {-congestion_iterations 50}
} else {
  set top_layer TopMetal1
  set congestion {-congestion_iterations 50 -allow_congestion}
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

pin_access
global_route {*}$congestion -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing grt_before_repair

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $build/reports/grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.06 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $build/reports/grt_congestion_repair_timing.rpt

# Timing repair can leave a long net on a weak driver, so the electrical
# repair runs again and setup repair once more after it
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $build/reports/grt_congestion_repair_final.rpt

# Antennas
#
# A diode goes on each net that breaks the technology LEF's ratio with 30%
# margin, since the rerouted nets of detailed routing come out longer.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

estimate_parasitics -global_routing
report_stage_timing grt
report_cells_by_unit $build/reports/grt_cells.txt
write_guides $build/route.guide
write_db $build/6_1_grt.odb
