# Register clock arrivals of a database at one corner: quantiles, the spread
# by 400 um bands of x, and the latest and earliest registers with their
# leaf drivers; placement parasitics. For the records of the top's clock tree.
#   DB=build/audio_shuffle/5_1_tree.odb SRAMS=RM_IHPSG13_2P_512x32_c2_bm_bist BUILD_DIR=/tmp/arrivals \
#   DESIGN_NAME=audio_shuffle BLOCK_DIR=build/audio_part/impl NUM_CORES=1 CORNER=slow \
#   openroad -no_init -no_splash -exit flow/scripts/report_register_arrivals.tcl

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
read_db $::env(DB)
read_sdc constraints/audio_shuffle.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set rows {}
foreach inst [get_cells -hierarchical *] {
  set lc [$inst liberty_cell]
  if {$lc eq "NULL" || ![regexp {^sg13g2_s?df} [get_name $lc]]} continue
  set pin [get_pins -of_objects $inst -filter "name == CLK"]
  if {[catch {set a [pin_arrival $pin slow]}]} continue
  set net [get_nets -of_objects $pin]
  set drv [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set dinst [sta::sta_to_db_inst [$drv instance]]
  set odbi [sta::sta_to_db_inst $inst]
  lassign [$odbi getLocation] x y
  lassign [$dinst getLocation] dx dy
  lappend rows [list $a [get_full_name $inst] [expr {$x/1000}] [expr {$y/1000}] [get_full_name $drv] [get_name [[$drv instance] liberty_cell]] [expr {(abs($x-$dx)+abs($y-$dy))/1000}] [get_full_name $net]]
}
set rows [lsort -real -index 0 $rows]
puts "count [llength $rows]"
foreach q {0.0 0.05 0.25 0.5 0.75 0.95 1.0} {
  set i [expr {int($q * ([llength $rows]-1))}]
  puts "q$q [lindex $rows $i 0]"
}
foreach r $rows { set b [expr {int([lindex $r 2]/400)}]; dict lappend bins $b [lindex $r 0] }
foreach b [lsort -integer [dict keys $bins]] { set l [lsort -real [dict get $bins $b]]; puts [format "x%5d n%5d min %.3f med %.3f max %.3f" [expr {$b*400}] [llength $l] [lindex $l 0] [lindex $l [expr {[llength $l]/2}]] [lindex $l end]] }
puts "--- latest"
foreach r [lrange $rows end-40 end] { puts [format "%.3f %s (%d,%d) drv %s %s dist %d net %s" {*}$r] }
puts "--- earliest"
foreach r [lrange $rows 0 10] { puts [format "%.3f %s (%d,%d) drv %s %s dist %d net %s" {*}$r] }
