# audio_shuffle placement: global placement, scan chains, repair, legalisation

source flow/scripts/setup.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Bank read capture
set block [ord::get_db_block]
set held [hold_read_capture {u_bank0/* u_bank1/* u_bank2/* u_bank3/*}]

# Port buffers stay at their pins, or the placer drags them towards the logic
lappend held {*}[hold_port_buffers]

# Scan heads beside the port buffers of their scan inputs
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match scan_head* [$inst getName]] || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    set x [expr {[$pin xMin] + round(25 * $dbu)}]
    set y [$pin yMin]
  }
  if {$x eq ""} {
    error "scan head [$inst getName] has neither a port nor a port buffer on D"
  }
  $inst setLocation [expr {$x + round(10 * $dbu)}] $y
  $inst setPlacementStatus FIRM
  lappend held $inst
}

# Global placement
#
# Run T4 tried two ways of spreading the slot crossbar away from u_bank1,
# judged by global routing (three congestion iterations) after the clock
# tree: fences by stream and bank for global placement left 122,865
# overflows and 2.1 times the wirelength, and three sites of padding on
# every crossbar cell 1,119; this plain placement left 534.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Scan chains of the top's own registers
#
# Synthesis of the top sizes some high-fanout registers up to
# sg13g2_sdfrbpq_2, so every size of the scan flop is stitched here.
source flow/scripts/scan.tcl
#
# The scan heads stay off these chains, since each one leads a partition
# chain from its own port.
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match scan_head* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set scan_end_ungated 1
set chains [stitch_scan_chains]
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains {
  puts $report [format "chain %d flops %d wire_um %.0f" {*}$chain]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && \
      [regexp {^scan_head\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    puts $report "head chain [expr {$bit + 4}] register [$inst getName]"
  }
}
close $report

# Repeaters on the long nets
#
# From here on repair takes no sg13g2_buf_1, which drove a long top wire at
# several ns of slew once routed.
set_dont_use sg13g2_buf_1
source flow/scripts/top_repeaters.tcl
plan_repeaters

# Electrical repair, then legal placement
#
# repair_design leaves a net under case analysis alone, and the scan enable
# reaches every register. The case is lifted while it builds that tree.
estimate_parasitics -placement
unset_case_analysis [get_ports test_scan_en]
repair_design
set_case_analysis 0 [get_ports test_scan_en]
detailed_placement

# The nets that the scan stitching made are missed by the first pass in the
# same session, so a second pass follows on the legal placement, and setup
# repair after it.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing at the slow corner
estimate_parasitics -placement
set timing [open $build/reports/place_timing.txt w]
puts $timing "wns_slow_ns [format %.3f [worst_slack -max -corner slow]]"
puts $timing "tns_slow_ns [format %.3f [total_negative_slack -max -corner slow]]"
puts $timing "whs_fast_ns [format %.3f [worst_slack -min -corner fast]]"
close $timing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/reports/place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $build/reports/place_paths.txt

write_db $build/4_place.odb
