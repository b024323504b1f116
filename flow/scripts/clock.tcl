# Clock tree procedures: macro clock pins hung on the built tree ahead of the registers

# Late rise arrival of a pin at one corner, in ns
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set best {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock key_corner edge
    if {$key_corner eq $corner && $edge eq "rise"} {
      set best $time
    }
  }
  if {$best eq ""} {
    error "no clock arrival at [get_full_name $pin] for corner $corner"
  }
  return [expr {$best * 1e9}]
}

# Mean register clock arrival at one corner, macros left out, in ns
proc mean_register_arrival {corner} {
  set sum 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no register clock arrivals at corner $corner"
  }
  return [expr {$sum / $count * 1e9}]
}

# Take the clock pins of the macros that match off their nets; returns
# {iterm net} pairs
proc detach_sram_clocks {patterns} {
  set detached {}
  foreach pattern $patterns {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK clk}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# Clock buffers of the built tree with room for one more load:
# {instance x y arrival_ns}, arrival at the slow corner
proc tree_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getITerms]] > 8} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $inst $x $y [pin_arrival [get_pins [$inst getName]/X] slow]]
  }
  return $taps
}

# Delay stage masters for the macro clock branches, shortest first
set delay_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# A delay stage and a buffer beside the macro pin, driven from the tree
# buffer whose arrival plus the estimated branch delay comes nearest the
# wanted arrival; returns the delay stage
proc connect_macro_clock {iterm wanted taps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap inst x y arrival
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set estimate [expr {$arrival + 0.35 + 0.0006 * $distance}]
    set cost [expr {abs($estimate - $wanted) + 0.0004 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} {
    error "no clock tree buffer can take the clock of [[$iterm getInst] getName]"
  }

  set macro [$iterm getInst]
  set name sram_clock_[string map {/ _} [$macro getName]]_[[$iterm getMTerm] getName]
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set box [$macro getBBox]
    set reach [expr {round(14.0 * $dbu)}]
    if {$py <= [$box yMin] + $dbu} {
      set x $px
      set y [expr {[$box yMin] - $reach}]
    } elseif {$py >= [$box yMax] - $dbu} {
      set x $px
      set y [expr {[$box yMax] + $reach}]
    } elseif {$px <= [$box xMin] + $dbu} {
      set x [expr {[$box xMin] - $reach - 5000}]
      set y $py
    } else {
      set x [expr {[$box xMax] + $reach}]
      set y $py
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::delay_masters 0]] ${name}_delay]
    set inner [odb::dbNet_create $block ${name}_inner]
    set outer [odb::dbNet_create $block ${name}_net]
    $inner setSigType CLOCK
    $outer setSigType CLOCK
    [$delay findITerm X] connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
    $iterm connect $outer
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
  set delay [$block findInst ${name}_delay]
  set input [$delay findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[[lindex $best 0] findITerm X] getNet]
  return $delay
}

# Hang every detached macro clock pin so that it arrives its advance (ns,
# slow corner) ahead of the mean register; advances is one figure for all
# or a dict by instance name. Each branch is a tree tap, a delay stage and a
# buffer. The tap is picked by estimate, then every delay stage is tried and
# the one nearest the wanted arrival is kept, the aim being 30 ps early
# since a short advance costs hold.
proc hang_sram_clocks {detached advances} {
  set mean [mean_register_arrival slow]
  set wanted {}
  foreach pair $detached {
    lassign $pair iterm net
    set name [[$iterm getInst] getName]
    set advance [expr {[string is double -strict $advances] ? $advances : [dict get $advances $name]}]
    dict set wanted $iterm [expr {$mean - $advance}]
    puts [format "clock: mean register arrival %.3f ns, %s wanted at %.3f ns" $mean $name [dict get $wanted $iterm]]
  }
  set stages {}
  set taps [tree_taps]
  foreach pair $detached {
    lassign $pair iterm net
    lappend stages [connect_macro_clock $iterm [dict get $wanted $iterm] $taps]
  }
  detailed_placement

  # Every delay stage in turn
  set misses {}
  foreach master $::delay_masters {
    foreach stage $stages {
      $stage swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    foreach pair $detached stage $stages {
      lassign $pair iterm net
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set error [expr {[pin_arrival $pin slow] - [dict get $wanted $iterm]}]
      dict lappend misses $stage [list [expr {abs($error + 0.03)}] $master $error]
    }
  }

  # The nearest of each
  set worst 0.0
  foreach pair $detached stage $stages {
    lassign $pair iterm net
    lassign [lindex [lsort -real -index 0 [dict get $misses $stage]] 0] miss master error
    $stage swapMaster [[ord::get_db] findMaster $master]
    puts [format "clock: %s/%s %+.3f ns from the wanted, through %s and %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $error [[[$stage findITerm A] getNet] getName] $master]
    set worst [expr {max($worst, $miss)}]
  }
  detailed_placement
  estimate_parasitics -placement
  return $worst
}

# Advance of each macro clock pin against the mean register, both corners
proc report_sram_advance {detached path} {
  global corners
  set report [open $path w]
  puts $report [format "%-28s %-6s %10s %10s %10s" pin corner macro_ns mean_ns advance_ns]
  foreach corner $corners {
    set mean [mean_register_arrival $corner]
    foreach pair $detached {
      lassign $pair iterm net
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set arrival [pin_arrival [get_pins $name] $corner]
      puts $report [format "%-28s %-6s %10.3f %10.3f %10.3f" $name $corner $arrival $mean [expr {$mean - $arrival}]]
    }
  }
  close $report
}

# Worst slacks and paths of a stage
proc report_stage_timing {stage} {
  global build
  set timing [open $build/reports/${stage}_timing.txt w]
  puts $timing "wns_slow_ns [format %.3f [worst_slack -max -corner slow]]"
  puts $timing "tns_slow_ns [format %.3f [total_negative_slack -max -corner slow]]"
  puts $timing "whs_fast_ns [format %.3f [worst_slack -min -corner fast]]"
  puts $timing "ths_fast_ns [format %.3f [total_negative_slack -min -corner fast]]"
  puts $timing "whs_slow_ns [format %.3f [worst_slack -min -corner slow]]"
  close $timing
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/reports/${stage}_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
    >> $build/reports/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.txt
}
