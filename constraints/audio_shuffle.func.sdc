# audio_shuffle, mode func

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

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# The project's flat timing names the top's own reference register here,
# since among the partitions' registers the mean arrival picks another
# (scripts/checks/flat_timing.tcl); the sign-off and the flow pick it so
if {[info exists ::port_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

# North streams, from and to the video switch matrix
set north_inputs [get_ports {anc_rx*_data[*] anc_rx*_valid anc_tx*_ready}]
set north_outputs [get_ports {anc_rx*_ready anc_tx*_data[*] anc_tx*_valid}]
set_input_delay {*}$outside -max 3.5 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 3.9 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# West control and status streams, reset and scan
#
# With test_scan_en at 0 no top register shifts, but the partitions' timing
# views keep their scan arcs, so test_scan_in into u_part* is timed here as
# in shift, against the same west budget. It stays a timed path: the top
# carries it on its planned repeaters rather than on an exception.
set west_inputs [get_ports {ctl_data[*] ctl_valid sts_ready rst_n test_scan_en test_scan_in[*]}]
set west_outputs [get_ports {ctl_ready sts_data[*] sts_valid test_scan_out[*]}]
set_input_delay {*}$outside -max 4.3 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 4.3 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# East house strobes from the reference generator
set east_inputs [get_ports {house_sample house_block house_line house_field}]
set_input_delay {*}$outside -max 4.7 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
