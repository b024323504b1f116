# Utilization and clock arrival figures of one level's database, one corner a session

set corner $::env(FIGURES_CORNER)
set level $::env(FIGURES_LEVEL)
set halo_um $::env(FIGURES_HALO)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(FIGURES_THREADS)

# Libraries of the corner, and the partition's own view at the top
set suffixes {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
lassign [dict get $suffixes $corner] cells sram_suffix
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/$sram$sram_suffix.lib
}
if {$level eq "audio_shuffle"} {
  read_liberty $::env(FIGURES_PART_LIB)
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area, without fill, decap and tap cells
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap|tap)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

# Core less the macros with their halos and the hard placement blockages,
# taken as a union so that overlaps count once
set core [$block getCoreArea]
set halo [expr {round($halo_um * $dbu)}]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clipped {}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
        set blocked [expr {$blocked + double($xb - $xa) * ($yb - $ya)}]
        break
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set square [expr {double($dbu) * $dbu}]
puts [format "AREA cells %.0f core %.0f blocked %.0f macros %d" \
  [expr {$cell_area / $square}] [expr {$core_area / $square}] [expr {$blocked / $square}] [llength $macros]]

# Propagated clock with placement or extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Insertion delays are nominal, so the OCV derate of the SDC is taken off
unset_timing_derate
if {$::env(FIGURES_SPEF) ne ""} {
  read_spef $::env(FIGURES_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Buffers and inverters in the clock network. A built tree has at least one
# for every 100 register clock pins.
set tree_cells 0
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_cells
    }
  }
}

# Rise arrival of clk at every clock pin, by kind of sink, midway between
# the early and the late arrival
proc rise_arrival {pin} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

set groups {registers {} srams {} partitions {}}
foreach pin [all_registers -clock_pins] {
  set name [get_property [$pin instance] ref_name]
  set master [[ord::get_db] findMaster $name]
  if {[string match RM_IHPSG13_* $name]} {
    set group srams
  } elseif {[$master isBlock]} {
    continue
  } else {
    set group registers
  }
  dict lappend groups $group [rise_arrival $pin]
}
foreach inst $macros {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    dict lappend groups partitions [rise_arrival [get_pins [$inst getName]/clk]]
  }
}
puts "TREE $tree_cells [llength [dict get $groups registers]]"
dict for {group times} $groups {
  if {[llength $times]} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "ARRIVAL %s %d %.4f %.4f %.4f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}
puts "SESSION DONE"
