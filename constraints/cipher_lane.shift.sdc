set period 10000
set outside [expr {0.6 * $period}]

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
# Timing views are written without the driver, which write_timing_model would add to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clock [at_mean_arrival clk]

# BROADCAST INTERFACE
set broadcast [get_ports {bc_valid bc_first bc_data[*]}]
set_input_delay {*}$at_clock -max $outside $broadcast
set_input_delay {*}$at_clock -min 0 $broadcast
set_output_delay {*}$at_clock -max $outside [get_ports job_credit]
set_output_delay {*}$at_clock -min 0 [get_ports job_credit]

# KEYSTREAM INTERFACE
set keystream [get_ports {ks_valid ks_last ks_data[*] ks_tag[*]}]
set_output_delay {*}$at_clock -max $outside $keystream
set_output_delay {*}$at_clock -min 0 $keystream

# CONTROL
set control [get_ports {rst_n lane_id[*]}]
set_input_delay {*}$at_clock -max $outside $control
set_input_delay {*}$at_clock -min 0 $control

# SCAN
# scan_en is left free in this mode and timed from its port to every scan enable and clock-gate
# test enable, because it changes between shift and capture at the shift clock. Functional
# paths are then timed at the shift clock too.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$at_clock -max $outside $scan_inputs
set_input_delay {*}$at_clock -min 0 $scan_inputs
set_output_delay {*}$at_clock -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$at_clock -min 0 [get_ports {scan_out[*]}]
