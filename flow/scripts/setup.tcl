# Corners and Liberty views shared by every stage

set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams $::env(SRAMS)
set build $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
file mkdir $build/reports

# A view of one corner is written from a session holding that corner alone
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cells sram_suffix
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/$sram$sram_suffix.lib
  }

  # Hardened partition, when the top is built
  if {[info exists ::env(BLOCK_DIR)]} {
    read_liberty -corner $corner $::env(BLOCK_DIR)/audio_part_$corner.lib
  }
}

set_thread_count $::env(NUM_CORES)

# Cells kept out of synthesis' reach: the clock gates go in only through
# their wrapper, and every register maps to the scan twin of sg13g2_dfrbpq_1
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

if {$design eq "audio_part"} {
  set sram_patterns {u_coef/* u_hist0/* u_hist1/*}
} else {
  set sram_patterns {u_bank0/* u_bank1/* u_bank2/* u_bank3/* u_part0 u_part1 u_part2 u_part3}
}

# The one macro instance whose name matches
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Cell count and area by unit, buffers and tie cells left out
proc report_cells_by_unit {path} {
  set block [ord::get_db_block]
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[regexp {^sg13g2_(buf|tie)} $cell]} {
      continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {[$master isBlock]} {
      set unit "$unit (macro)"
    } elseif {[string first / [$inst getName]] < 0} {
      set unit (top)
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set flop [regexp {^sg13g2_s?df} $cell]
    dict update units $unit entry {
      if {![info exists entry]} {
        set entry {0 0 0.0}
      }
      lassign $entry count flops sum
      set entry [list [incr count] [expr {$flops + $flop}] [expr {$sum + $area}]]
    }
  }
  set report [open $path w]
  puts $report [format "%-24s %8s %8s %12s" unit cells flops area_um2]
  set totals {0 0 0.0}
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count flops sum
    puts $report [format "%-24s %8d %8d %12.0f" $unit $count $flops $sum]
    if {![string match "*(macro)" $unit]} {
      lassign $totals all_count all_flops all_area
      set totals [list [expr {$all_count + $count}] [expr {$all_flops + $flops}] [expr {$all_area + $sum}]]
    }
  }
  puts $report [format "%-24s %8d %8d %12.0f" "standard cells" {*}$totals]
  close $report
}

# Hold the registers that capture SRAM read data beside their pins, just
# outside the halo; returns them
proc hold_read_capture {patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round(12.0 * $dbu)}]
  set held {}
  foreach pattern $patterns {
    set macro [find_macro $pattern]
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin yMax] > [$box yMax] - $dbu} {
        set y [expr {[$box yMax] + $reach}]
      } elseif {[$pin xMax] > [$box xMax] - $dbu} {
        set x [expr {[$box xMax] + $reach}]
      } else {
        set x [expr {[$box xMin] - $reach - 17000}]
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
    }
  }
  puts "place: [llength $held] read capture registers held beside their pins"
  return $held
}

# Hold each port buffer against its pin; returns them
proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {min(max([$pin xMin], [$die xMin] + 25000), [$die xMax] - 25000)}]
    set y [expr {min(max([$pin yMin], [$die yMin] + 25000), [$die yMax] - 25000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts "place: [llength $held] port buffers held at their pins"
  return $held
}

# Free the scan enable in a flow session
#
# The enable is constant in every sign-off mode, so paths from it are never
# checked there. It is freed only so that the shift paths into the scan
# inputs get hold repair along with the functional ones, and the paths from
# the enable itself stay out of repair.
proc free_scan_enable {} {
  unset_case_analysis [get_ports test_scan_en]
  set_false_path -from [get_ports test_scan_en]
}

# Liberty's fanout limit of 8, which repair_design reads only from the SDC
proc design_rules {} {
  set_max_fanout 8 [current_design]
}

# Move each tie cell that drives a single macro pin beside that pin, just
# outside the halo, so the constant's wire stays short; legalisation follows
proc place_macro_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(12.0 * $dbu)}]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        set tie [$other getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
          continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$y >= [$box yMax] - $dbu} {
          set y [expr {[$box yMax] + $reach}]
        } elseif {$y <= [$box yMin] + $dbu} {
          set y [expr {[$box yMin] - $reach - 4000}]
        } elseif {$x >= [$box xMax] - $dbu} {
          set x [expr {[$box xMax] + $reach}]
        } else {
          set x [expr {[$box xMin] - $reach - 2000}]
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "place: $moved macro tie cells moved beside their pins"
}
