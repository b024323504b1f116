# Register clock tree of the top: a balanced trunk along the strip, local
# trees from the tree builder
#
# The top's registers lie in a strip about 4.9 mm wide and 0.35 mm high
# along the north edge. The tree builder's H-tree over the whole strip left
# level buffers near the middle driving leaf buffers up to 2.6 mm away, and
# the east end's registers arrived about 1.3 ns after the west end's (slow
# corner, placement parasitics). Here the strip is cut into equal regions
# along x. A binary trunk with branches of equal length, and the same
# number of repeaters on every branch of a level, feeds one tap buffer a
# region from the clock port; the tree builder then builds a local tree
# below each tap and below each clock gate. Regions whose registers still
# arrive early get delay stages in front of their tap.
#
# Needs clock.tcl (insert_stage) and the SDC's ::clock_arrival procedures.

set trunk_regions 16
set trunk_repeat_um 350.0

proc trunk_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Repeaters evenly from (x0 y0) to (x1 y1), one every trunk_repeat_um at
# most; returns the net at the far end
proc trunk_line {net name x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {max(0, int(ceil($distance / $::trunk_repeat_um)) - 1)}]
  for {set i 1} {$i <= $count} {incr i} {
    set f [expr {double($i) / ($count + 1)}]
    set rep [trunk_buffer ${name}_rep$i [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    [$rep findITerm A] connect $net
    set net [trunk_net ${name}_rep${i}_net]
    [$rep findITerm X] connect $net
  }
  return $net
}

# Trunk node over regions lo..hi-1 at (x y), driven from net; returns
# {region tap_instance tap_net} for each region below it
proc trunk_node {net name lo hi x y} {
  set node [trunk_buffer $name $x $y]
  [$node findITerm A] connect $net
  set out [trunk_net ${name}_net]
  [$node findITerm X] connect $out
  if {$hi - $lo == 1} {
    return [list [list $lo $node $out]]
  }
  set mid [expr {($lo + $hi) / 2}]
  set taps {}
  foreach {a b side} [list $lo $mid l $mid $hi r] {
    set cx [expr {($a + $b) / 2.0 * $::trunk_width}]
    set cy [expr {$b - $a == 1 ? [dict get $::trunk_tap_y $a] : $::trunk_y}]
    set end [trunk_line $out $name$side $x $y $cx $cy]
    lappend taps {*}[trunk_node $end $name$side $a $b $cx $cy]
  }
  return $taps
}

# Region of a point along x
proc trunk_region {x} {
  return [expr {max(0, min($::trunk_regions - 1, int($x / $::trunk_width)))}]
}

# One clock gate a region
#
# A gate whose registers lie in several regions of the trunk took its clock
# from one tap, and the registers in the other regions arrived up to a
# nanosecond late behind a long gated tree (run T3: the formatters'
# channel gates set the port skew and the clock slew). Each region's
# registers get a copy of the gate beside them, on the same clock, enable
# and test enable nets, so the copy takes the clock from its own region's
# tap. The copy with the most registers keeps the gate's name.
proc split_clock_gates {} {
  set block [ord::get_db_block]
  set ::trunk_width [expr {[[$block getDieArea] dx] / double($::trunk_regions)}]
  set copies 0
  set split 0
  foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set out [$gate findITerm GCLK]
    set net [$out getNet]
    if {$net eq "NULL"} {
      continue
    }
    set regions {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $out} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend regions [trunk_region $x] [list $x $y $iterm]
      }
    }
    if {[dict size $regions] < 2} {
      continue
    }
    set keep ""
    dict for {r loads} $regions {
      if {$keep eq "" || [llength $loads] > [llength [dict get $regions $keep]]} {
        set keep $r
      }
    }
    dict for {r loads} $regions {
      set sx 0
      set sy 0
      foreach load $loads {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set x [expr {$sx / [llength $loads]}]
      set y [expr {$sy / [llength $loads]}]
      if {$r == $keep} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        continue
      }
      set name [$gate getName]_region$r
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$net getName]_region$r]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $loads {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr split
  }
  global_connect
  detailed_placement
  puts "clock: $split clock gates over several regions, $copies copies, one a region"
}

