# LEAVES OF THE TOP'S TREE
# The tree builder leaves the top's registers spread over 487 to 605 ps at SS (C3). The back
# end's ungated registers hang on branches that run 200 um east from the middle of the die and
# come 60 to 80 ps late; elsewhere groups lie up to 45 ps apart. Port registers must be within
# 30 ps of the mean, and shift paths from flop to flop have no delay to spare for skew (4,810
# hold misses, C3). First each late branch is fed by a new BUFx12 from an ancestor net that is
# early by its lateness. Then every leaf buffer's registers, and every clock gate's, are delayed
# to within 15 ps of the latest group: moving leaves up one by one instead (C3) made the spread
# worse, because the new buffers drive long wires from far up the tree. The same steps run
# again on the global route (grt_balance.tcl).

source $::env(PROJECT_DIR)/flow/biotite_ide/clock_lib.tcl
set db [ord::get_db]
set_propagated_clock [all_clocks]
set moved [move_late_branches [$db findMaster BUFx12_ASAP7_75t_L] clk_balance]
set added [lindex [level_groups [$db findMaster BUFx4_ASAP7_75t_L] clk_balance 4 gate latest] 0]
puts "Top tree: [expr {$moved + $added}] buffers added"
