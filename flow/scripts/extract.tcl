# Parasitics of a routed database and its timing on them, in a session of
# its own because extraction drops the router's patches from the database
# in memory

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
source flow/scripts/parasitics.tcl
set tag $::env(ECO_TAG)
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
design_rules
set_propagated_clock [all_clocks]

write_corner_spefs $build/$tag
read_corner_spefs $build/$tag

# The port delays count from the register nearest the mean clock arrival,
# which is picked when the SDC is read, so it is read again on the
# extracted parasitics, as the sign-off reads it
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
design_rules
report_stage_timing $tag

set report [open $build/reports/${tag}_timing.txt a]
puts $report "electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]"
puts $report "setup_violations [sta::endpoint_violation_count max]"
puts $report "hold_violations [sta::endpoint_violation_count min]"
close $report
