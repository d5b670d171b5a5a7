# CLOCK TREE PROCEDURES
# Shared by the levelling after the tree (tree_balance.tcl), the partitions' feed
# (partition_clock.tcl) and the levelling on the global route (grt_balance.tcl). Times are in
# ps at the corner in ::clock_corner (the slow one unless named), rising edges, midway between
# early and late. ::clock_estimate names the parasitics that timing reads: -placement after the
# tree, -global_routing after the global route.

# The SDC as the flow writes it no longer sources the sign-off's clock arrival helpers, which
# measure here as the port budgets do.
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}
if {![info exists ::clock_estimate]} {
  set ::clock_estimate -placement
}
set ::clock_corner [lindex $::env(CORNERS) 0]

proc clock_timing {} {
  estimate_parasitics $::clock_estimate
  sta::worst_slack_cmd max
}

# The first name PREFIX_N, N counting from the prefix's last use, that no instance or net holds.
proc clock_name {prefix} {
  set block [ord::get_db_block]
  if {![info exists ::clock_names($prefix)]} {
    set ::clock_names($prefix) 0
  }
  while {1} {
    set name ${prefix}_$::clock_names($prefix)
    incr ::clock_names($prefix)
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

proc pin_arrival {pin {corner ""}} {
  if {$corner eq ""} {
    set corner $::clock_corner
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk $corner]} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

# Arrival at a pin by its name, at each corner.
proc rise_arrival {pin_name} {
  set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk]} {
    error "no clock arrival at $pin_name"
  }
  return [dict map {corner seconds} [dict get $found clk] {sta::time_sta_ui $seconds}]
}

