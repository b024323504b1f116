# Hand-off timing view of one corner, and the abstract LEF with the slow one

source flow/scripts/setup.tcl
source flow/scripts/lef_outline.tcl
read_db $build/6_final.odb

# The clock port's driving cell would be counted into every arc of the
# model, so the view's session reads the SDC without it
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/6_final_$corners.spef

# The view serves the top's shift mode too, so the scan arcs stay in it
unset_case_analysis [get_ports test_scan_en]

report_clock_latency -include_internal_latency > $build/reports/view_clock_$corners.txt
write_timing_model -library_name ${design}_$corners $build/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  obstruct_outline $build/$design.lef
}
