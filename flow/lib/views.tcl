# TIMING VIEW AND ABSTRACT OF THE ROUTED BLOCK
# One corner per session (CORNERS holds one name), because a view written with several corners
# loaded takes the slow clock-to-output. The SDC is read with TIMING_VIEW set, so no driving
# cell. The extracted wires and the built tree put the tree's latency into the clock arcs, and
# the top balances its own tree against it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(BLOCK_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set name [dict get {slow SS typ TT fast FF} $corner]
set folder $::env(RESULTS_DIR)/final
file mkdir $folder
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $folder/$::env(DESIGN_NAME)_$name.lib
source $::env(PROJECT_DIR)/flow/lib/view_limits.tcl
limit_input_slew $folder/$::env(DESIGN_NAME)_$name.lib $::env(VIEW_INPUT_SLEW_PS)
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
