# The extra repair round after the drive repair: eco.tcl, with its setup
# repair taken again without buffering moves if the resizer stops on a net.
#
# In run C2 the top's extra round stopped in the setup repair with
# RSZ-0074 ("Failed to build tree from global routes ... found route to 1
# pins, expected 4", net u_house/_0286_), after RSZ-0075 on another driver:
# the rebuffering move reads each net's tree from the incremental global
# routes, and after the drive repair one net's routes there no longer
# reached all of its pins. The stop cost the round and, through make, the
# database. Sizing, pin swaps and cloning read no such tree, so the repair
# goes on with those moves alone; the run's log names the net.

rename repair_timing eco_repair_timing_stock
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] < 0} {
    return [eco_repair_timing_stock {*}$args]
  }
  if {![catch {eco_repair_timing_stock {*}$args} result]} {
    return $result
  }
  puts "eco_after: the setup repair stopped ($result); it runs again without buffering moves"
  return [eco_repair_timing_stock {*}$args -skip_buffering]
}

source flow/scripts/eco.tcl
