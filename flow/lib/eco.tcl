source $::env(SCRIPTS_DIR)/load.tcl
set source_dir ../$::env(ECO_SOURCE)
load_design $source_dir/6_final.odb $source_dir/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

# PARASITICS
# The final report of the source extracted its wires into 6_final.spef. Nothing is extracted in
# this session, because extraction re-encodes the wires that it then writes.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$source_dir/6_final.spef
}

# REPORT
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/eco.txt w]
proc report_timing_state {report label} {
  puts $report [format "%s setup_slack_ps %.1f" $label [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "%s tns_ps %.1f" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "%s hold_slack_ps %.1f" $label [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "%s slew_violations %d" $label [sta::max_slew_violation_count]]
  puts $report [format "%s cap_violations %d" $label [sta::max_capacitance_violation_count]]
  flush $report
}
report_timing_state $report before
report_check_types -max_slew -max_capacitance -digits 1 > $::env(REPORTS_DIR)/eco_before_drv.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORTS_DIR)/eco_before_hold.txt

# SNAPSHOT
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Nets that repair leaves alone keep their extracted parasitics. On a routed database,
# repair_timing estimates a changed net from the router's view of its wires, and rebuffering
# then stopped with RSZ-0074 on a net whose wires reach one of its two pins. Setup repair
# therefore skips rebuffering, and repair_design, which builds its buffer trees on every net it
# looks at, works from Steiner trees. The tree is frozen, so its cells are held
# (flow/lib/clock_hold.tcl).
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK BYPASS
# The top's ECO bypasses the delay buffers that flow/biotite_ide/port_skew.tcl lists, to bring
# its late port registers back within the clock check's window: each buffer's one load moves to
# the buffer's input net, and the buffer and its output net are removed. The input net's pins
# change, so it is routed again below; until then it keeps its extracted parasitics, and the
# buffer's delay is gone from the timing that the repair reads.
if {[info exists ::env(ECO_CLOCK_BYPASS)]} {
  set bypass_file [open $::env(ECO_CLOCK_BYPASS)]
  set bypass_names [split [string trim [read $bypass_file]] "\n"]
  close $bypass_file
  foreach name $bypass_names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco.tcl: clock buffer $name to bypass not found"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {$in_net eq "NULL" || [llength $loads] != 1 || [llength [$out_net getBTerms]] != 0} {
      error "eco.tcl: clock buffer $name does not drive a single pin"
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $in_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    puts $report "bypassed_clock_buffer $name [[$load getInst] getName]"
  }
  report_timing_state $report bypassed
}

# CLOCK PIN MOVES
# The top's ECO also moves the clock pins of late port registers that no bypass brings in to
# another leaf of the same gated clock, as flow/biotite_ide/port_skew.tcl lists them: each line
# names the register, its clock pin and the leaf buffer whose output net takes the pin. Both
# leaf nets change their pins, so both are routed again below.
if {[info exists ::env(ECO_CLOCK_MOVE)]} {
  set move_file [open $::env(ECO_CLOCK_MOVE)]
  set move_lines [split [string trim [read $move_file]] "\n"]
  close $move_file
  foreach line $move_lines {
    if {$line eq ""} continue
    lassign $line register mterm leaf_name
    set inst [$block findInst $register]
    set leaf [$block findInst $leaf_name]
    if {$inst eq "NULL" || $leaf eq "NULL"} {
      error "eco.tcl: clock move '$line' names a cell that is not found"
    }
    set iterm [$inst findITerm $mterm]
    set net [[$leaf findITerm Y] getNet]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $net eq "NULL"
        || [[$iterm getNet] getSigType] ne "CLOCK" || [$net getSigType] ne "CLOCK"} {
      error "eco.tcl: clock move '$line' does not join two clock nets"
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts $report "moved_clock_pin $register/$mterm [$old_net getName] [$net getName]"
  }
  report_timing_state $report moved
}

