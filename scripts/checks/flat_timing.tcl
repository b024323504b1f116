# One mode and corner of the flat timing run, the four partitions linked into the top

set corner $::env(FLAT_CORNER)
set ideal $::env(FLAT_IDEAL)
set prefix $::env(FLAT_REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries of the corner
set suffixes {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
lassign [dict get $suffixes $corner] cells sram_suffix

# The standard cells come from the flow's platform, as the flow and the
# sign-off read them. The kit's own copy is a later revision (0.1.4 against
# 0.1.3) whose cells read 1% to 8% slower: on build C6 it put the top's
# worst path at -0.212 ns, which the sign-off and this run with the
# platform's copy both time at +0.076 ns.
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/$sram$sram_suffix.lib
}

# Netlists and parasitics
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design audio_shuffle

set parts [get_cells u_part*]
if {[llength $parts] != 4} {
  error "found [llength $parts] partition instances, not 4"
}
foreach part $parts {
  if {[get_property $part ref_name] ne "audio_part"} {
    error "[get_full_name $part] is not an audio_part"
  }
}

# The corner's own SPEF of each level, written beside the nominal one with
# the sign-off's capacitance scale
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef [file rootname $::env(FLAT_TOP_SPEF)]_$corner.spef
  set part_spef [file rootname $::env(FLAT_PART_SPEF)]_$corner.spef
  foreach spef [list $top_spef $part_spef] {
    if {![file exists $spef]} {
      error "no parasitics of corner $corner: $spef"
    }
  }
  read_spef $top_spef
  foreach part $parts {
    read_spef -path [get_full_name $part] $part_spef
  }

  # Every net with a load must have its parasitics. Unused macro outputs
  # and spare cells have none.
  report_parasitic_annotation -report_unannotated > ${prefix}_unannotated.txt
  set stream [open ${prefix}_unannotated.txt]
  set missing 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^Found ([0-9]+) partially} $line -> partial] && $partial > 0} {
      error "$partial nets partially annotated, see ${prefix}_unannotated.txt"
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
        incr missing
      }
    }
  }
  close $stream
  if {$missing} {
    error "$missing driven nets without parasitics, see ${prefix}_unannotated.txt"
  }
}

# Constraints of the mode
#
# With the tree marked as built, the SDC counts the port budgets from the
# mean register arrival.
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]

  # The port budgets count from the register nearest the mean clock
  # arrival. Timed alone, the top sees only its own registers (a partition
  # is a macro there); flat, the partitions' 36,800 registers join the mean
  # and the pick falls on one inside a partition, whose clock runs 0.25 ns
  # apart from the top's at the fast corner (run T4). The top's own pick
  # is made here as at_mean_arrival makes it, over the top's registers, and
  # the SDC read again with it.
  lassign [::clock_arrival::measure clk] name pins means
  set own {}
  set sums {}
  dict for {pin corners} $pins {
    if {[string match u_part* [get_full_name $pin]]} {
      continue
    }
    dict set own $pin $corners
    dict for {key time} $corners {
      dict incr counts $key
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $time}]
    }
  }
  if {![dict size $own]} {
    error "no register of the top's own to count the port budgets from"
  }
  set best ""
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {key time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $sums $key] / [dict get $counts $key]))}]
    }
    if {$best eq "" || $off < $best_off || ($off == $best_off && [get_full_name $pin] < [get_full_name $best])} {
      set best $pin
      set best_off $off
    }
  }
  if {$best eq ""} {
    error "no upright register of the top's own to count the port budgets from"
  }
  set ::port_reference_pin [get_full_name $best]
  puts "PORT REFERENCE $::port_reference_pin ([llength [dict keys $own]] of [llength [dict keys $pins]] registers)"
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
}

# Whole design
set figures [list \
  setup_wns [worst_slack -max] setup_tns [sta::total_negative_slack -max] \
  hold_wns [worst_slack -min] hold_tns [sta::total_negative_slack -min]]
puts "FIGURES $figures"
report_checks -path_delay max -format full_clock -digits 3 > ${prefix}_worst_setup.txt
report_checks -path_delay min -format full_clock -digits 3 > ${prefix}_worst_hold.txt

# Paths across a partition boundary, the scan ports apart because their
# input and output delays hide every other crossing
set crossings {}
foreach direction {input output} {
  foreach pin [get_pins -filter "direction == $direction" u_part*/*] {
    set group [expr {$direction eq "input" ? "into" : "out_of"}]
    if {[string match test_scan_* [get_property $pin name]]} {
      set group scan_$group
    }
    dict lappend crossings $group $pin
  }
}
set file [open ${prefix}_crossing.txt w]
foreach check {setup hold} delay {max min} {
  dict for {direction pins} $crossings {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    puts $file "# $check, paths $direction a partition"
    foreach end $ends {
      puts $file [format "%9.3f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    if {[llength $ends]} {
      set worst [lindex $ends 0]
      puts [format "CROSSING %s %s %.3f %s -> %s" $check $direction [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    } else {
      puts "CROSSING $check $direction none"
    }
  }
}
close $file

# Top side of the partition port budgets, func at the slow corner
#
# For a partition input, the latest arrival after the clock at the SDC's
# reference register, taken at the first cell input inside the partition. For
# an output, how long before the next edge after that clock, less the setup
# uncertainty, the partition's driver must switch, which is how the
# partition's output delay counts. Hierarchical pins are not path points, so
# both figures include the partition's own wire at the pin, a few ps too
# many. The worst of the four partitions is set beside the partition SDC's
# figure in the run records.
if {!$ideal && $::env(FLAT_TOP_SPEF) ne "" && $corner eq "slow" && [regexp {func} [file tail $::env(FLAT_SDC)]]} {
  set reference [get_pins $::port_reference_pin]
  set latest [::clock_arrival::edges [lindex [$reference vertices] 0] rise max]
  if {![dict size $latest]} {
    error "no clock arrival at the port reference $::port_reference_pin"
  }
  set reference_time [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $latest]]]
  set period [get_property [get_clocks clk] period]
  set uncertainty 0.26
  puts [format "PORT REFERENCE TIME %.3f" $reference_time]
  foreach pin [get_pins u_part*/*] {
    set name [get_property $pin name]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "PORT $direction [get_full_name $pin] untimed"
      continue
    }
    # The slack is the same at every point of a path, so the latest arrival
    # the path allows at a point is its arrival there plus the slack
    set inside "[get_full_name [$pin instance]]/"
    set end [lindex $ends 0]
    set figure ""
    foreach point [get_property $end points] {
      if {[string first $inside [get_full_name [get_property $point pin]]] != 0} {
        continue
      }
      set arrival [get_property $point arrival]
      if {$direction eq "input"} {
        if {$figure eq ""} {
          set figure [expr {$arrival - $reference_time}]
        }
      } else {
        set figure [expr {$reference_time + $period - $uncertainty - ($arrival + [get_property $end slack])}]
      }
    }
    if {$figure eq ""} {
      error "no point inside [get_full_name [$pin instance]] on the worst path through [get_full_name $pin]"
    }
    puts [format "PORT %s %s %.3f" $direction [get_full_name $pin] $figure]
  }
}
puts "SESSION DONE"
