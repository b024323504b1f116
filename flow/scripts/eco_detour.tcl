# Detour repair on the repaired, routed database of either level
#
# Each repair round reroutes the nets it touched incrementally, around the
# wires that are already there, and in a crowded channel such a net can come
# back much longer than the line between its pins. On run T4 the worst
# path of the top (test_scan_in[18] into u_part3) ran through a repeater
# net whose pins lie 574 um apart: 178 fF of wire after the first detailed
# route, 323 fF after the repair rounds, 0.30 ns of wire delay where the
# path's other nets took 0.01 to 0.11 ns. Here every net on a failing setup
# path whose extracted wire capacitance at the slow corner is over
# detour_ratio times what its pins' bounding box needs loses its wires and
# is routed again, alone, with the rest fixed. No cell moves or changes.
# detour_ff_per_um is the timer's wire capacitance of the top's repeater
# nets that run straight (135 to 141 fF on 540 to 575 um of pin box, run
# T4); those on the worst path stood at 0.56 to 1.03 times it but for two,
# at 1.18 and 2.53, hence detour_ratio.
#
# Not part of the Makefile's flow: on T4 the router put both nets back on
# the same course, and with ECO_PROMOTE (upper layers only) detailed
# routing did not converge (run T4b in the T4 record). ECO_DRY stops after
# the list of nets.
#   ECO_IN: routed database, ECO_TAG: its corner SPEFs ($build/TAG_*.spef),
#   ECO_OUT: the result; the list of nets goes to reports/eco_detour.txt

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
source flow/scripts/parasitics.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
design_rules
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
free_scan_enable

if {$design eq "audio_part"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
read_corner_spefs $build/$::env(ECO_TAG)
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
design_rules
free_scan_enable

set detour_ratio 1.15
# With ECO_PROMOTE set, the long nets of the failing paths (pins over
# promote_um apart) are routed again too, and all of them on the upper
# layers only
set promote [info exists ::env(ECO_PROMOTE)]
set promote_um 300.0
if {$design eq "audio_part"} {
  set promote_layers Metal4-Metal5
} else {
  set promote_layers Metal5-TopMetal1
}
set detour_ff_per_um 0.25
set detour_min_ff 50.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bounding box of a net's pins, in um
proc pin_box_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Wire capacitance of a net at the slow corner, in fF, as the timer reads
# it from the extracted parasitics
proc wire_ff {name} {
  set net [get_nets $name]
  return [expr {[$net wire_capacitance [sta::find_scene slow] max] * 1e15}]
}

# Nets on failing setup paths: each driver pin on the worst path to each
# failing endpoint
set nets {}
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -corner slow]
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    if {$pin eq "NULL"} {
      continue
    }
    # Driver pins: input ports and cell outputs
    set name [get_full_name $pin]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      if {[$bterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$bterm getNet]
    } else {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
}
puts "eco_detour: [llength $paths] failing endpoints, [dict size $nets] nets on their worst paths"

set report [open $build/reports/eco_detour.txt w]
puts $report [format "%-48s %9s %9s %9s %6s" net pins_um wire_ff expect_ff ratio]
set chosen {}
dict for {name _} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set span [pin_box_um $net]
  set wire [wire_ff $name]
  set expect [expr {max($detour_ff_per_um * $span, 1.0)}]
  set ratio [expr {$wire / $expect}]
  set mark ""
  if {$ratio > $detour_ratio && $wire > $detour_min_ff} {
    lappend chosen $net
    set mark " rerouted"
  } elseif {$promote && $span > $promote_um} {
    lappend chosen $net
    set mark " promoted"
  }
  puts $report [format "%-48s %9.1f %9.1f %9.1f %6.2f%s" $name $span $wire $expect $ratio $mark]
}
close $report
puts "eco_detour: [llength $chosen] nets over $detour_ratio times the wire their pins need"
if {[info exists ::env(ECO_DRY)]} {
  exit
}

if {![llength $chosen]} {
  if {$::env(ECO_OUT) ne $::env(ECO_IN)} {
    write_db $::env(ECO_OUT)
  }
  exit
}

remove_fillers
if {$promote} {
  set_routing_layers -signal $promote_layers -clock Metal2-$top_layer
}
global_route -start_incremental
foreach net $chosen {
  puts "eco_detour: [$net getName] routed again"
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build/reports/eco_detour_congestion.rpt

set route_args [list -output_drc $build/reports/eco_detour_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/eco_detour_antennas.txt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
