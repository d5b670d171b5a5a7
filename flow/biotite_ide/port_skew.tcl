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
#
# A leaf can also be late with no levelling buffer above it. On R8 the ingress FIFO's head
# registers at the ends of scan chains (port registers, since each drives a scan_out port) hung
# on leaves 63 to 70 ps late at FF: their gated clock's level-two buffer drives one repair
# buffer from the tree's wire repair, which drives nine leaves over 130 um of routed wire on M4
# to M6 from the east end of their span, and the far leaves' inputs see a 229 ps slew and 76 ps
# of wire delay. The leaves beside them, on the other branches of the same gated clock, are
# within a few ps of the mean. A late port register that its chain cannot bring in is therefore
# moved to the nearest leaf of the same gated clock, reached from the same clock gate or root
# through buffers alone, so that the register's clock is the same signal: a leaf within
# ECO_PORT_SKEW_REACH_UM of the register whose own registers all lie within the window less
# 10 ps, and which then drives no more registers than the most loaded leaf of that clock does
# now. A port register with no such leaf is reported unfixed. flow/lib/eco.tcl moves the listed
# clock pins (ECO_CLOCK_MOVE); both leaf nets are routed again with the rest of the ECO.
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
set unfixed_leaves {}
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
    dict set unfixed_leaves $name [expr {$offset - $left}]
    puts $report [format "unfixed leaf %s offset_ps %.1f" $name $left]
  }
}
puts $report "late_leaves [dict size $late_leaves]"
puts $report "bypassed [llength $bypass]"
puts $report "unfixed_leaves $unfixed"

# LEAVES OF THE SAME GATED CLOCK
# A leaf's root is the first pin above it that is not the output of a one-input buffer: a clock
# gate's output or the clock port's net driver.
proc is_buffer {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1 && [regexp {^BUF} [[$inst getMaster] getName]]}
}
proc root_of {leaf} {
  set inst $leaf
  while {[is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] != 0} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "port_skew.tcl: the clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}
set leaf_sinks [dict create]
dict for {pin value} $arrivals {
  set leaf [leaf_of $pin]
  dict lappend leaf_sinks [$leaf getName] $pin
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {$::env(ECO_PORT_SKEW_REACH_UM) * $dbu}]
set settled [expr {$window - 10.0}]
set roots [dict create]
set moves {}
set moved 0
set unmoved 0
dict for {name bypassed} $unfixed_leaves {
  set root [root_of [$block findInst $name]]
  if {![dict exists $roots $root]} {
    set candidates [dict create]
    set most 0
    dict for {other pins} $leaf_sinks {
      set inst [$block findInst $other]
      if {![is_buffer $inst] || [root_of $inst] ne $root} continue
      set most [expr {max($most, [llength $pins])}]
      set inside 1
      foreach pin $pins {
        if {abs([dict get $arrivals $pin] - $mean) > $settled} {
          set inside 0
        }
      }
      if {$inside} {
        dict set candidates $other [llength $pins]
      }
    }
    dict set roots $root [list $candidates $most]
  }
  lassign [dict get $roots $root] candidates most
  foreach pin [dict get $leaf_sinks $name] {
    if {![dict exists $port_registers $pin]
        || [dict get $arrivals $pin] - $mean - $bypassed <= $window} continue
    set register [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    lassign [centre $register] x y
    set best ""
    set best_distance 0
    set nearest ""
    set nearest_distance 0
    dict for {other count} $candidates {
      if {$count >= $most} continue
      lassign [centre [$block findInst $other]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      incr unmoved
      puts $report [format "unfixed register %s offset_ps %.1f root %s nearest_leaf %s distance_um %.1f" \
        $pin [expr {[dict get $arrivals $pin] - $mean - $bypassed}] $root $nearest \
        [expr {double($nearest_distance) / $dbu}]]
      continue
    }
    dict incr candidates $best
    dict set roots $root [list $candidates $most]
    set offsets [lmap other_pin [dict get $leaf_sinks $best] {
      expr {[dict get $arrivals $other_pin] - $mean}
    }]
    lappend moves [list [$register getName] [[sta::sta_to_db_pin [get_pins $pin]] getMTerm] $best]
    incr moved
    puts $report [format "move %s offset_ps %.1f from %s to %s root %s distance_um %.1f leaf_offsets_ps %.1f %.1f" \
      $pin [expr {[dict get $arrivals $pin] - $mean}] $name $best $root [expr {double($best_distance) / $dbu}] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
puts $report "moved_registers $moved"
puts $report "unfixed_registers $unmoved"
close $report

set list [open $::env(RESULTS_DIR)/eco_clock.list w]
foreach name $bypass {
  puts $list $name
}
close $list
set list [open $::env(RESULTS_DIR)/eco_clock_move.list w]
foreach move $moves {
  lassign $move register mterm leaf
  puts $list [list $register [$mterm getName] $leaf]
}
close $list
