# PORT REGISTERS' CLOCK ON THE ROUTED TOP
# The specification's clock check holds every register on a port path within 5% of the period
# (47.15 ps) of the mean register clock arrival, at every corner. On R7 three such registers,
# u_keystream_return.present[52], [54] and [61], arrived 51.9 ps after the mean at FF. Their
# leaf hangs on a chain of four delay buffers, three from the tree stage's levelling on the
# placement's estimate of the wires and one from the global route's (tree_balance.tcl,
# grt_balance.tcl); on the routed wires the branch above them came out late, so the chain
# delays a leaf that no longer needs it.
#
# This step runs on the routed source of the timing ECO, with the fast corner alone, where the
# spread is the widest against the limit. It takes a register's arrival as the mean of its early
# and late arrival at its clock pin, the mean over all registers, and the registers on port
# paths as the specification's check names them: the capture registers of paths from an input
# (clocks aside) and the launch registers of paths to an output. For each leaf that clocks a port
# register later than the mean by more than ECO_PORT_SKEW_PS less ECO_PORT_SKEW_MARGIN_PS, it
# lists the delay buffers of the chain above that leaf to be bypassed, nearest the leaf first,
# each taking off its own measured delay, until the leaf is inside. Only the levelling's own
# delay buffers (clk_balance_*, clk_level_*) with a single load are taken. A port register
# earlier than the window cannot be fixed here and is reported. flow/lib/eco.tcl bypasses the
# listed buffers (ECO_CLOCK_BYPASS) and routes their nets again with the rest of the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir ../$::env(ECO_SOURCE)
load_design $source_dir/6_final.odb $source_dir/6_final.sdc
set_propagated_clock [all_clocks]
if {$::env(CORNERS) ne "fast"} {
  error "port_skew.tcl: runs at the fast corner alone, not '$::env(CORNERS)'"
}
read_spef -corner fast $::env(RESULTS_DIR)/$source_dir/6_final.spef
set limit $::env(ECO_PORT_SKEW_PS)
set window [expr {$limit - $::env(ECO_PORT_SKEW_MARGIN_PS)}]
set block [ord::get_db_block]

# Timing is brought up to date before arrivals are read.
report_worst_slack -max
report_worst_slack -min

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    error "port_skew.tcl: no clock arrival at [get_full_name $pin]"
  }
  expr {([$early arrival] + [$late arrival]) / 2 * 1e12}
}

# REGISTERS AND THEIR MEAN
set arrivals [dict create]
set sum 0.0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set value [arrival $pin]
  dict set arrivals [get_full_name $pin] $value
  set sum [expr {$sum + $value}]
}
if {[dict size $arrivals] == 0} {
  error "port_skew.tcl: no register clock pin found"
}
set mean [expr {$sum / [dict size $arrivals]}]

# PORT REGISTERS
set port_registers [dict create]
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs $port
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    set clock_pin [get_full_name [[$end target_clk_path] pin]]
    if {[dict exists $arrivals $clock_pin]} {
      dict set port_registers $clock_pin 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  set name [get_full_name $pin]
  if {[dict exists $arrivals $name]} {
    dict set port_registers $name 1
  }
}
if {[dict size $port_registers] == 0} {
  error "port_skew.tcl: no register on a port path"
}

# CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc leaf_of {clock_pin} {
  set iterm [[ord::get_db_block] findITerm $clock_pin]
  if {$iterm eq "NULL"} {
    set iterm [sta::sta_to_db_pin [get_pins $clock_pin]]
  }
  set driver [driver_of [$iterm getNet]]
  if {$driver eq ""} {
    error "port_skew.tcl: the clock net of $clock_pin has no driver"
  }
  $driver getInst
}

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/port_skew.txt w]
puts $report [format "registers %d mean_ps %.1f port_registers %d limit_ps %.2f window_ps %.2f" \
  [dict size $arrivals] $mean [dict size $port_registers] $limit $window]
set worst 0.0
set late_leaves [dict create]
dict for {pin _} $port_registers {
  set offset [expr {[dict get $arrivals $pin] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {$offset > $window} {
    set leaf [leaf_of $pin]
    set name [$leaf getName]
    if {![dict exists $late_leaves $name] || [dict get $late_leaves $name] < $offset} {
      dict set late_leaves $name $offset
    }
  } elseif {$offset < -$window} {
    puts $report [format "early %s %.1f ps, not fixed here" $pin $offset]
  }
}
puts $report [format "worst_offset_ps %.1f" $worst]

set bypass {}
set unfixed 0
dict for {name offset} $late_leaves {
  set leaf [$block findInst $name]
  set net [[$leaf findITerm A] getNet]
  set left $offset
  while {$left > $window} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^clk_(balance|level)_\d+$} [$cell getName]]
        || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set delay [expr {[arrival [get_pins [$cell getName]/Y]] - [arrival [get_pins [$cell getName]/A]]}]
    set left [expr {$left - $delay}]
    lappend bypass [$cell getName]
    puts $report [format "bypass %s %s delay_ps %.1f leaf %s offset_ps %.1f" [$cell getName] \
      [[$cell getMaster] getName] $delay $name $left]
    set net [[$cell findITerm A] getNet]
  }
  if {$left > $window} {
    incr unfixed
    puts $report [format "unfixed leaf %s offset_ps %.1f" $name $left]
  }
}
puts $report "late_leaves [dict size $late_leaves]"
puts $report "bypassed [llength $bypass]"
puts $report "unfixed_leaves $unfixed"
close $report

set list [open $::env(RESULTS_DIR)/eco_clock.list w]
foreach name $bypass {
  puts $list $name
}
close $list
