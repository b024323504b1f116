# Nets routed again in the final stage, listed one a line in
# flow/DESIGN/reroute_nets.txt ('#' starts a comment)
#
# The list holds nets whose wiring the sign-off's DRC faulted while the
# router's own check passed it; each entry names the run and the rule. The
# nets' wires are taken off and routed again, with every other wire kept. A
# name that the database lacks stops the stage, so a list that no longer fits
# the layout is seen.
proc reroute_listed_nets {file route_args} {
  if {![file exists $file]} {
    puts "reroute: no list $file, nothing routed again"
    return 0
  }
  set block [ord::get_db_block]
  set handle [open $file r]
  set nets {}
  while {[gets $handle line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set net [$block findNet $line]
    if {$net eq "NULL"} {
      close $handle
      error "reroute: no net $line in the database ($file)"
    }
    lappend nets $net
  }
  close $handle
  if {[llength $nets] == 0} {
    puts "reroute: $file lists no net"
    return 0
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "reroute: [$net getName]"
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  puts "reroute: [llength $nets] nets routed again"
  return [llength $nets]
}
