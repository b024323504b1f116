# Final database of either level: netlist, DEF, parasitics and timing reports

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
source flow/scripts/parasitics.tcl
read_db $build/6_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
global_connect

# Gates that the ECO's rerouted nets bring near the cumulative antenna limit
# get diodes of their own (car_diodes.tcl), twice at most
source flow/scripts/car_diodes.tcl
if {$design eq "audio_part"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
} else {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}
set route_args [list -output_drc $build/reports/final_car_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
set added 0
for {set round 0} {$round < 2} {incr round} {
  set count [repair_cumulative_antennas final_$round 10 $route_args]
  if {$count == 0} {
    break
  }
  incr added $count
}
if {$added > 0} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
# Nets that the sign-off's DRC faulted on an earlier build of this layout
source flow/scripts/reroute_nets.tcl
reroute_listed_nets flow/$design/reroute_nets.txt \
  [list -output_drc $build/reports/final_reroute_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]

check_antennas -report_file $build/reports/final_antennas.txt

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final_pg.v

# Parasitics from the platform's extraction rules, by corner
write_corner_spefs $build/6_final
read_corner_spefs $build/6_final

# The port delays count from the register nearest the mean clock arrival,
# which is picked when the SDC is read, so it is read again on the
# extracted parasitics, as the sign-off reads it
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

report_stage_timing final

# Slack of the worst endpoints, to hold against the sign-off's
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -format end -digits 4 \
  > $build/reports/final_endpoints_setup.txt
report_checks -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 -format end -digits 4 \
  > $build/reports/final_endpoints_hold.txt
set means [open $build/reports/final_clock_mean.txt w]
foreach corner $corners {
  puts $means [format "%s %.3f" $corner [mean_register_arrival $corner]]
}
close $means
report_clock_skew > $build/reports/final_skew.txt
report_cells_by_unit $build/reports/final_cells.txt
report_design_area > $build/reports/final_area.txt

# Clock network cells by master, and hold buffers by the mode whose paths
# they serve: a buffer whose loads, through further hold buffers, are scan
# inputs serves shift
proc serves_scan {net} {
  foreach bterm [$net getBTerms] {
    if {[string match test_scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[$load getMTerm] getName] eq "SCD"} {
      return 1
    }
    set inst [$load getInst]
    if {[string match hold* [$inst getName]] && [serves_scan [[$inst findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set clock_cells {}
set hold_counts {func 0 shift 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      dict update clock_cells [$master getName] entry {
        if {![info exists entry]} {
          set entry {0 0.0}
        }
        set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
      }
    }
    if {[string match hold* [$inst getName]]} {
      dict incr hold_counts [expr {[serves_scan $net] ? "shift" : "func"}]
    }
  }
}
set report [open $build/reports/final_clock_cells.txt w]
set count 0
set sum 0.0
dict for {master entry} $clock_cells {
  puts $report [format "%-24s %6d %10.0f" $master {*}$entry]
  incr count [lindex $entry 0]
  set sum [expr {$sum + [lindex $entry 1]}]
}
puts $report [format "%-24s %6d %10.0f" "clock cells" $count $sum]
puts $report "hold buffers: [dict get $hold_counts func] on functional paths, [dict get $hold_counts shift] on scan inputs"
close $report
