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
# Every port is captured or launched by a register next to its pin, and the
# top has its register at the other end, at the north end of the bank gap.
# The longest route is the gap (bank 220 um high plus halo and channel) and
# its 190 um width, about 430 um. At the slow corner with OCV, outside the
# partition:
#
#   top register clock to output              0.32 ns
#   two buffers and 430 um of wire (80 fF)    0.53 ns
#   capture setup of a scan flop (outputs)    0.35 ns
#   skew between the levels' registers        0.50 ns
#
# That is 1.35 ns for inputs and 1.38 ns for outputs, so both get 2.0 ns.
#
# The scan ports run straight to the top's west pins with no register
# between. The route from the farthest partition is about 3.8 mm, which
# takes 1.9 ns with a repeater every 430 um (0.2 ns a stage). With the top's
# 4.3 ns port budget and the 0.5 ns skew they get 6.7 ns.
#
# The scan inputs get 7.2 ns. On the routed top of run T4 the repeaters to
# the farthest partition took 2.65 ns, not 1.9, and the top missed setup on
# test_scan_in[18] by 0.451 ns, partly on a 0.62 ns hold delay cell inside
# the partition that the routed hold did not need (the ECO rounds now make
# such cells faster). 4.3 + 2.65 + 0.5 would be 7.45 ns, but with 7.5 ns an ECO
# round on the partition of the build from a clean checkout (run C1) left
# test_scan_in[2] and test_scan_in[0] 0.08 and 0.03 ns short, behind the
# buffers and hold cells that their first flip-flops need; 7.2 ns leaves
# them about 0.2 ns. The scan outputs keep 6.7 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs [get_ports {rst_n rx0_data[*] rx0_valid rx1_data[*] rx1_valid house_sample house_slot[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set stream_outputs [get_ports {rx0_ready rx1_ready cfg_ack cfg_rdata[*] bank_we bank_addr[*] bank_wdata[*]}]
set_input_delay {*}$outside -max 2.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 2.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

set scan_inputs [get_ports {test_scan_en test_scan_in[*]}]
set_input_delay {*}$outside -max 7.2 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 6.7 [get_ports {test_scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {test_scan_out[*]}]
