# audio_part, mode func

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports test_scan_en]

# Port electrical
# The hand-off timing views are written without the driving cell, which
# write_timing_model would count into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
#
# The stream ports (rxK, bank) meet a register next to their pin, and the top
# has its register at the north end of the bank gap, about 430 um away. At
# the slow corner with OCV, outside the partition:
#
#   top register clock to output              0.32 ns
#   two buffers and 430 um of wire (80 fF)    0.53 ns
#   capture setup of a scan flop (outputs)    0.35 ns
#   skew between the levels' registers        0.50 ns
#
# That is 1.35 ns for inputs and 1.38 ns for outputs, so both get 2.0 ns.
#
# Reset, house and configuration signals come from one top register for all
# four partitions, and the partition chains start on the top's scan heads
# beside the west pins. Routed repeaters took 2.65 ns over 3.8 mm on the top
# of run T4, 0.70 ns a mm. Each budget is taken at the farthest partition:
#
#   rst_n, house_*, cfg_* in    0.47 + 0.70 x 4.7 mm + 0.5 = 4.26  4.3 ns
#   test_scan_in                0.47 + 2.65 (3.8 mm) + 0.5 = 3.62  4.3 ns
#   cfg_ack, cfg_rdata          0.70 x 3.9 mm + 0.35 + 0.5  = 3.58  3.6 ns
#
# The scan outputs and test_scan_en run straight to the top's west pins,
# which have a 4.3 ns budget of their own: 4.3 + 2.65 + 0.5 = 7.45 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs [get_ports {rx0_data[*] rx0_valid rx1_data[*] rx1_valid}]
set stream_outputs [get_ports {rx0_ready rx1_ready bank_we bank_addr[*] bank_wdata[*]}]
set_input_delay {*}$outside -max 2.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 2.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

set shared_inputs [get_ports {rst_n house_sample house_slot[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*] test_scan_in[*]}]
set_input_delay {*}$outside -max 4.3 $shared_inputs
set_input_delay {*}$outside -min 0.0 $shared_inputs
set_output_delay {*}$outside -max 3.6 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay {*}$outside -max 7.45 [get_ports test_scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports test_scan_en]
set_output_delay {*}$outside -max 7.45 [get_ports {test_scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {test_scan_out[*]}]
