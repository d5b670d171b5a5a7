# TIMING VIEW AND ABSTRACT
# One corner per session (CORNERS holds one name), because a view written with several corners
# loaded takes the slow clock-to-output. The SDC is read with TIMING_VIEW set, so no driving cell.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
set name [dict get {slow SS typ TT fast FF} $corner]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$name.lib
source $::env(PROJECT_DIR)/flow/lib/view_limits.tcl
limit_input_slew $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$name.lib $::env(VIEW_INPUT_SLEW_PS)
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
