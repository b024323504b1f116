# One round of timing and electrical repair on a routed database of either
# level, on its own extracted parasitics, with incremental routing

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
source flow/scripts/parasitics.tcl
set tag $::env(ECO_TAG)
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
design_rules
source $platform_dir/setRC.tcl

# Repair buffers drive routed wires of up to a millimetre here, which an
# sg13g2_buf_1 took at 1.4 ns of slew in an earlier run
set_dont_use [concat $dont_use sg13g2_buf_1]
set_propagated_clock [all_clocks]
free_scan_enable

if {$design eq "audio_part"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# Parasitics of the routed wires, by corner
read_corner_spefs $build/$tag

# The port delays count from the register nearest the mean clock arrival,
# which is picked when the SDC is read, so it is read again on the
# extracted parasitics, as the sign-off reads it
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
design_rules
free_scan_enable

# Every cell as it stands, to find what the repair touched
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Antenna diodes go in ahead of the repair, so their loads count
remove_fillers
global_route -start_incremental
if {[check_antennas]} {
  repair_antennas
}
# The repair sizes on its own estimates of the changed wires, which read
# low: after three rounds of run P5, 15 pins still stood up to 15% over
# their slew limit and 27% over their capacitance limit on the extracted
# wires, so the repair aims 20% under both
repair_design -slew_margin 20 -cap_margin 20
# The top times its partitions through their views, whose clock pin lumps
# the partition's internal clock wire: flat, the paths from partition
# outputs into the banks read hold 0.07 ns worse than against the views at
# the fast corner (run T4), so the top repairs hold to a wider margin
if {$design eq "audio_shuffle"} {
  set hold_margin 0.11
} else {
  set hold_margin 0.04
}

# Hold delay cells that the routed hold no longer needs, on failing setup
# paths. Hold repair before routing works on estimated wires with a wider
# margin and may break setup to do it; in run P6 each scan input of the
# partition kept an sg13g2_dlygate4sd3_1 of 0.62 ns (slow corner) with
# +0.285 ns of routed hold slack through it, where the cell itself gave
# 0.235 ns.
proc hold_report {pin} {
  set ::eco_hold_pin $pin
  sta::with_output_to_variable text {
    report_checks -path_delay min -through $::eco_hold_pin -corner fast -digits 4
  }
  return $text
}
# Each hold delay cell on a failing setup path takes the fastest cell of the
# ladder that keeps its hold slack at the margin, on the same wires; with
# none it stays as it is. remove_buffers keeps a buffer on a port net, where
# the partition's sit. The paths are read out in full first, since a report
# in between frees them.
proc hold_slack {pin} {
  set text [hold_report $pin]
  if {![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
    return ""
  }
  return $slack
}
proc faster_hold_cells {stage hold_margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -corner slow] {
    foreach pin [[$path_end path] pins] {
      if {$pin eq "NULL"} {
        continue
      }
      set name [get_full_name $pin]
      if {![regexp {^(.*)/X$} $name -> inst_name] || [dict exists $candidates $inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        dict set candidates $inst_name $name
      }
    }
  }
  set swapped 0
  dict for {inst_name name} $candidates {
    set inst [$block findInst $inst_name]
    set original [$inst getMaster]
    set before_slack [hold_slack [get_pins $name]]
    if {$before_slack eq ""} {
      puts "eco: $inst_name kept, no hold path read through it"
      continue
    }
    set chosen ""
    foreach cell {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
      if {$cell eq [$original getName]} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set slack [hold_slack [get_pins $name]]
      if {$slack ne "" && $slack >= $hold_margin} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      $inst swapMaster $original
    } else {
      incr swapped
      puts [format "eco: %s %s -> %s, hold slack %.3f -> %.3f ns" $inst_name [$original getName] $chosen $before_slack $slack]
    }
  }
  puts "eco: $stage, $swapped of [dict size $candidates] hold delay cells on failing setup paths made faster"
}
faster_hold_cells "before the setup repair" $hold_margin

repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
# The hold repair takes sg13g2_dlygate4sd3_1 even for a few picoseconds and
# may break setup with it: on the clean build's partition one round put one
# on a scan input for a hold deficit of 0.04 ns and left setup at -0.45 ns.
# Its cells on failing setup paths are trimmed the same way.
faster_hold_cells "after the hold repair" $hold_margin
report_stage_timing ${tag}_repaired

# Only new and resized cells move while the rest stays locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added, resized or moved"

# Wires of every net on a changed cell are routed anew
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/${tag}_congestion.rpt

set route_args [list -output_drc $build/reports/${tag}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/${tag}_antennas.txt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
