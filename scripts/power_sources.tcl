# Writes the [power] table of signoff/audio_shuffle.toml: the feed points of
# VDD and VSS as flip-chip bumps on the top's TopMetal2 straps
#
#   openroad -no_init -exit scripts/power_sources.tcl
#
# It reads build/audio_shuffle/2_floorplan.odb and writes
# build/audio_shuffle/power_sources.toml.
#
# Bumps stand 200 um apart along every third strap of each net, so each
# net has a row of bumps every 226.8 um.

read_db build/audio_shuffle/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 200.0

set out [open build/audio_shuffle/power_sources.toml w]
puts $out "\[power\]"
puts $out "# Written by scripts/power_sources.tcl from the top's floorplan"
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}] \
          [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} {
    error "no TopMetal2 straps on $name"
  }
  set points {}
  set index 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap y x0 x1
    if {$index % 3 == 0} {
      for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
        lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
      }
    }
    incr index
  }
  puts $out "sources.$name = \[[join $points {, }]\]"
}
close $out
