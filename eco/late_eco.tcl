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

# Routed shapes of a net as sorted {layer xlo ylo xhi yhi} boxes
#
# Opcodes 0 to 3 of the wire decoder begin a path, 4 and 5 are points, 6 and
# 7 are vias and 12 ends the wire. Patch rectangles are left out.
proc wire_boxes {net} {
  global via_boxes
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set last {}
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$last ne {}} {
          lassign $last x0 y0
          set half [expr {[$layer getWidth] / 2}]
          lappend boxes [list [$layer getName] [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
            [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {![dict exists $via_boxes [$via getName]]} {
          set shapes {}
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "ROUTING"} {
              lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          dict set via_boxes [$via getName] $shapes
        }
        lassign $last x y
        foreach shape [dict get $via_boxes [$via getName]] {
          lassign $shape name xlo ylo xhi yhi
          lappend boxes [list $name [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]]
        }
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
    }
  }
  return [lsort $boxes]
}

# Nearest spot for a new cell where every pin lies under a free Metal2
# track, with an empty site on either side
#
# Only Metal1 and Metal2 of other nets are searched, from the wires of the
# start. Wires of the cell's own nets are routed anew and do not count.
proc place_clear {inst ref_x ref_y radius} {
  global block metal2_bins metal1_bins bin_size
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x_lo [expr {$ref_x - $radius - $width}]
  set x_hi [expr {$ref_x + $radius + $width}]
  set y_lo [expr {$ref_y - $radius - $height}]
  set y_hi [expr {$ref_y + $radius + $height}]

  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set own [[$iterm getNet] getName] 1
    }
  }

  # Other nets' shapes in the window
  foreach layer {metal1 metal2} {
    set $layer {}
    for {set bin_x [expr {$x_lo / $bin_size}]} {$bin_x <= $x_hi / $bin_size} {incr bin_x} {
      for {set bin_y [expr {$y_lo / $bin_size}]} {$bin_y <= $y_hi / $bin_size} {incr bin_y} {
        if {[dict exists [set ${layer}_bins] $bin_x,$bin_y]} {
          foreach box [dict get [set ${layer}_bins] $bin_x,$bin_y] {
            if {![dict exists $own [lindex $box 0]]} {
              lappend $layer [lrange $box 1 end]
            }
          }
        }
      }
    }
  }

  # Placed cells in the window
  set cells {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x_lo && [$box xMin] < $x_hi && [$box yMax] > $y_lo && [$box yMin] < $y_hi} {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Metal1 extent of each signal pin
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set ranges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal1"} {
          lappend ranges [list [$box xMin] [$box xMax]]
        }
      }
    }
    lappend pins $ranges
  }

  # Metal2 tracks, of one pitch
  set metal2_layer [[ord::get_db_tech] findLayer Metal2]
  set track_half [expr {[$metal2_layer getWidth] / 2}]
  set tracks [[$block findTrackGrid $metal2_layer] getGridX]
  set track_x0 [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $track_x0}]

  set best {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y < $y_lo || $y + $height > $y_hi} {
      continue
    }
    set row_x0 [[$row getBBox] xMin]
    set row_x1 [[$row getBBox] xMax]
    set site [[$row getSite] getWidth]
    set row_cells [lmap cell $cells {
      expr {[lindex $cell 1] < $y + $height && [lindex $cell 3] > $y ? $cell : [continue]}
    }]
    set busy {}
    foreach box $metal2 {
      lassign $box xlo ylo xhi yhi
      if {$ylo < $y + $height && $yhi > $y} {
        for {set track [expr {($xlo - $track_half - $track_x0) / $pitch}]} \
            {$track_x0 + $track * $pitch - $track_half < $xhi} {incr track} {
          if {$track_x0 + $track * $pitch + $track_half > $xlo} {
            dict set busy $track 1
          }
        }
      }
    }

    set first [expr {max(1, ($x_lo - $row_x0) / $site + 1)}]
    for {set x [expr {$row_x0 + $first * $site}]} {$x + $width + $site <= min($row_x1, $x_hi)} {incr x $site} {
      set taken 0
      foreach cell $row_cells {
        if {[lindex $cell 0] < $x + $width + $site && [lindex $cell 2] > $x - $site} {
          set taken 1
          break
        }
      }
      foreach box $metal1 {
        lassign $box xlo ylo xhi yhi
        if {$xlo < $x + $width && $xhi > $x && $ylo < $y + $height && $yhi > $y} {
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      set blocked 0
      foreach ranges $pins {
        set free 0
        foreach range $ranges {
          lassign $range pin_lo pin_hi
          for {set track [expr {($x + $pin_lo - $track_x0 + $pitch - 1) / $pitch}]} \
              {$track_x0 + $track * $pitch <= $x + $pin_hi} {incr track} {
            if {![dict exists $busy $track]} {
              set free 1
            }
          }
        }
        if {!$free} {
          incr blocked
        }
      }
      set distance [expr {abs($x + $width / 2 - $ref_x) + abs($y + $height / 2 - $ref_y)}]
      if {$best eq {} || $blocked < [lindex $best 0]
          || ($blocked == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $blocked $distance $x $y [$row getOrient]]
      }
    }
  }
  if {$best eq {}} {
    error "no free sites for [$inst getName] within [expr {$radius / [$block getDbUnitsPerMicron]}] um"
  }

  lassign $best blocked distance x y orient
  if {$blocked} {
    puts "eco: [$inst getName] has $blocked pins without a free Metal2 track within the search"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $blocked
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Wires of the start, to find free tracks for the new cells and to tell
# afterwards which nets the router changed
set via_boxes {}
set bin_size [expr {10 * $dbu}]
set metal1_bins {}
set metal2_bins {}
set start_wires {}
foreach net [$block getNets] {
  set name [$net getName]
  set boxes [wire_boxes $net]
  dict set start_wires $name $boxes
  foreach box $boxes {
    lassign $box layer xlo ylo xhi yhi
    if {$layer ni {Metal1 Metal2}} {
      continue
    }
    for {set bin_x [expr {$xlo / $bin_size}]} {$bin_x <= $xhi / $bin_size} {incr bin_x} {
      for {set bin_y [expr {$ylo / $bin_size}]} {$bin_y <= $yhi / $bin_size} {incr bin_y} {
        dict lappend [string tolower $layer]_bins $bin_x,$bin_y [list $name $xlo $ylo $xhi $yhi]
      }
    }
  }
}

# Cells of the start, to tell the added ones and lock the rest
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# New cells go to the nearest spot within this distance whose pins have free
# Metal2 tracks. An AND2 put straight beside its gate landed with two pins
# under other nets' Metal2 wires. The detailed router's first three
# iterations never move routed nets, so those shorts stayed until its repair
# iterations rerouted seven neighbours.
set search_radius [expr {20 * $dbu}]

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
place_clear $branch {*}[pin_center [net_driver $sample_net]] $search_radius
set added [list $branch]
set touched [list $sample_net $branch_net]

# One AND2 per commit slot
#
# The slot's flag register takes commit_take through a gate a level or two
# in front of its D input. That gate's take input is moved onto an AND2 of
# commit_take and sample_ok, placed near the gate. Each AND2 drives a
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
  place_clear $and {*}[pin_center $pin] $search_radius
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
# Nets whose wires differ from the start
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_boxes $net]} {
    lappend rerouted $name
  }
}
set own [lmap net $touched {$net getName}]
set moved [lmap name $rerouted {expr {$name in $own || ![dict exists $start_wires $name] ? [continue] : $name}}]
if {[llength $moved]} {
  puts "eco: the router also changed the wires of [llength $moved] other nets: [lsort $moved]"
}

set report [open $build/reports/late_eco.txt w]
puts $report "start $start"
puts $report "cells_added [llength $cells] [lsort $cells]"
puts $report "nets_rerouted [llength $rerouted] [lsort $rerouted]"
close $report

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final_pg.v
