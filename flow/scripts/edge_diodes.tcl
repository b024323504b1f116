# Antenna diodes on the top's nets across the partition edge
#
# The partition's abstract carries no antenna values, so the top's router
# and check_antennas do not see the gate area behind a partition input, and
# a gate that a partition output drives sees the partition's driver only
# once the upper metal joins it. One sg13g2_antennanp goes beside each
# partition input pin and beside each top gate that a partition output
# drives. The clock pins are left alone, so the partitions' clock
# alignment stays as built. Runs after the top's clock tree, before global
# routing.

source flow/scripts/setup.tcl
read_db $build/5_cts.odb
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "sg13g2_antennanp not found"
}

set ::diode_count 0
proc add_diode {net x y} {
  global block diode_master
  set inst [odb::dbInst_create $block $diode_master "edge_diode_$::diode_count"]
  incr ::diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set at_inputs 0
set at_gates 0
set partitions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_part* [$inst getName]]} {
    continue
  }
  incr partitions
  set edge [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getName] eq "clk"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {
        set box [$iterm getBBox]
        add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $edge
        incr at_inputs
      }
      OUTPUT {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock] || ![$load isInputSignal]} {
            continue
          }
          lassign [$cell getLocation] x y
          add_diode $net $x $y
          incr at_gates
        }
      }
    }
  }
}
if {$partitions != 4} {
  error "expected 4 partitions, found $partitions"
}
puts "edge diodes: $at_inputs at partition inputs, $at_gates at top gates driven by partition outputs"

global_connect
detailed_placement
check_placement -verbose
write_db $build/5_cts.odb
