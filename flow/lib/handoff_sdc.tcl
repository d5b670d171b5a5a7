# DELIVERED CONSTRAINTS
# The project's SDCs place the port budgets against the layout's mean clock arrival with
# sign-off's own procedures, which a chip team does not have. Each mode's SDC is read here as
# sign-off reads it (tree built, routed parasitics, the three corners, scan_en held in func) and
# written out by OpenSTA, so that every budget names its reference register pin and nothing is
# sourced.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "Wrote $::env(HANDOFF_OUT) from $::env(HANDOFF_SDC), mode $::env(HANDOFF_MODE)"
