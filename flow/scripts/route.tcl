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

# Antennas that the final wiring still breaks, three rounds at most
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.txt
global_connect
write_db $build/6_2_route.odb
