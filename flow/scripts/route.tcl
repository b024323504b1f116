# Detailed routing of either level, with antenna repair after it

source flow/scripts/setup.tcl
read_db $build/6_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

if {$design eq "audio_part"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set route_args [list -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
write_db $build/6_2_route_unrepaired.odb

# Antennas that the final wiring still breaks, three rounds at most. The fill
# comes out first so the diodes find room.
#
# The repair keeps a margin of 10% under the technology LEF's ratios: on
# build C8's top the kit's antenna deck read a crossbar mux2's gate at 201.8
# where the router read 199.4 (run A1). check_antennas knows no margin, so
# each round repairs and routes again only if the repair added cells.
# repair_antennas applies the margin to the partial ratios only (run A2), so
# gates near the cumulative limit get diodes of their own (car_diodes.tcl),
# twice at most. The partition's highest gate read 199.9 in the strict deck
# on release 1.2, which had no such step there.
set block [ord::get_db_block]
for {set round 0} {$round < 3} {incr round} {
  remove_fillers
  set cells [llength [$block getInsts]]
  repair_antennas -ratio_margin 10
  set added [expr {[llength [$block getInsts]] - $cells}]
  puts "antennas: round $round added $added cells at a 10% margin"
  if {$added == 0} {
    break
  }
  detailed_route {*}$route_args
}
source flow/scripts/car_diodes.tcl
for {set round 0} {$round < 2 && [repair_cumulative_antennas route_$round 10 $route_args] > 0} {incr round} {
}
check_antennas -report_file $build/reports/route_antennas.txt

# Fill
#
# Decap cells break Metal1 spacing (M1.b) next to some cells, so the rows
# are filled with plain fill cells only.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build/6_2_route.odb
