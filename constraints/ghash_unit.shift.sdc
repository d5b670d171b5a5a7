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

# The SRAM has a typical view only, so its own arcs take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT DRIVE AND LOAD
# Timing views are written without the driver, which write_timing_model would add to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set at_clock [at_mean_arrival clk]

# CIPHERTEXT INTERFACE
set ciphertext [get_ports {gh_valid gh_block[*] gh_ctx[*] gh_first gh_last gh_parity}]
set_input_delay {*}$at_clock -max $outside $ciphertext
set_input_delay {*}$at_clock -min 0 $ciphertext
set_output_delay {*}$at_clock -max $outside [get_ports gh_credit]
set_output_delay {*}$at_clock -min 0 [get_ports gh_credit]

# HASH KEY INTERFACE
set hash_key [get_ports {hk_valid hk_kind hk_ctx[*] hk_parity hk_prep hk_len[*] hk_data[*]}]
set_input_delay {*}$at_clock -max $outside $hash_key
set_input_delay {*}$at_clock -min 0 $hash_key
set stored [get_ports {hk_credit kd_valid kd_ctx[*] kd_kind kd_parity kd_prep}]
set_output_delay {*}$at_clock -max $outside $stored
set_output_delay {*}$at_clock -min 0 $stored

# MAC INTERFACE
set mac [get_ports {mac_valid mac_ctx[*] mac_data[*] done_valid done_ctx[*]}]
set_output_delay {*}$at_clock -max $outside $mac
set_output_delay {*}$at_clock -min 0 $mac

# CONTROL
set_input_delay {*}$at_clock -max $outside [get_ports rst_n]
set_input_delay {*}$at_clock -min 0 [get_ports rst_n]

# SCAN
# scan_en is left free in this mode and timed from its port to every scan enable and clock-gate
# test enable, because it changes between shift and capture at the shift clock. Functional
# paths are then timed at the shift clock too.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$at_clock -max $outside $scan_inputs
set_input_delay {*}$at_clock -min 0 $scan_inputs
set_output_delay {*}$at_clock -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$at_clock -min 0 [get_ports {scan_out[*]}]