# Arrival at an instance's pin in the database, for the tree's own cells, whose names hold
# no brackets.
proc iterm_arrival {iterm} {
  set name [string map {"\\" ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [pin_arrival [lindex [get_pins $name] 0]]
}

proc db_inst_of {pin} {
  set name [string map {"[" "\\[" "]" "\\]"} [get_full_name [$pin instance]]]
  return [[ord::get_db_block] findInst $name]
}

proc tree_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# A buffer put in ahead of an input pin, beside it, driving it alone. Returns the buffer's input.
proc delay_ahead {name iterm master} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  set output [clock_buffer $master $name $net [expr {$x - [$master getWidth]}] $y]
  $iterm connect $output
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

# GROUPS
# In MODE gate, a register belongs to the clock gate above it, or else to the buffer that drives
# it; in MODE leaf, always to the cell that drives its clock pin. The group is adjusted at that
# gate's or cell's clock input. An SRAM's clock pins, once post_cts.tcl has hung them on the
# tree, form the group of the buffer that drives them. Gate groups keep each gate clocked with
# its registers, for its enable's setup; but the trees below the gates are uneven themselves:
# on C5's global route two leaves below one gate stood 109 ps apart at FF, which no delay at
# the gate mends. So gate groups are levelled first and leaf groups after them.
# {owner {latency ...}}.
proc tree_groups {mode} {
  set sinks {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [db_inst_of $pin]
    if {$inst eq "NULL"} continue
    lappend sinks [$inst findITerm CLK] [sta::time_sta_ui [dict get $corners $::clock_corner]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      lappend sinks $iterm [pin_arrival [lindex [get_pins [string map {"[" "\\[" "]" "\\]"} $name]] 0]]
    }
  }
  set groups {}
  foreach {iterm latency} $sinks {
    set leaf [tree_driver $iterm]
    if {$leaf eq ""} continue
    set owner $leaf
    if {$mode eq "gate"} {
      set cell $leaf
      while {$cell ne ""} {
        if {[string match ICG* [[$cell getMaster] getName]]} {
          set owner $cell
          break
        }
        set input [clock_input $cell]
        if {$input eq ""} break
        set cell [tree_driver $input]
      }
    }
    dict lappend groups [$owner getName] $latency
  }
  return $groups
}

# COUNT delay buffers (MASTER) in a row ahead of an input pin.
proc insert_delay {iterm count master prefix} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name [clock_name $prefix]
    set delay [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    $iterm connect $net
    $delay setLocation [expr {$x - [$master getWidth] * ($index + 1)}] $y
    $delay setPlacementStatus PLACED
  }
}

# A late group's input is fed by a new buffer (MASTER) from the first ancestor net that is early
# by its lateness and the new buffer's own delay (about 30 ps), or else from the earliest one
# below the nearest clock gate above it.
proc move_up {iterm lateness master prefix} {
  set block [ord::get_db_block]
  set target [expr {[iterm_arrival $iterm] - $lateness - 30.0}]
  set source ""
  set cell [tree_driver $iterm]
  while {$cell ne ""} {
    # Never above a clock gate: the group would lose its gating.
    if {[string match ICG* [[$cell getMaster] getName]]} break
    set input [clock_input $cell]
    if {$input eq ""} break
    set source [$input getNet]
    set anchor $cell
    if {$source eq "NULL"} {
      set source ""
      break
    }
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || [iterm_arrival $driver] <= $target} break
    set cell [$driver getInst]
  }
  if {$source eq ""} { return 0 }
  lassign [$anchor getLocation] x y
  set name [clock_name $prefix]
  set branch [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $iterm disconnect
  [$branch findITerm A] connect $source
  [$branch findITerm Y] connect $net
  $iterm connect $net
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  return 1
}

# LATE BRANCHES
# The topmost buffers whose ungated registers all come 10 ps or more after the mean, and 40 ps
# on average, and that feed no clock gate, are moved up the tree. Returns how many moved.
proc move_late_branches {master prefix} {
  set block [ord::get_db_block]
  clock_timing
  set above_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set cell [tree_driver [$inst findITerm CLK]]
    while {$cell ne ""} {
      dict set above_gates [$cell getName] 1
      set input [clock_input $cell]
      if {$input eq ""} break
      set cell [tree_driver $input]
    }
  }
  set below {}
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [db_inst_of $pin]
    if {$inst eq "NULL"} continue
    set latency [sta::time_sta_ui [dict get $corners $::clock_corner]]
    lappend all $latency
    set cell [tree_driver [$inst findITerm CLK]]
    while {$cell ne "" && [string match BUF* [[$cell getMaster] getName]]} {
      dict lappend below [$cell getName] $latency
      set cell [tree_driver [$cell findITerm A]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set late {}
  dict for {name latencies} $below {
    set average [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    if {[llength $latencies] >= 16 && ![dict exists $above_gates $name]
        && [tcl::mathfunc::min {*}$latencies] >= $mean + 10.0 && $average >= $mean + 40.0} {
      dict set late $name [expr {$average - $mean}]
    }
  }
  set moved 0
  clock_edit_begin
  dict for {name lateness} $late {
    set cell [tree_driver [[$block findInst $name] findITerm A]]
    set nested 0
    while {$cell ne "" && [string match BUF* [[$cell getMaster] getName]]} {
      if {[dict exists $late [$cell getName]]} { set nested 1 }
      set cell [tree_driver [$cell findITerm A]]
    }
    if {$nested} continue
    puts [format "Top tree: branch %s, %d registers, %.1f ps late" $name [llength [dict get $below $name]] $lateness]
    incr moved [move_up [[$block findInst $name] findITerm A] $lateness $master $prefix]
  }
  clock_edit_end
  puts "Top tree: $moved late branches moved up"
  return $moved
}

# LEVELLING
# Groups of MODE (gate or leaf) are delayed, one delay buffer (MASTER, about 25 ps) a step, to
# within 15 ps of a target, in up to PASSES passes. With POLICY latest the target is the
# latest group at each pass, as after the tree of C5. With POLICY fixed it is TARGET, or by
# default the 90th percentile of the sinks' arrivals at the first pass, and stays: on the
# global route each pass's rerouted nets made the latest group later again, and a target that
# followed the latest rose 44 ps in four passes. Groups after the target stay as they are: fed
# from further up the tree instead (C7), a leaf drew a long wire from a far ancestor and came
# 200 ps late at FF. Returns the buffers added and the target.
proc level_groups {master prefix passes mode policy {target ""}} {
  set block [ord::get_db_block]
  set added 0
  clock_timing
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set groups [tree_groups $mode]
    set means {}
    set all {}
    dict for {name latencies} $groups {
      dict set means $name [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      lappend all {*}$latencies
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$policy eq "latest"} {
      set target $latest
    } elseif {$target eq ""} {
      set all [lsort -real $all]
      set target [lindex $all [expr {int(0.9 * ([llength $all] - 1))}]]
    }
    set work {}
    dict for {name time} $means {
      if {$target - $time > 15.0} {
        lappend work $name [expr {max(1, round(($target - $time) / 25.0))}]
      }
    }
    puts [format "Top tree, %s pass %d: %d groups from %.1f to %.1f ps, target %.1f ps, %d groups delayed" \
      $mode $pass [dict size $groups] $earliest $latest $target [expr {[llength $work] / 2}]]
    if {![llength $work]} break
    clock_edit_begin
    foreach {name count} $work {
      insert_delay [clock_input [$block findInst $name]] $count $master $prefix
      incr added $count
    }
    clock_edit_end
    clock_timing
  }
  set means [lmap latencies [dict values [tree_groups $mode]] {
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
  }]
  puts [format "Top tree, %s groups levelled: from %.1f to %.1f ps, %d buffers" $mode \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $added]
  return [list $added $target]
}

# EDITS
# After the global route, new clock cells are legalized at once, so that each measurement sees
# them where they stay, and their nets are routed incrementally. After the tree, the flow's
# detailed placement legalizes them after the repair, as in C5.
proc clock_edit_begin {} {
  if {$::clock_estimate eq "-global_routing"} {
    global_route -start_incremental
  }
}

proc clock_edit_end {} {
  if {$::clock_estimate eq "-global_routing"} {
    detailed_placement
    global_route -end_incremental
  }
}

# Every buffer on a clock net is made FIRM once the tree is levelled on the global route, so
# that the legalization of the repair's buffers cannot move it from where it was timed.
proc fix_clock_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    if {[$inst getPlacementStatus] in {PLACED LEGAL}} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "Clock buffers made FIRM: $count"
}

# PARTITION VIEWS
# The latency in a partition's Liberty view (SS unless named): midway between the early and the late
# clock tree path of its clock pin, for a rising edge, in ps.
proc view_latency {master pin {files SLOW_LIB_FILES} {suffix SS}} {
  foreach file $::env($files) {
    if {[file tail $file] ne "${master}_$suffix.lib"} continue
    set text [exec cat $file]
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "$file: time unit is not 1ps"
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "$file: no pin $pin"
    }
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp -start $start "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
          $text -> value]} {
        error "$file: no $kind rise value for $pin"
      }
      lappend times $value
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  error "no Liberty view ${master}_$suffix.lib among $files"
}

