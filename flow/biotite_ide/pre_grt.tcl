# LAYER ADJUSTMENT
# The platform's 25% on every layer left the top's first routed tree (C4) with 121 overflowing
# edges at GHASH's pin edge, with 23% of the resources in use over the die.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# PIN ACCESS
# The global route runs without the detailed router's pin access. With it, the first route on
# the job queue RTL stopped after the timing repair, in the legalisation's parasitics update:
# the router's incremental pin access had lost a repaired cell (DRT-9419, "Inst _43789_ not
# found in insts_set_"). Without it the global router takes its own pin positions, and the
# detailed route computes access once for the final cells.
rename pin_access ""
proc pin_access {args} {
  puts "pin_access skipped before the global route"
}

# CLOCK TREE, THEN REPAIR
# The flow's repair after the global route starts with repair_design_helper, on the global
# route's parasitics. Ahead of it the tree is levelled again on those parasitics
# (grt_balance.tcl), and the SDC is read again, so that the port budgets follow the new mean
# clock arrival. Without that (C5) the setup repair took ten minutes to go from -149.3 to
# -148.3 ps, and its hold repair then stood for over twenty minutes at 350 buffers of 3,320
# misses. The hold buffers HB1xp67 to HB4xp67 are freed again for this repair, as after the tree
# (post_cts.tcl), since the flow bars every xp cell once more after the global route.
rename repair_design_helper flow_repair_design_helper
proc repair_design_helper {args} {
  source $::env(PROJECT_DIR)/flow/biotite_ide/grt_balance.tcl
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]
  # Reading the SDC leaves nets marked for a parasitics update, and the repair then stops with
  # EST-0104 (inconsistent parasitics state; C8). A placement estimate clears the marks; the
  # global route's parasitics are then estimated again.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts [format "After levelling on the global route: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  source $::env(PROJECT_DIR)/flow/lib/clock_hold.tcl
  hold_clock_cells 1
  flow_repair_design_helper {*}$args
}

# PARTITION OUTPUT HOLD
# R6 left this repair at +10 ps of hold and read -22.4 ps at FF after the detailed route on 57
# paths from u_lane3 into u_ksb_b's write data: the global route's parasitics make the
# partitions' clock feed 25 ps and the lane-to-SRAM wires 15 ps slower than their routed
# extraction. The keystream buffers' clock pins carry 35 ps more hold uncertainty than the
# constraint's 8 ps while this repair runs. The slow feed delays every partition's launch, so
# it hides hold on every path out of a partition, not on the keystream buffers' alone: R8 left
# this repair at +10 ps and read -13.5 ps at FF after its detailed route on the paths from
# u_lane3 into u_keystream_return's registers. Every other top register, memory and partition
# that captures from a partition's outputs (flow/biotite_ide/partition_captures.tcl) carries
# 25 ps more than the constraint's 8 ps while this repair runs. The SDC written after it has the
# constraint's own.
source $::env(PROJECT_DIR)/flow/biotite_ide/partition_captures.tcl
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  set keystream_macros {u_ksb_a.u_macro u_ksb_b.u_macro}
  set keystream_clocks [get_pins {u_ksb_a.u_macro/clk u_ksb_b.u_macro/clk}]
  set capture_clocks [sta_pins [partition_capture_clock_pins $keystream_macros]]
  puts "Partition output captures with more hold uncertainty: [llength $capture_clocks]"
  set_clock_uncertainty -hold 43 $keystream_clocks
  set_clock_uncertainty -hold 33 $capture_clocks
  flow_repair_timing_helper -max_buffer_percent 40 {*}$args
  unset_clock_uncertainty -hold $keystream_clocks
  unset_clock_uncertainty -hold $capture_clocks
  hold_clock_cells 0
}
