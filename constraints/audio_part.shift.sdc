# audio_part, mode shift

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every register shifts
set_case_analysis 1 [get_ports test_scan_en]

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
#
# The scan ports set the figure. The top's shift budget at its west pins is
# 10 ns, the routed repeaters to the farthest partition took 2.65 ns (run T4)
# and the skew between the levels is 0.5 ns, so every port gets 13.2 ns. The
# registered stream ports need far less.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 13.2 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -min 0.0 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -max 13.2 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