# Each partition's registers: its clock pin's arrival plus its view's latency, at a corner.
# FEEDS holds {pin_name latency ...} lists.
proc partition_times {feeds corner} {
  set times {}
  foreach feed $feeds {
    lassign $feed pin_name latency
    lappend times [expr {[dict get [rise_arrival $pin_name] $corner] + $latency}]
  }
  return $times
}

# LINE-UP
# FEEDS holds {pin_name latency head} for each partition: its clock pin, its view's latency and
# the input ahead of which its spoke takes delay. The partitions line up with the latest of
# them, a delay buffer (MASTER, about 25 ps at SS) at a time, to within 15 ps. Then the top's
# registers get delay at ROOT_INPUT (the root of their tree) until their mean arrival is within
# 15 ps of the latest partition, or the partitions get it at TRUNK_INPUT until the earliest is
# within 15 ps of the registers. Returns the numbers of buffers on spokes, root and trunk.
proc line_up {feeds root_input trunk_input master} {
  set block [ord::get_db_block]
  set slow $::clock_corner
  clock_timing
  set spoke_delays 0
  for {set round 0} {$round < 40} {incr round} {
    set times [partition_times $feeds $slow]
    set latest [tcl::mathfunc::max {*}$times]
    puts "  line-up round $round: [lmap time $times {format %.1f $time}] ps"
    set late {}
    set index 0
    foreach feed $feeds time $times {
      if {$latest - $time > 15.0} {
        lappend late $index
      }
      incr index
    }
    if {![llength $late]} break
    clock_edit_begin
    foreach index $late {
      set head [lindex $feeds $index 2]
      set name [string map {. _} [[$head getInst] getName]]
      set head [delay_ahead [clock_name ${name}_delay] $head $master]
      lset feeds $index 2 $head
      incr spoke_delays
    }
    clock_edit_end
    clock_timing
  }

  # A delay ahead of the root moves every register of the tree alike, so the registers' mean is
  # measured once and then followed by the arrival at the root's own input pin.
  set root_pin [string map {"\\" ""} [[$root_input getInst] getName]]/[[$root_input getMTerm] getName]
  set registers [mean_clock_arrival clk $slow]
  set root_offset [expr {$registers - [dict get [rise_arrival $root_pin] $slow]}]
  puts [format "Partition clock feed: top registers' mean arrival %.1f ps" $registers]
  set root_delays 0
  for {set round 0} {$round < 40} {incr round} {
    set latest [tcl::mathfunc::max {*}[partition_times $feeds $slow]]
    set registers [expr {$root_offset + [dict get [rise_arrival $root_pin] $slow]}]
    puts [format "  root delays %d: registers %.1f ps, latest partition %.1f ps" $root_delays $registers $latest]
    if {$latest - $registers <= 15.0} break
    clock_edit_begin
    set root_input [delay_ahead [clock_name clk_tree_delay] $root_input $master]
    clock_edit_end
    clock_timing
    incr root_delays
  }

  set trunk_delays 0
  for {set round 0} {$round < 40} {incr round} {
    set earliest [tcl::mathfunc::min {*}[partition_times $feeds $slow]]
    set registers [expr {$root_offset + [dict get [rise_arrival $root_pin] $slow]}]
    puts [format "  trunk delays %d: registers %.1f ps, earliest partition %.1f ps" $trunk_delays $registers $earliest]
    if {$registers - $earliest <= 15.0} break
    clock_edit_begin
    set trunk_input [delay_ahead [clock_name clk_partition_delay] $trunk_input $master]
    clock_edit_end
    incr trunk_delays
    clock_timing
  }
  return [list $spoke_delays $root_delays $trunk_delays]
}

# The top's registers' mean and each partition's pin and registers, at the slow and fast corners.
proc report_feed {feeds} {
  set block [ord::get_db_block]
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  foreach {corner files suffix} [list $slow SLOW_LIB_FILES SS $fast FAST_LIB_FILES FF] {
    puts [format "  %s: top registers' mean arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
    foreach feed $feeds {
      lassign $feed pin_name
      lassign [split $pin_name /] inst_name pin
      set master [[[$block findInst $inst_name] getMaster] getName]
      set arrival [dict get [rise_arrival $pin_name] $corner]
      set latency [view_latency $master $pin $files $suffix]
      puts [format "  %s: %s at %.1f ps, its registers at %.1f ps" $corner $pin_name $arrival \
        [expr {$arrival + $latency}]]
    }
  }
}