# CLOCK NET SLEW
# The repair below holds the tree's cells, so it cannot mend a clock pin over its slew limit.
# On R8 one was: wire6903/A, 331.2 ps at SS against 320 ps, at the end of 190 um of wire from
# clkbuf_4_8_0_clk_regs, a BUFx8. The top's ECO therefore gives the driver of each clock net
# with a pin over its limit, where that driver is a buffer, the master ECO_CLOCK_DRIVER, the
# strongest that the tree's wire repair uses (BUFx16f_ASAP7_75t_SL: 309.8 ps on R8, read with
# sign-off's SS parasitics; BUFx24_ASAP7_75t_L gives 308.1 ps, BUFx8_ASAP7_75t_SL 325.3 ps).
# The wire dominates that slew, so a stronger driver does little more. The driver's pins move,
# so its nets are routed again below; a clock pin still over its limit stays for sign-off to
# read, and is listed here.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set firm_again {}
if {[info exists ::env(ECO_CLOCK_DRIVER)]} {
  set driver_master [[ord::get_db] findMaster $::env(ECO_CLOCK_DRIVER)]
  if {$driver_master eq "NULL"} {
    error "eco.tcl: master $::env(ECO_CLOCK_DRIVER) not found"
  }
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      set old [[$driver getMaster] getName]
      if {[regexp {^BUF} $old] && $old ne [$driver_master getName]} {
        $driver swapMaster $driver_master
        # The tree's cells are FIRM, which the legalizer leaves where they are; the larger
        # cell must be free to move, and is FIRM again after the legalization.
        if {[$driver getPlacementStatus] eq "FIRM"} {
          $driver setPlacementStatus PLACED
          lappend firm_again $driver
        }
        puts $report "clock_driver_resized [$driver getName] $old [$driver_master getName] for $name"
      }
    }
  }
  foreach name [slew_violators] {
    puts $report "slew_violation_after_clock_resize $name"
  }
  report_timing_state $report clock_slew
}

est::set_parasitics_src placement
source $::env(PROJECT_DIR)/flow/lib/clock_hold.tcl
hold_clock_cells 1
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
hold_clock_cells 0
report_timing_state $report repaired
report_check_types -max_slew -max_capacitance -digits 1 > $::env(REPORTS_DIR)/eco_repaired_drv.txt

# LEGALIZATION
# Only new and resized cells may move: the rest are locked for the legalizer and released after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm_again {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# NETS TO REROUTE
set changed_cells 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  puts $report "changed_cell $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name]
      || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set rerouted $name $net
  }
}

# NEIGHBOURS
# The router's access points of a pin depend on the cells beside it. A new cell beside an
# unchanged one can leave a pin of that one without an access point, and the router then stops
# with DRT-1231 (twice in the first full ECO route of R6, 20 and 80 minutes in, each time on a
# flop beside a new hold buffer). The nets of the cells that stand in the same row within a
# micron of a changed cell are routed again too, leaf clock nets included: a kept clock pin's
# via beside a new cell is an M1 spacing error that the router cannot see on a held net. The
# tree's trunk nets, which have a non-default rule, keep their wires.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach 1000
set neighbours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high other
    if {$high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach && $other ne $inst} {
      dict set neighbours [$other getName] $other
    }
  }
}
set neighbour_nets 0
dict for {name other} $neighbours {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"
        && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] $net
      incr neighbour_nets
    }
  }
}
puts $report "neighbour_cells [dict size $neighbours]"
puts $report "neighbour_nets $neighbour_nets"

dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# GUIDES
# Every net keeps its guides. The detailed router reads a net that has wires as routed, and in
# its first three passes it routes only the nets without wires (its incremental rip-up mode).
# From the fourth pass on it may rip up any net that stands in a marker, which needs that net's
# guides and its pins' access points. E2 to E4 took the guides away from the nets that keep
# their wires: their pins then got no access points, the route stopped with DRT-1231 on such
# nets, and its markers stalled. The guides of all nets are also written to eco.guides, so that
# a net can be given its guides again if it has lost them (flow/lib/eco_route.tcl).
set guides [open $::env(RESULTS_DIR)/eco.guides w]
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    set box [$guide getBox]
    puts $guides [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  if {[llength [$net getGuides]] > 0} {
    incr kept
  }
}
close $guides

puts $report "changed_cells $changed_cells"
puts $report "rerouted_nets [dict size $rerouted]"
puts $report "nets_with_guides $kept"
puts $report "repair_runtime_s [expr {[clock seconds] - $start}]"
close $report

# The detailed route runs in a session of its own, as the flow's route stage does, so that the
# router's memory does not come on top of this session's timing data and parasitics.
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
