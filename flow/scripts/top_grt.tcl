# Global routing of the top, with repair on its parasitics
#
# As grt.tcl, which routes the partition, but with the antennas left to the
# routing stage: with the crossbar's overflow allowed, repair_antennas'
# incremental global route ran over 25 minutes without a message on this
# floorplan, and stalled the same way on an earlier one. route.tcl repairs the
# antennas that the detailed wiring breaks.

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
design_rules
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_dont_use sg13g2_buf_1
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
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.06 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $build/reports/grt_congestion_repair_timing.rpt

# Timing repair can leave a long net on a weak driver, so the electrical
# repair runs again and setup repair once more after it
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $build/reports/grt_congestion_repair_final.rpt

check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

estimate_parasitics -global_routing
report_stage_timing grt
report_cells_by_unit $build/reports/grt_cells.txt
write_guides $build/route.guide
write_db $build/6_1_grt.odb