# Builds the trunk and the local trees; returns the taps
proc build_top_register_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ::trunk_width [expr {[$die dx] / double($::trunk_regions)}]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {[$box yMin] - round(20 * $dbu)}]

  # The port's loads by region, and each region's mean height
  set loads [$port_net getITerms]
  set sinks {}
  set sum_y {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set r [trunk_region $x]
    dict lappend sinks $r $load
    dict incr sum_y $r $y
  }
  set ::trunk_tap_y {}
  set all_y 0
  for {set r 0} {$r < $::trunk_regions} {incr r} {
    if {![dict exists $sinks $r]} {
      error "clock region $r has no sink"
    }
    dict set ::trunk_tap_y $r [expr {[dict get $sum_y $r] / [llength [dict get $sinks $r]]}]
    set all_y [expr {$all_y + [dict get $::trunk_tap_y $r]}]
  }
  set ::trunk_y [expr {$all_y / $::trunk_regions}]

  # Feed from the port to the middle of the strip, then the trunk
  foreach load $loads {
    $load disconnect
  }
  set feed [trunk_buffer clkbuf_trunk_feed $port_x $port_y]
  [$feed findITerm A] connect $port_net
  set feed_net [trunk_net clkbuf_trunk_feed_net]
  [$feed findITerm X] connect $feed_net
  set centre [expr {[$die dx] / 2.0}]
  set end [trunk_line $feed_net clkbuf_trunk_feed $port_x $port_y $centre $::trunk_y]
  set taps [trunk_node $end clkbuf_trunk_ 0 $::trunk_regions $centre $::trunk_y]

  set tap_nets {}
  foreach tap $taps {
    lassign $tap r inst net
    foreach load [dict get $sinks $r] {
      $load connect $net
    }
    lappend tap_nets [$net getName]
  }
  puts "clock: trunk of [llength $taps] taps, [llength $loads] loads on the port"

  # Local trees below the taps and below every clock gate
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm GCLK]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend gated [[$out getNet] getName]
    }
  }
  puts "clock: local trees below [llength $tap_nets] taps and [llength $gated] clock gates"
  detailed_placement
  estimate_parasitics -placement
  # The tree builder splits the names at white space and finds them as
  # they stand, so they go as a plain string rather than a Tcl list, whose
  # quoting of brackets it would not undo
  set names [join [concat $tap_nets $gated] " "]

  # Roots held in place
  #
  # The tree builder moves a root buffer that is free to move towards its
  # sinks. In run T8 it took the tap of region 4 from x 1,386 um to 873 um,
  # and the slot tables' clock gates then hung 350 um of wire off their
  # local tree, 0.9 ns late. The taps, repeaters and gates stay where the
  # trunk and the gate copies put them.
  set held {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]] || [string match *lgcp* [[$inst getMaster] getName]]} {
      dict set held [$inst getName] [$inst getLocation]
      $inst setPlacementStatus FIRM
    }
  }
  local_trees $names
  set moved 0
  dict for {name location} $held {
    if {[[$block findInst $name] getLocation] ne $location} {
      incr moved
    }
  }
  puts "clock: [dict size $held] trunk cells and clock gates held, $moved moved by the tree builder"
  if {$moved} {
    error "the tree builder moved $moved held clock cells"
  }

  # The tree builder may clone a clock gate whose registers lie far apart,
  # and the clone's net, not on its list, gets no tree; in run T3 one of
  # its own root buffers also kept 16 loads. A second run of the tree
  # builder in the session stops at its characterization (CTS-0065), so
  # every clock net left with more than eight loads gets a plain tree
  # here: leaf buffers over runs of eight sinks in x order, and levels
  # above them the same way.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] <= 9} {
      continue
    }
    puts "clock: [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads"
    plain_tree $net
  }
  return $taps
}

# Buffers over runs of eight loads in x order, level by level, until the
# driver has eight loads at most
proc plain_tree {net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      break
    }
    incr level
    set loads [lsort -integer -index 0 $loads]
    for {set i 0} {$i < [llength $loads]} {incr i 8} {
      set run [lrange $loads $i [expr {$i + 7}]]
      set sx 0
      set sy 0
      foreach load $run {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      # The net's name holds the gate's hierarchy as an escaped slash, which
      # the SPEF reader refused as an escaped underscore (run T4)
      set name [string map [list "\\/" _ / _] [$net getName]_plain_${level}_[expr {$i / 8}]]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sx / [llength $run]}] [expr {$sy / [llength $run]}]
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      foreach load $run {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
    }
  }
  puts "clock: plain tree of $level levels on [$net getName]"
}

# The local trees take no non-default rule: with one per tree root, the
# crossbar's gated trees held the global router for over 150 extra
# iterations while it took the rules off one net at a time
proc local_trees {names} {
  estimate_parasitics -placement
  clock_tree_synthesis -clk_nets $names -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none
}

# A delay stage in front of a clock cell's input pin, beside it
proc insert_clock_stage {inst pin name master} {
  set block [ord::get_db_block]
  set input [$inst findITerm $pin]
  set net [$input getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input disconnect
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $output
  $input connect $output
  lassign [$inst getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
}

# A buffer behind a clock cell that takes over its register clock pins and
# leaves its clock cell loads where they are; returns the buffer
proc insert_register_stage {inst name master} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_clock_cell [$iterm getInst]]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $output
  lassign [$inst getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $stage
}

proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]
}

