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

# Clock nets whose pins or driver the ECO changes (CLOCK EDITS AND HOLD below).
set edited_clock_nets {}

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
    lappend edited_clock_nets $in_net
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
    lappend edited_clock_nets $old_net $net
    puts $report "moved_clock_pin $register/$mterm [$old_net getName] [$net getName]"
  }
  report_timing_state $report moved
}

# CLOCK NET SLEW
# The repair below holds the tree's cells, so it cannot mend a clock pin near its slew limit.
# On R8 one was over it: wire6903/A, 331.2 ps at SS against 320 ps, at the end of 190 um of
# wire from clkbuf_4_8_0_clk_regs, a BUFx8. E16 gave that driver the master ECO_CLOCK_DRIVER
# (BUFx16f_ASAP7_75t_SL, the strongest that the tree's wire repair uses), which read 309.8 ps on
# R8's wires; the larger cell was legalized off its site, its net was routed again, and the new
# wire read 323.3 ps at sign-off. The wire dominates that slew, and a rerouted clock net came
# out 13.5 ps slower than the repair read it, so a clock pin passes here only at
# ECO_CLOCK_SLEW_TARGET_PS (25 ps under the limit). The driver of each clock net with a pin over
# the target, where that driver is a buffer, first takes the master ECO_CLOCK_DRIVER. A pin
# still over the target is then fed by a new ECO_CLOCK_DRIVER that drives the far half of the
# net's loads from the midpoint between the driver and their centre, which halves both wires.
# A net whose pins or driver change is routed again below; until then it is estimated from its
# placement with the platform's clock wire resistance, which is above the routed wires'.
est::set_parasitics_src placement
proc clock_slew_over {target} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $target} {
        lappend over [list $iterm $name $slew]
      }
    }
  }
  return $over
}
# get_pins with a whole list of the top's names found only some of them; one name at a time
# finds each.
proc pins_of_names {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco.tcl: no pin $name"
    }
    lappend pins {*}$pin
  }
  return $pins
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set firm_again {}
if {[info exists ::env(ECO_CLOCK_DRIVER)]} {
  set driver_master [[ord::get_db] findMaster $::env(ECO_CLOCK_DRIVER)]
  if {$driver_master eq "NULL"} {
    error "eco.tcl: master $::env(ECO_CLOCK_DRIVER) not found"
  }
  set target $::env(ECO_CLOCK_SLEW_TARGET_PS)
  foreach entry [clock_slew_over $target] {
    lassign $entry iterm name slew
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    if {[regexp {^BUF} $old] && $old ne [$driver_master getName]} {
      $inst swapMaster $driver_master
      # The tree's cells are FIRM, which the legalizer leaves where they are; the larger
      # cell must be free to move, and is FIRM again after the legalization.
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend firm_again $inst
      }
      lappend edited_clock_nets [$iterm getNet]
      puts $report [format "clock_driver_resized %s %s %s for %s at %.1f ps" [$inst getName] $old \
        [$driver_master getName] $name $slew]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  set split_nets {}
  foreach entry [clock_slew_over $target] {
    lassign $entry iterm name slew
    set net [$iterm getNet]
    if {[lsearch -exact $split_nets [$net getName]] >= 0} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      puts $report [format "clock_slew_unmended %s %.1f ps (no buffer drives it)" $name $slew]
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set block_load 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        set block_load 1
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $load $x $y $distance]
    }
    # A net that clocks a partition or a memory sets that macro's latency, which the tree was
    # balanced to: it is left for sign-off to read.
    if {$block_load} {
      puts $report [format "clock_slew_unmended %s %.1f ps (the net clocks a macro)" $name $slew]
      continue
    }
    # The far half of the loads by count: a split that moved every load would only put a buffer
    # in series (the first trial on GHASH's routed database chained twelve that way).
    if {[llength $loads] < 2} {
      puts $report [format "clock_slew_unmended %s %.1f ps (one load)" $name $slew]
      continue
    }
    set far {}
    set far_iterms {}
    set sum_x 0
    set sum_y 0
    foreach load [lrange [lsort -real -decreasing -index 3 $loads] 0 [expr {[llength $loads] / 2 - 1}]] {
      lassign $load load_iterm x y distance
      lappend far "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"
      lappend far_iterms $load_iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / double([llength $far])) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / double([llength $far])) / 2.0 / $dbu}]
    incr split
    lappend split_nets [$net getName]
    # insert_buffer takes the names as stems and adds a number of its own, so the new net and
    # buffer are found from a moved load.
    insert_buffer -buffer_cell $::env(ECO_CLOCK_DRIVER) -load_pins [pins_of_names $far] \
      -location [list $x $y] -buffer_name eco_clock_split -net_name eco_clock_split_net
    set new_net [[lindex $far_iterms 0] getNet]
    set new_driver [net_driver $new_net]
    if {$new_net eq "NULL" || $new_net eq $net || $new_driver eq "NULL"} {
      error "eco.tcl: no new buffer in front of the far loads of [$net getName]"
    }
    $new_net setSigType CLOCK
    # Each net is split once: a pin of either half that is still over is reported below.
    lappend split_nets [$new_net getName]
    lappend edited_clock_nets $net $new_net
    puts $report [format "clock_net_split %s at %.1f ps: %s at %.1f %.1f um drives %d of %d loads" \
      [$net getName] $slew [[$new_driver getInst] getName] $x $y [llength $far] [llength $loads]]
    flush $report
  }
  foreach entry [clock_slew_over $target] {
    lassign $entry iterm name slew
    puts $report [format "clock_slew_over_target %s %.1f ps" $name $slew]
  }
  report_timing_state $report clock_slew
}

# CLOCK EDITS AND HOLD
# A register below a clock net that changed above is clocked at a time that the repair reads
# from estimated wires, and the route then sets. On E16 the hold repair read +10.0 ps on the
# paths from u_lane3 into u_keystream_return's registers below the resized driver, and they
# read -3.5 ps at FF once that net was routed again. The clock pins below every edited clock
# net carry ECO_CLOCK_EDIT_HOLD_PS of hold uncertainty while the hold repair runs, in place of
# the constraint's 8 ps, and the written constraints keep the constraint's own.
proc clock_pins_below {nets} {
  set pins {}
  set front $nets
  set seen [dict create]
  for {set index 0} {$index < [llength $front]} {incr index} {
    set net [lindex $front $index]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $pins]
}
est::set_parasitics_src placement
source $::env(PROJECT_DIR)/flow/lib/clock_hold.tcl
hold_clock_cells 1
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
set edited_clock_pins {}
if {[llength $edited_clock_nets] && [info exists ::env(ECO_CLOCK_EDIT_HOLD_PS)]} {
  set edited_clock_pins [pins_of_names [clock_pins_below $edited_clock_nets]]
  set_clock_uncertainty -hold $::env(ECO_CLOCK_EDIT_HOLD_PS) $edited_clock_pins
  puts $report "clock_edit_hold_pins [llength $edited_clock_pins]"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if {[llength $edited_clock_pins]} {
  unset_clock_uncertainty -hold $edited_clock_pins
}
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
