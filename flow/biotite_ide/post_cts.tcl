source $::env(PROJECT_DIR)/flow/biotite_ide/tree_balance.tcl
source $::env(PROJECT_DIR)/flow/biotite_ide/partition_clock.tcl
# HOLD BUFFERS
# Shift paths from flop to flop and the input registers' hold paths (up to 67 ps short at SS,
# from the 5% derate on 520 ps of clock latency) take more hold buffers than the repair's
# default limit of 20% of the instances (C4 stopped at 9,434 with RSZ-0060).
# The platform bars every xp cell, the hold buffers HB1xp67 to HB4xp67 among them. Freed here,
# one of them stands in for two or three BUFx2 on a hold path: with BUFx2 alone, C4 put over
# 1,000 hold buffers into each 20 um square of the ingress band, and its global route overflowed.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper -max_buffer_percent 40 {*}$args
}
source $::env(PROJECT_DIR)/flow/lib/post_cts.tcl

# SHARED SRAM CLOCK PINS
foreach {iterm partner} $::shared_clock_pins {
  $iterm connect [$partner getNet]
  puts "SRAM clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [[$partner getNet] getName]"
}
