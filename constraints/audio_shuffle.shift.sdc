# audio_shuffle, mode shift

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

# Every port has 10 ns outside in shift
source /opt/signoff/sdc.tcl
# The project's flat timing names the top's own reference register here,
# since among the partitions' registers the mean arrival picks another
# (scripts/checks/flat_timing.tcl); the sign-off and the flow pick it so
if {[info exists ::port_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
