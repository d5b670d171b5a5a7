# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
# rst_n is asynchronous and reaches only the reset synchronizer. Its input delay only clocks
# the path; the bound replaces the setup check and allows 300 ps on chip, which keeps the
# first stage next to the pin. The bound counts the clock's latency, as the input delay does
# through its reference pin. Hold is not checked on an asynchronous input.
set_input_delay {*}$outside -max 2000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay 2300 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN
# scan_en is left free in this mode and timed from its port to every scan enable and clock-gate
# test enable, because it changes between shift and capture at the shift clock. Functional
# paths are then timed at the shift clock too.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {desc_valid desc_ld[*] desc_flits[*] ing_valid ing_data[*] egr_credit}]
set functional_outputs [get_ports {desc_ready ing_credit egr_valid egr_data[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
