# Implementation views of audio_part for the top, one corner a session:
# abstract LEF, Liberty, and the partition's mean register clock arrival.
#
# VIEW_SOURCE = cts reads the partition after its clock tree (5_cts.odb),
# with placement parasitics; VIEW_SOURCE = place reads the placed partition
# and builds a trial tree that is not saved, so CI can start the top without
# a clock tree. The top is placed, clocked and routed against these views;
# its ECO and its sign-off read the views of the routed partition.

source flow/scripts/setup.tcl
source flow/scripts/lef_outline.tcl
source flow/scripts/clock.tcl
set out $::env(VIEW_DIR)
file mkdir $out

# The clock port's driving cell would be counted into every arc of the
# model, so the session reads the SDC without it
set ::env(TIMING_VIEW) 1
if {$::env(VIEW_SOURCE) eq "cts"} {
  read_db $build/5_cts.odb
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  source $platform_dir/setRC.tcl
} elseif {$::env(VIEW_SOURCE) eq "place"} {
  read_db $build/4_place.odb
  read_sdc constraints/$design.func.sdc
  source $platform_dir/setRC.tcl
  # Trial tree; Liberty's fanout limit of 8 holds on it too
  estimate_parasitics -placement
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
} else {
  error "VIEW_SOURCE must be cts or place, not $::env(VIEW_SOURCE)"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The view serves the top's shift mode too, so the scan arcs stay in it
unset_case_analysis [get_ports test_scan_en]

report_clock_latency -include_internal_latency > $out/abstract_clock_$corners.txt
set mean [open $out/clock_mean_$corners.txt w]
puts $mean [format "%s %.3f" $corners [mean_register_arrival $corners]]
close $mean
write_timing_model -library_name ${design}_$corners $out/${design}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  obstruct_outline $out/$design.lef
}
