# Placement guides for the slot crossbar of the top
#
# The crossbar talks to all eight formatters and all four banks, so the
# wirelength-driven placer packs its requesters and bank arbiters into one
# block beside the pins of u_bank1, where the global route of run T3 left
# its overflow, and every formatter and bank then reaches it across the
# strip. For global placement only, each output's requester (slot table,
# request registers, word multiplexer) is fenced beside its stream's pins
# on the north edge, and each bank's arbiter beside the bank's pins in the
# gap west of it. The fences are removed before legalisation, so repair,
# clock and diode cells later see no regions.

# Output or bank of each crossbar cell: named cells by their generate
# block, the rest by the most common label among the cells they share a
# net with, spread over a few rounds
proc crossbar_labels {} {
  set block [ord::get_db_block]
  set labels {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_crossbar/g_output\\?\[(\d)\\?\]} $name -> index]} {
      dict set labels $name output$index
    } elseif {[regexp {^u_crossbar/g_bank\\?\[(\d)\\?\]\.u_arbiter/} $name -> index]} {
      dict set labels $name bank$index
    } elseif {[regexp {^g_stream\\?\[(\d)\\?\]\.u_formatter/} $name -> index]} {
      dict set labels $name output$index
    } elseif {[string match u_crossbar/* $name]} {
      lappend free $inst
    }
  }

  for {set round 0} {$round < 6} {incr round} {
    set found {}
    foreach inst $free {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 12} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $labels $name]} {
            dict incr votes [dict get $labels $name]
          }
        }
      }
      if {[dict size $votes]} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set found [$inst getName] $best
      }
    }
    set rest {}
    foreach inst $free {
      if {![dict exists $found [$inst getName]]} {
        lappend rest $inst
      }
    }
    set free $rest
    set labels [dict merge $labels $found]
  }
  return $labels
}

proc guide_box {name x0 y0 x1 y1 members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {max([$core xMin], round($x0 * $dbu))}]
  set x1 [expr {min([$core xMax], round($x1 * $dbu))}]
  set y0 [expr {max([$core yMin], round($y0 * $dbu))}]
  set y1 [expr {min([$core yMax], round($y1 * $dbu))}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "guides: %s %d cells, %.0f um2 in %.0f x %.0f um (%.0f%%)" $name [llength $members] $area \
          [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
          [expr {100.0 * $area * $dbu * $dbu / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# Requesters under the north pins of their stream, arbiters west of the
# pins of their bank (all SRAM pins lie in its west 50 um, on the edge
# facing north), both at about 55% density
proc crossbar_guides {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set labels [crossbar_labels]
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_crossbar/* $name] && [dict exists $labels $name]} {
      dict lappend members [dict get $labels $name] $inst
    }
  }

  set height 120.0
  set density 0.55
  for {set index 0} {$index < 8} {incr index} {
    set sum 0.0
    set ports [get_ports "anc_tx${index}_* anc_rx${index}_*"]
    foreach port $ports {
      set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    set centre [expr {$sum / [llength $ports]}]
    set cells [dict get $members output$index]
    set width [expr {[cell_area $cells] / $density / $height}]
    guide_box crossbar_output$index [expr {$centre - $width / 2}] [expr {$core_top - $height}] \
      [expr {$centre + $width / 2}] $core_top $cells
  }
  for {set index 0} {$index < 4} {incr index} {
    set box [[find_macro u_bank$index/*] getBBox]
    set bank_x [expr {[$box xMin] / double($dbu)}]
    set bank_top [expr {[$box yMax] / double($dbu)}]
    set cells [dict get $members bank$index]
    set width [expr {[cell_area $cells] / $density / $height}]
    guide_box crossbar_bank$index [expr {$bank_x - 10.0 - $width}] [expr {$bank_top - $height}] \
      [expr {$bank_x - 10.0}] $bank_top $cells
  }
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc drop_guides {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
