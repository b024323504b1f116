# Scan replacement and stitching on the database. The swap runs before the
# power grid is built, because scan_replace crashes on IHP once it exists.

set scan_flop sg13g2_sdfrbpq_1
set plain_flop sg13g2_dfrbpq_1
set scan_chains 4

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_flop} {
      lappend found $inst
    }
  }
  return $found
}

# Swap every plain flop for its scan twin, SCE on test_scan_en, SCD open
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_flop]
  set enable [$block findNet test_scan_en]
  set swapped 0
  set others {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ne $::plain_flop} {
      if {[regexp {^sg13g2_(df|dl|sdf)} $name] && $name ne $::scan_flop} {
        lappend others "[$inst getName] ($name)"
      }
      continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D RESET_B Q} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SCE] connect $enable
    incr swapped
  }
  if {[llength $others]} {
    error "registers without a scan twin: [lrange $others 0 9]"
  }
  puts "scan: $swapped flops swapped to $::scan_flop"
  return $swapped
}

# Stitch the flops into balanced chains by location
#
# The flops are split into one vertical slice per chain with equal counts,
# and each slice into a west and an east column. A chain snakes south
# through bands of its west column and back north through its east column,
# so it starts and ends near the pins on the north edge.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set chains $::scan_chains

  # Where the level asks for it (scan_end_at_pin), each chain ends on the
  # eligible register nearest its scan-out pin, taken out before the slices
  # are cut. Only the shift path then makes the long hop to it.
  set pin_ends {}
  if {[info exists ::scan_end_at_pin] && $::scan_end_at_pin} {
    for {set chain 0} {$chain < $chains} {incr chain} {
      set box [[$block findBTerm "test_scan_out\[$chain\]"] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set by_distance {}
      foreach flop $flops {
        lappend by_distance [list [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}] $flop]
      }
      set chosen ""
      foreach candidate [lsort -integer -index 0 $by_distance] {
        set flop [lindex $candidate 1]
        if {![samples_port [lindex $flop 0]] && ![gated_end [lindex $flop 0]]} {
          set chosen $flop
          break
        }
      }
      if {$chosen eq ""} {
        error "scan: no register can end chain $chain"
      }
      lappend pin_ends $chosen
      set flops [lsearch -all -inline -not -exact $flops $chosen]
    }
  }

  set count [llength $flops]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set band [expr {max(3780, int(sqrt($core_area / max($count, 1))))}]

  set flops [lsort -integer -index 1 $flops]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set slice [lrange $flops $first $last]
    set half [expr {[llength $slice] / 2}]
    set west [lrange $slice 0 [expr {$half - 1}]]
    set east [lrange $slice $half end]

    set order {}
    foreach column [list $west $east] direction {down up} {
      set bands {}
      foreach flop $column {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
      }
      set keys [lsort -integer [dict keys $bands]]
      if {$direction eq "down"} {
        set keys [lreverse $keys]
      }
      set step 0
      foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {$step % 2} {
          set row [lreverse $row]
        }
        lappend order {*}$row
        incr step
      }
    }

    if {[llength $pin_ends]} {
      lappend order [lindex $pin_ends $chain]
    }

    # A chain must not end on a register that samples an input port, such
    # as the first stage of the reset pipeline, since the crossing check
    # then sees that stage fan out to a port
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && ([samples_port [lindex $order $end 0]] || [gated_end [lindex $order $end 0]])} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
        [list [lindex $order $end]]]
    }

    # Port buffers at both ends
    set scan_in [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
    set scan_out [$block findBTerm "test_scan_out\[$chain\]"]
    set previous [scan_port_buffer $block scan_in_buffer_$chain $scan_in]
    set length 0
    set wire 0
    set last_xy {}
    foreach flop $order {
      lassign $flop inst x y
      set iterm [$inst findITerm SCD]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous
      }
      if {[llength $last_xy]} {
        set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
      }
      set last_xy [list $x $y]
      incr length
    }
    scan_out_buffer $block scan_out_buffer_$chain $previous $scan_out
    lappend report [list $chain $length [expr {$wire / 1000.0}]]
  }
  return $report
}

# Whether a register is behind a clock gate, where the level asks for chain
# ends on the ungated tree (scan_end_ungated). The end register drives a
# scan-out port and so counts among the port registers, whose skew the
# sign-off limits, and a gated leaf can arrive 0.8 ns after the mean (run T8).
proc gated_end {inst} {
  if {![info exists ::scan_end_ungated] || !$::scan_end_ungated} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Whether a register's data input comes from an input port, straight or
# through one buffer
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set input [[[$iterm getInst] findITerm A] getNet]
      return [expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}]
    }
  }
  return 0
}

# The net behind the scan-in port's buffer, with a new buffer if it has none
proc scan_port_buffer {block name port_net} {
  set loads [$port_net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  place_near $buffer [lindex [$port_net getBTerms] 0]
  return $net
}

# Drive the scan-out port from the last flop through a buffer. Whatever
# drove it before, a tie cell from the RTL's constant, is removed.
proc scan_out_buffer {block name from port} {
  set port_net [$port getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set buffer $driver
    } else {
      remove_tie $driver
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm X] connect $port_net
  } else {
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        remove_tie [$iterm getInst]
      }
    }
  }
  [$buffer findITerm A] connect $from

  # Beside the last flop, so that the long wire hangs on the buffer and gets
  # its repeaters from repair_design
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      $buffer setLocation [$box xMax] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
  }
}

proc remove_tie {inst} {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    error "scan-out port driven by [$inst getName], not by a tie cell"
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] - 20000}]
  $inst setPlacementStatus PLACED
}
