# Holds the placed audio_part to its floorplan, scan and layer targets

source flow/scripts/setup.tcl
set database $build/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend failures $name
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Targets
set utilization_range {0.50 0.58}
set halo 10.0
set channel_range {75.0 95.0}
set pin_region {20.0 261.0}
set capture_distance 120.0
set chains_expected 4
set strip_density 0.60
set top_signal_layer Metal5
set power_pin_layer TopMetal1
set power_layers {Metal1 Metal4 Metal5 TopMetal1}
set orientations {u_coef MX u_hist0 R90 u_hist1 MXR90}

# Outline on the track and row grid, so every copy sees the top's tracks alike
set die [$block getDieArea]
set core [$block getCoreArea]
set width_tracks [expr {[$die dx] / 480.0}]
set height_rows [expr {([$core yMin] - [$die yMin]) / 3780.0}]
result outline [expr {$width_tracks == round($width_tracks) && $height_rows == round($height_rows) && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "die %.2f x %.2f um, %.2f tracks wide, core %.2f rows up" [um [$die dx]] [um [$die dy]] $width_tracks $height_rows]

# Macros: orientation, edges, halos, overlaps, grid
set macros {}
foreach {unit orient} $orientations {
  set inst [find_macro $unit/*]
  dict set macros $unit $inst
  set box [$inst getBBox]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result "macro $unit" [expr {[$inst getOrient] eq $orient && $on_grid && $inside && [$inst isFixed]}] \
    "[$inst getOrient] (want $orient), [$inst getPlacementStatus], inside core $inside, on grid $on_grid"
}
set overlaps 0
foreach {first} [dict values $macros] {
  foreach {second} [dict values $macros] {
    if {$first ne $second} {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr overlaps
      }
    }
  }
}
result "macro overlaps" [expr {!$overlaps}] "[expr {$overlaps / 2}] overlapping pairs"
set coef [dict get $macros u_coef]
set history0 [dict get $macros u_hist0]
set history1 [dict get $macros u_hist1]
set coef_box [$coef getBBox]
set history0_box [$history0 getBBox]
set history1_box [$history1 getBBox]

# Pins face the middle band: u_coef north, u_hist0 east, u_hist1 west
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set distances [list \
    north [expr {[$box yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$box yMin]}] \
    east [expr {[$box xMax] - [$pin xMax]}] west [expr {[$pin xMin] - [$box xMin]}]]
  set side ""
  set least ""
  foreach {name distance} $distances {
    if {$least eq "" || $distance < $least} {
      set side $name
      set least $distance
    }
  }
  return $side
}
foreach {inst want} [list $coef north $history0 east $history1 west] {
  set side [pin_side $inst]
  result "macro pins [$inst getName]" [expr {$side eq $want}] "face $side (want $want)"
}
result "macro edges" [expr {[$coef_box yMin] == [$core yMin] && [$history0_box xMin] == [$core xMin] && [$history1_box xMax] == [$core xMax]}] \
  "u_coef on the south core edge, u_hist0 on the west, u_hist1 on the east"
set channel [um [expr {min([$history0_box yMin], [$history1_box yMin]) - [$coef_box yMax]}]]
result "coef channel" [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] \
  [format "%.1f um between u_coef and the history memories" $channel]

set halo_dbu [expr {round($halo * $dbu)}]
set intruders {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  foreach macro [list $coef $history0 $history1] {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
        [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
      lappend intruders [$inst getName]
    }
  }
}
result keep-outs [expr {![llength $intruders]}] "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"

# Utilization of the core left beside the macros and their halos
set blocked 0.0
foreach macro [list $coef $history0 $history1] {
  set box [$macro getBBox]
  set x0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
  set blocked [expr {$blocked + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set utilization [expr {$cell_area / $free}]
result utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.3f of %.0f um2 (want %s to %s)" $utilization $free {*}$utilization_range]

# Pins: signals on the north edge under the gap, supplies on TopMetal1
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$net getSigType] in {POWER GROUND}} {
        if {$layer ne $power_pin_layer} {
          lappend misplaced "[$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set at_north [expr {[$box yMax] == [$die yMax]}]
      if {!$at_north || $x < [lindex $pin_region 0] || $x > [lindex $pin_region 1] || [[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]} {
        lappend misplaced "[$bterm getName] at [format %.2f $x] on $layer"
      }
    }
  }
}
result "pin sides" [expr {![llength $misplaced] && $signal_pins > 0}] \
  "$signal_pins signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Supplies and grid layers
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $unconnected]}] "[llength $unconnected] supply pins open [lrange $unconnected 0 4]"
set wrong_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] ni $power_layers} {
        lappend wrong_layers "$name [[$wire getTechLayer] getName]"
      }
    }
  }
  if {[catch {check_power_grid -net $name} message]} {
    lappend wrong_layers "$name: $message"
  }
}
result "power grid" [expr {![llength $wrong_layers]}] "[lsort -unique $wrong_layers]"

# Routing layers set by the flow
set settings [read [open flow/scripts/place.tcl]]
set routing_ok [regexp {set_routing_layers -signal Metal2-(\S+)} $settings -> routing_top]
result "routing layers" [expr {$routing_ok && $routing_top eq $top_signal_layer}] \
  "signal routing up to [expr {$routing_ok ? $routing_top : {none}}] (want $top_signal_layer)"

# Scan chains
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[reached [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match test_scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}
set scan_flop sg13g2_sdfrbpq_1
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chains_expected} {incr chain} {
  set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set next [reached $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain branches or stops after $length flops: [llength $next] loads"
      break
    }
    set step [lindex $next 0]
    if {[string match test_scan_out* $step]} {
      set end $step
      break
    }
    set name [$step getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      lappend chain_faults "chain $chain meets $name twice or not a scan flop"
      break
    }
    dict set flops $name 1
    incr length
    set net [[$step findITerm Q] getNet]
  }
  if {$end ne "test_scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  lappend lengths $length
}
set missed [llength [lsearch -all [dict values $flops] 0]]
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result "scan chains" [expr {![llength $chain_faults] && !$missed && $balanced}] \
  "lengths $lengths, $missed flops off every chain [lrange $chain_faults 0 2]"

set enable_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && [$net getName] ne "test_scan_en"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_buffer $driver]} {
        set net NULL
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      incr enable_faults
    }
  }
}
result "scan enable" [expr {!$enable_faults}] "$enable_faults scan flops whose SCE is not on test_scan_en"

# SRAM read data goes straight into a register close to its pin
proc capture_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[capture_flops [[$inst findITerm X] getNet]]
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}
set far {}
set logic {}
set worst 0.0
foreach macro [list $coef $history0 $history1] {
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [capture_flops [$iterm getNet]] {
      lassign $load inst pin_name
      if {[[$inst getMaster] getName] ne $scan_flop || $pin_name ne "D"} {
        lappend logic "[$macro getName]/[[$iterm getMTerm] getName] -> [$inst getName]/$pin_name"
        continue
      }
      set box [$inst getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $capture_distance} {
        lappend far "[$macro getName]/[[$iterm getMTerm] getName] [format %.0f $distance] um"
      }
    }
  }
}
result "read capture" [expr {![llength $far] && ![llength $logic]}] \
  [format "worst %.0f um (want %.0f), %d far, %d through logic %s" $worst $capture_distance [llength $far] [llength $logic] [lrange [concat $far $logic] 0 3]]

# Low density and spares beside the history pins
set strips 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  incr strips
  set strip [$blockage getBBox]
  set area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set x0 [expr {max([$box xMin], [$strip xMin])}]
    set x1 [expr {min([$box xMax], [$strip xMax])}]
    set y0 [expr {max([$box yMin], [$strip yMin])}]
    set y1 [expr {min([$box yMax], [$strip yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set area [expr {$area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
      if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
        incr spares
      }
    }
  }
  set density [expr {$area / ([um [$strip getDX]] * [um [$strip getDY]])}]
  result "eco strip $strips" [expr {$density <= $strip_density && $spares >= 10}] \
    [format "density %.2f (want at most %.2f), %d spare gates" $density $strip_density $spares]
}
result "eco strips" [expr {$strips == 2}] "$strips low-density strips"

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed: $failures"
  exit 1
}
puts "check_floorplan: all passed"
