# Late ECO on the frozen partition: a commit of a failing entry sets no write flag

set start build/audio_part/6_final.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
set ::env(BUILD_DIR) build/eco/audio_part
if {[info exists ::env(ECO_DIR)]} {
  set ::env(BUILD_DIR) $::env(ECO_DIR)
}
foreach {name value} {DESIGN_NAME audio_part SRAMS RM_IHPSG13_1P_512x64_c2_bm_bist NUM_CORES 4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

source flow/scripts/setup.tcl
read_db $start
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
design_rules
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Inputs on a given net among the gates up to depth levels in front of a pin
proc cone_inputs_on {pin net depth} {
  set found {}
  set gate [[net_driver [$pin getNet]] getInst]
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    if {[[$input getNet] getId] == [$net getId]} {
      lappend found $input
    } elseif {$depth > 1} {
      lappend found {*}[cone_inputs_on $input $net [expr {$depth - 1}]]
    }
  }
  return $found
}

# Sample check bit at its driver in the pending buffer
set sample_net [find_net sample_ok]
set sample_driver [[net_driver $sample_net] getInst]
puts "eco: sample_ok driven by [$sample_driver getName] ([[$sample_driver getMaster] getName])"

# Cells of the start, to tell the added ones and lock the rest
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# Branch of sample_ok to the new gates
#
# sample_ok crosses about a millimetre to the sequencer behind an
# sg13g2_buf_1, whose slow edge already times the history write data. The
# new gates take a branch of their own from an sg13g2_buf_4 beside the
# driver, so the existing net gains one input and the branch a fast edge.
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] u_sequencer/eco_sample_ok]
set branch_net [odb::dbNet_create $block u_sequencer/eco_sample_ok_net]
[$branch findITerm A] connect $sample_net
[$branch findITerm X] connect $branch_net
lassign [$sample_driver getLocation] x y
$branch setLocation $x $y
$branch setPlacementStatus PLACED
set added [list $branch]
set touched [list $sample_net $branch_net]

# One AND2 per commit slot
#
# The slot's flag register takes commit_take through a gate a level or two
# in front of its D input. That gate's take input is moved onto an AND2 of
# commit_take and sample_ok, placed beside the gate. Each AND2 drives a
# single input a few microns away, so the smallest size serves.
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
foreach slot {0 1} {
  set flag [[net_driver [find_net "u_sequencer/commit_write_flag\\\[$slot\\\]"]] getInst]
  set take_net [find_net "u_sequencer/commit_take\\\[$slot\\\]"]
  set pins [cone_inputs_on [$flag findITerm D] $take_net 2]
  if {[llength $pins] != 1} {
    error "[llength $pins] inputs on [$take_net getName] in front of [$flag getName]/D, one expected"
  }
  set pin [lindex $pins 0]
  set gate [$pin getInst]

  set name u_sequencer/eco_commit_flag_$slot
  set and [odb::dbInst_create $block $and_master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $pin disconnect
  [$and findITerm A] connect $take_net
  [$and findITerm B] connect $branch_net
  [$and findITerm X] connect $out
  $pin connect $out
  lassign [$gate getLocation] x y
  $and setLocation $x $y
  $and setPlacementStatus PLACED
  lappend added $and
  lappend touched $take_net $out
  puts "eco: slot $slot, [$gate getName]/[[$pin getMTerm] getName] ([[$gate getMaster] getName]) in front of\
    [$flag getName]/D now on $name"
}
global_connect

# Only the added cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s at (%.2f, %.2f) um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Wires of the changed nets are routed anew
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/late_eco_congestion.rpt

set route_args [list -output_drc $build/reports/late_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/late_eco_antennas.txt

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# What the ECO changed against its start
set cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend cells [$inst getName]
  }
}
set report [open $build/reports/late_eco.txt w]
puts $report "start $start"
puts $report "cells_added [llength $cells] [lsort $cells]"
puts $report "nets_rerouted [llength $touched] [lsort [lmap net $touched {$net getName}]]"
close $report

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final_pg.v
