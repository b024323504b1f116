# Fanout repair on the repaired, routed database of either level
#
# Antenna diodes are added by the router's repair after the timing repair,
# and each diode is a load. On run P6 they took two gated-tree clock
# buffers to 9 and 10 loads (four delay stages and up to six diodes) and a
# few of repair_design's own fanout buffers to 9 to 13, against Liberty's
# limit of 8, which the timing repair never sees on a clock net. Each such
# driver, if it is a buffer, gets copies of itself beside groups of its
# loads, fed from its own input net, so no copy and no input net goes over
# the limit; the copies' nets are routed incrementally, and diodes again
# where the router's antenna check asks for them.
#   ECO_IN: routed database, ECO_OUT: the result

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
design_rules
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

if {$design eq "audio_part"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

set limit 8
# A copy takes at most this many loads, leaving room for a diode the
# rerouted net may need
set share 6

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drivers over the limit
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver ne "" && [llength $loads] + [llength [$net getBTerms]] > $limit} {
    lappend over [list $net $driver $loads]
  }
}
puts "eco_fanout: [llength $over] drivers over $limit loads"

set touched {}
set added {}
set skipped 0
foreach entry $over {
  lassign $entry net driver loads
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]] || [llength [$net getBTerms]]} {
    puts "eco_fanout: [$net getName] driven by [$inst getName] ([$master getName]) left as it is"
    incr skipped
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set input_loads 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr input_loads
    }
  }

  # Loads in groups of neighbours along the wider spread of their places
  set places {}
  foreach iterm $loads {
    lappend places [list $iterm {*}[inst_xy [$iterm getInst]]]
  }
  set xs [lsort -integer [lmap place $places {lindex $place 1}]]
  set ys [lsort -integer [lmap place $places {lindex $place 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set places [lsort -integer -index $axis $places]
  set groups [expr {([llength $places] + $share - 1) / $share}]
  if {$input_loads + $groups - 1 > $limit} {
    puts "eco_fanout: [$net getName]: its input net [$input_net getName] has no room for [expr {$groups - 1}] copies"
    incr skipped
    continue
  }
  set size [expr {([llength $places] + $groups - 1) / $groups}]

  # The driver keeps the group nearest to it, each other group a copy
  set driver_xy [inst_xy $inst]
  set best 0
  set best_distance ""
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $places [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set cx 0
    set cy 0
    foreach member $members {
      incr cx [lindex $member 1]
      incr cy [lindex $member 2]
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    set distance [expr {abs($cx - [lindex $driver_xy 0]) + abs($cy - [lindex $driver_xy 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
    lappend centres [list $cx $cy]
  }
  dict set touched [$net getName] $net
  dict set touched [$input_net getName] $input_net
  for {set group 0} {$group < $groups} {incr group} {
    if {$group == $best} {
      continue
    }
    set name "[$inst getName]_fanout_$group"
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    foreach member [lrange $places [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [lindex $centres $group] cx cy
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    lappend added $copy
    dict set touched ${name}_net $copy_net
  }
  set centres {}
}
puts "eco_fanout: [llength $added] copies added, $skipped drivers left over the limit"

# Only the copies move into legal places
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_fanout: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_fanout_congestion.rpt

set route_args [list -output_drc $build/reports/eco_fanout_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/eco_fanout_antennas.txt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Loads over the limit that are left
estimate_parasitics -placement
report_check_types -max_fanout -violators > $build/reports/eco_fanout_electrical.txt
write_db $::env(ECO_OUT)