# Whether a cell's output also feeds buffers or clock gates that drive
# loads of their own; the tree builder's dummy load inverters do not count
proc feeds_clock_cells {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || ![is_clock_cell [$load getInst]]} {
        continue
      }
      foreach pin [[$load getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Mean slow-corner arrival (ns) of the registers behind each cell that
# drives register clock pins: {driver_instance mean count}
proc leaf_groups {} {
  set sums {}
  set counts {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set key [$driver getName]
      dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + [dict get $corners slow] : [dict get $corners slow]}]
      dict incr counts $key
    }
  }
  set groups {}
  dict for {key sum} $sums {
    lappend groups [list $key [expr {$sum / [dict get $counts $key] * 1e9}] [dict get $counts $key]]
  }
  return $groups
}

# Delay stages in front of the leaf drivers whose registers arrive early,
# up to the 90th percentile of the leaf means, to within 80 ps; two rounds,
# the second on the arrivals the first left
#
# The tree builder hangs a register or two straight on some level buffers.
# A stage in front of such a buffer also delays the leaf drivers below it,
# which get stages of their own, and in run C2 their 72 registers arrived
# 0.4 ns after the mean. A driver that also feeds clock cells therefore gets
# a buffer behind it for its register clock pins, and the delay stages go in
# front of that buffer. A delay cell there instead drove the registers at
# 0.21 ns of slew.
proc balance_top_leaves {} {
  set masters {{0.60 sg13g2_dlygate4sd3_1} {0.38 sg13g2_dlygate4sd2_1} {0.22 sg13g2_dlygate4sd1_1} {0.09 sg13g2_buf_2}}
  set block [ord::get_db_block]
  set stages 0
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set groups [leaf_groups]
    set means [lsort -real [lmap g $groups {lindex $g 1}]]
    set target [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
    puts [format "clock: round %d, %d leaf drivers, means %.3f to %.3f ns, target %.3f ns" $round [llength $groups] \
            [lindex $means 0] [lindex $means end] $target]
    foreach group $groups {
      lassign $group name mean count
      set need [expr {$target - $mean}]
      set inst [$block findInst $name]
      set pin [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      if {$need > 0.08 && [feeds_clock_cells $inst]} {
        set inst [insert_register_stage $inst ${name}_leaf_${round}_0 sg13g2_buf_4]
        set pin A
        set need [expr {$need - 0.09}]
        incr stages
      }
      set index 0
      while {$need > 0.08 && $index < 4} {
        foreach pair $masters {
          lassign $pair delay master
          if {$delay <= $need + 0.04} {
            break
          }
        }
        incr index
        insert_clock_stage $inst $pin ${name}_leaf_${round}_$index $master
        set need [expr {$need - $delay}]
        incr stages
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set means [lsort -real [lmap g [leaf_groups] {lindex $g 1}]]
  puts [format "clock: %d leaf delay stages, leaf means now %.3f to %.3f ns" $stages [lindex $means 0] [lindex $means end]]
}

# Mean register clock arrival of each region, slow corner, in ns
proc region_means {} {
  set sums {}
  set counts {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      set r [trunk_region $x]
      dict set sums $r [expr {[dict exists $sums $r] ? [dict get $sums $r] + [dict get $corners slow] : [dict get $corners slow]}]
      dict incr counts $r
    }
  }
  set means {}
  dict for {r sum} $sums {
    dict set means $r [expr {$sum / [dict get $counts $r] * 1e9}]
  }
  return $means
}

# Delay stages in front of the taps of early regions, up to the latest
# region's mean, to within 60 ps
proc balance_top_regions {taps} {
  set masters {{0.45 sg13g2_dlygate4sd3_1} {0.25 sg13g2_dlygate4sd2_1} {0.12 sg13g2_dlygate4sd1_1} {0.06 sg13g2_buf_2}}
  estimate_parasitics -placement
  set means [region_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "clock: region means %.3f to %.3f ns before balancing" [tcl::mathfunc::min {*}[dict values $means]] $target]
  foreach tap $taps {
    lassign $tap r inst net
    if {![dict exists $means $r]} {
      continue
    }
    for {set count 1} {$count <= 8} {incr count} {
      set error [expr {$target - [dict get $means $r]}]
      set master {}
      foreach pair $masters {
        if {$error > [lindex $pair 0]} {
          set master [lindex $pair 1]
          break
        }
      }
      if {$master eq ""} {
        break
      }
      insert_stage $inst [$inst getName]_balance_$count $master
      estimate_parasitics -placement
      set means [region_means]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set means [region_means]
  puts [format "clock: region means %.3f to %.3f ns after balancing" [tcl::mathfunc::min {*}[dict values $means]] \
          [tcl::mathfunc::max {*}[dict values $means]]]
}
