# Repeaters on the long top nets, planned by distance after global placement
#
# In run T3 repair left long top nets (scan, house strobes, configuration,
# crossbar buses, partition pins) on small buffers sized on placement
# wires, and one sg13g2_buf_1 drove 0.39 pF of routed wire at 2.46 ns of
# slew. Here every net whose loads lie more than repeater_reach from the
# driver gets a line of repeaters before repair: along x through the
# channel north of the banks (the only rows that run the whole strip), one
# sg13g2_buf_4 every repeater_step, and each group of loads hangs on the
# repeater nearest to it. Repair may size them up, and the stages take no
# sg13g2_buf_1 and remove no buffers in their setup repair.

set repeater_cell sg13g2_buf_4
set repeater_step 500.0
set repeater_reach 600.0
set repeater_max_loads 24

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc term_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads in groups along x, a new group where the gap to the last load is
# over 150 um; returns {centre_x centre_y terms} for each
proc load_groups {loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {round(150.0 * $dbu)}]
  set points {}
  foreach term $loads {
    lappend points [list {*}[term_point $term] $term]
  }
  set groups {}
  set current {}
  set last ""
  foreach point [lsort -integer -index 0 $points] {
    if {$last ne "" && [lindex $point 0] - $last > $gap} {
      lappend groups $current
      set current {}
    }
    lappend current $point
    set last [lindex $point 0]
  }
  lappend groups $current
  set result {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach point $group {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend result [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] [lmap point $group {lindex $point 2}]]
  }
  return $result
}

proc plan_repeaters {} {
  global repeater_cell repeater_step repeater_reach repeater_max_loads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $repeater_cell]
  set step [expr {round($repeater_step * $dbu)}]
  set reach [expr {round($repeater_reach * $dbu)}]

  # Height of the channel north of the banks
  set core [$block getCoreArea]
  set bank_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bank* [$inst getName]]} {
      set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
    }
  }
  set channel_y [expr {($bank_top + [$core yMax]) / 2}]

  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > $repeater_max_loads + 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set loads {}
    set skip 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk A_CLK B_CLK}} {
        set skip 1
      }
      lappend loads $iterm
    }
    foreach bterm [$net getBTerms] {
      if {$bterm ne $driver} {
        lappend loads $bterm
      }
    }
    if {$skip || ![llength $loads]} {
      continue
    }
    lassign [term_point $driver] dx dy
    set far 0
    foreach term $loads {
      lassign [term_point $term] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far > $reach} {
      lappend nets [list $net $driver $loads]
    }
  }

  set count 0
  foreach entry $nets {
    lassign $entry net driver loads
    lassign [term_point $driver] dx dy
    set groups [load_groups $loads]
    foreach side {west east} {
      set mine {}
      foreach group $groups {
        set x [lindex $group 0]
        if {($side eq "west") == ($x < $dx)} {
          lappend mine $group
        }
      }
      if {![llength $mine]} {
        continue
      }

      # Repeater sites along the path up or down to the channel, then
      # along it to the farthest group
      set end [lindex $mine [expr {$side eq "west" ? 0 : "end"}] 0]
      set far 0
      foreach group $mine {
        lassign $group x y
        set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
      }
      if {$far <= $reach} {
        continue
      }
      set rise [expr {abs($channel_y - $dy)}]
      set length [expr {$rise + abs($end - $dx)}]
      set sites {}
      for {set at $step} {$at < $length - $step / 4} {incr at $step} {
        if {$at <= $rise} {
          lappend sites [list $dx [expr {$dy + ($channel_y > $dy ? $at : -$at)}]]
        } else {
          lappend sites [list [expr {$dx + ($side eq "east" ? 1 : -1) * ($at - $rise)}] $channel_y]
        }
      }
      if {![llength $sites]} {
        continue
      }

      # Each group to the nearest site along the line, or to the driver
      set nodes [list [list $dx $dy $net]]
      set upstream $net
      set index 0
      foreach site $sites {
        lassign $site x y
        set name [string map {/ _ \\ {} [ _ ] _} [$net getName]]_${side}_repeater_$index
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_net]
        [$inst findITerm A] connect $upstream
        [$inst findITerm X] connect $out
        lappend nodes [list $x $y $out]
        set upstream $out
        incr index
        incr count
      }
      foreach group $mine {
        lassign $group gx gy terms
        set best ""
        set best_distance 0
        foreach node $nodes {
          lassign $node x y node_net
          set distance [expr {abs($x - $gx) + abs($y - $gy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $node_net
            set best_distance $distance
          }
        }
        if {$best eq $net} {
          continue
        }
        foreach term $terms {
          $term disconnect
          $term connect $best
        }
      }
    }
  }
  puts "repeaters: $count $repeater_cell on [llength $nets] nets with loads over $repeater_reach um from the driver"
}
