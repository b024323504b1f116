# audio_part placement: global placement, scan chains, spares, repair, legalisation

source flow/scripts/setup.tcl
read_db $build/3_pdn.odb
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# SRAM read capture
#
# Every read data pin goes straight into a register. Those registers are
# held beside their pins, just outside the halo, while the rest is placed,
# so the 7 ns read path keeps its margin. Legalisation moves them onto rows.
set block [ord::get_db_block]
set held [hold_read_capture {u_coef/* u_hist0/* u_hist1/*}]

# Port buffers stay at their pins, or the placer drags them towards the logic
lappend held {*}[hold_port_buffers]

# Global placement
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Scan chains
#
# A chain ends on an ungated register beside its scan-out pin. The scan-out
# budget leaves about 1 ns from the mean clock arrival to the pin, and a chain
# end at the far side of the partition took 0.97 ns with ideal clocks.
source flow/scripts/scan.tcl
set scan_end_ungated 1
set scan_end_at_pin 1
set chains [stitch_scan_chains]
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains {
  puts $report [format "chain %d flops %d wire_um %.0f" {*}$chain]
}
close $report

# Spare cells
#
# The late change needs one gate on each commit slot's write flag, and those
# flags sit beside the history memories' pins. A dozen spare gates go in each
# low-density strip there, inputs tied low and kept from optimization.
set spare_masters {sg13g2_and2_1 sg13g2_and2_1 sg13g2_and2_1 sg13g2_and2_1 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set step [expr {[$box getDY] / ([llength $spare_masters] + 1)}]
  set y [expr {[$box yMin] + $step}]
  foreach master $spare_masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_$spare]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_tie_$spare]
    set net [odb::dbNet_create $block spare_low_$spare]
    [$tie findITerm L_LO] connect $net
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $tie setLocation [expr {$x + 5000}] $y
    $tie setPlacementStatus PLACED
    incr y $step
    incr spare
  }
}
global_connect
for {set index 0} {$index < $spare} {incr index} {
  set_dont_touch [get_cells "spare_$index spare_tie_$index"]
}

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
repair_timing -setup -setup_margin 0.0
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
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -format end > $build/reports/place_register_paths.txt
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $build/reports/place_register_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

write_db $build/4_place.odb
