# CLOCK TREE ON THE GLOBAL ROUTE
# The tree is built and levelled on the placement's wire estimate (tree_balance.tcl and
# partition_clock.tcl), which the routed clock nets do not follow: on C5's global route the
# top's registers spread over 539 to 658 ps at SS, against 501 to 547 ps on the estimate, while
# the partitions' feed, on long upper-layer wires, kept its estimate, so that the partitions'
# registers came about 75 ps ahead of the top's mean. Here, after the global route and ahead of
# its repair, the same steps run again on the global route's parasitics: late branches move up,
# every leaf and clock-gate group is delayed to within 15 ps of the latest, and the partitions
# are lined up with the top's registers again. New cells are legalized and their nets routed
# incrementally at each step.
source $::env(PROJECT_DIR)/flow/biotite_ide/clock_lib.tcl
set ::clock_estimate -global_routing

set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]

set moved [move_late_branches [$db findMaster BUFx12_ASAP7_75t_L] clk_level]
lassign [level_groups $delay_master clk_level 3 gate fixed] gate_buffers target
lassign [level_groups $delay_master clk_level 3 leaf fixed $target] leaf_buffers
set added [expr {$gate_buffers + $leaf_buffers}]
puts "Top tree on the global route: $moved branches moved up, $added delay buffers"

set feeds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set local [tree_driver $iterm]
    if {$local eq "" || ![string match clk_*_local [$local getName]]} {
      error "grt_balance.tcl: [$inst getName] is not fed by its own local clock buffer"
    }
    set pin [[$iterm getMTerm] getName]
    lappend feeds [list [$inst getName]/$pin [view_latency [$master getName] $pin] \
      [clock_input $local]]
  }
}
if {![llength $feeds]} {
  error "grt_balance.tcl: no partition clock pin found"
}
lassign [line_up $feeds [[$block findInst clk_tree_root] findITerm A] \
  [[$block findInst clk_partition_feed] findITerm A] $delay_master] spoke root trunk
puts "Partition clock feed on the global route: $spoke delay buffers on spokes, $root at the root\
  of the register tree, $trunk on the trunk"
report_feed $feeds
fix_clock_cells
