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
# Taken from the routes of the top as built: the top's side of each port at
# the farthest of the four partitions on the routed top of build C12 (make
# report-part-ports on its detailed-route database with extracted wires),
# slow corner with OCV, counted from the mean register clock arrival, with
# 0.14 to 0.30 ns to spare:
#
#   rxK_data, rxK_valid                   1.91 ns   2.9 ns
#   rxK_ready, bank_we, bank_addr,        2.65 ns   2.9 ns
#   bank_wdata
#   rst_n, house_*, cfg_* inputs,         5.61 ns   5.9 ns
#   test_scan_in                                    (cfg_addr to u_part3)
#   cfg_ack, cfg_rdata                    6.10 ns   6.4 ns
#   test_scan_out                         7.46 ns   7.6 ns
#
# One top register drives the reset, house and configuration inputs of all
# four partitions from the ends of the strip (reset_sync and config_decoder
# at the west, house_sync at the east), and config_decoder captures every
# partition's cfg_ack and cfg_rdata, so those routes run up to 4.7 mm. The
# scan outputs and test_scan_en run straight to the top's west pins, whose
# own budget is 4.3 ns. test_scan_en takes the scan outputs' figure.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs [get_ports {rx0_data[*] rx0_valid rx1_data[*] rx1_valid}]
set stream_outputs [get_ports {rx0_ready rx1_ready bank_we bank_addr[*] bank_wdata[*]}]
set_input_delay {*}$outside -max 2.9 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 2.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

set shared_inputs [get_ports {rst_n house_sample house_slot[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*] test_scan_in[*]}]
set_input_delay {*}$outside -max 5.9 $shared_inputs
set_input_delay {*}$outside -min 0.0 $shared_inputs
set_output_delay {*}$outside -max 6.4 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay {*}$outside -max 7.6 [get_ports test_scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports test_scan_en]
set_output_delay {*}$outside -max 7.6 [get_ports {test_scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {test_scan_out[*]}]
