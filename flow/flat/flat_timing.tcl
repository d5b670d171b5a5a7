fconfigure stdout -buffering line
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : "base"}]
set tag "flat $mode $corner"
if {$revision ne "base"} {
  set tag "flat $revision $mode $corner"
}
set top_spef $::env(TOP_SPEF)
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_ghash}
set failures {}

proc stop {reason} {
  puts "$::tag FAIL: $reason"
  exit 1
}

proc figure {key value} {
  puts "$::tag $key $value"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Every message that a step prints is kept, so that a step which only warns can still fail the run.
proc quietly {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$code} {
    stop "$step: $message"
  }
  return $log
}

proc messages {log} {
  set counts {}
  foreach line [split $log \n] {
    if {[regexp {^(Warning|Error) ([0-9]+):} $line -> kind id]} {
      dict incr counts "$kind $id"
    } elseif {[string trim $line] ne ""} {
      dict incr counts other
    }
  }
  return $counts
}

if {$top_spef eq "none"} {
  puts "$tag ESTIMATE: the top's nets have no wires and its clock tree is ideal (TOP_SPEF=none), so this run is never a pass"
} else {
  puts "$tag top parasitics from $top_spef"
}

# INPUTS
if {$mode ni {func shift} || $corner ni {SS TT FF} || $revision ni {base north}} {
  stop "mode $mode, corner $corner or revision $revision is not one of func, shift; SS, TT, FF; base, north"
}
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set ghash_netlist $::env(GHASH_NETLIST)
set lane_spef $::env(LANE_SPEF)
set ghash_spef $::env(GHASH_SPEF)
set sdc $::env(FLAT_SDC)
set liberty $::env(FLAT_LIBERTY)
if {![llength $liberty]} {
  stop "no Liberty files for $corner"
}
set inputs [list $top_netlist $lane_netlist $ghash_netlist $lane_spef $ghash_spef $sdc {*}$liberty]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "missing input $file"
  }
}

# A SPEF of the wrong level would still annotate the nets whose names happen to match.
set spefs [list $lane_spef cipher_lane $ghash_spef ghash_unit]
if {$top_spef ne "none"} {
  lappend spefs $top_spef biotite_ide
}
foreach {file design} $spefs {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
    stop "$file is not the SPEF of $design"
  }
}

# LIBERTY
set liberty_log [quietly liberty {
  foreach file $liberty {
    read_liberty $file
  }
}]
# Warning 1212 is the kit's own: its full adders time the sum from their own carry output, an
# arc that the reader drops.
dict for {message count} [messages $liberty_log] {
  if {$message ne "Warning 1212"} {
    lappend failures "Liberty printed $message $count times"
  }
}

# NETLIST
set link_log [quietly link {
  read_verilog $lane_netlist
  read_verilog $ghash_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes biotite_ide
}]
if {[string trim $link_log] ne ""} {
  stop "link: [lindex [split [string trim $link_log] \n] 0]"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    stop "link: $instance is not a linked partition"
  }
}
figure instances [sta::network_leaf_instance_count]

# PARASITICS
# The top's SPEF goes first. Reading a top net replaces its parasitics, so it would drop the
# port-net parts that a partition's SPEF had already added to the same net.
set spef_log [quietly read_spef {
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $lane_spef
  }
  read_spef -path u_ghash $ghash_spef
}]

# OpenSTA resolves a SPEF node name as an instance before a net, so a scan-enable buffer that
# shares its output net's name loses that net's resistors (warning 1652). The annotation check
# below finds every net that this leaves incomplete.
dict for {message count} [messages $spef_log] {
  figure spef_message "[string map {{ } _} $message] $count"
  if {$message ne "Warning 1652"} {
    lappend failures "read_spef printed $message $count times"
  }
}

# CONSTRAINTS
# The func SDC holds scan_en low only in a sign-off session, which it knows by SIGNOFF_MODE.
# With a routed top the port budgets count from the mean clock arrival of the built tree.
set ::env(SIGNOFF_MODE) $mode
if {$top_spef ne "none"} {
  set clock_tree_built 1
}

# Without a top clock tree the clock port would drive its thousands of sinks through the
# port's driving cell, nearly 2 ns at SS. The clock port is left undriven in that case, so the
# clock reaches every sink at once and without slew, as an ideal tree would.
if {$top_spef eq "none"} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend ports $port
      }
    }
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set sdc_log [quietly sdc {
  read_sdc $sdc
}]
figure constraints $sdc
if {[string trim $sdc_log] ne ""} {
  lappend failures "the SDC printed: [lindex [split [string trim $sdc_log] \n] 0]"
}

# Shift mode times scan_en from its port at the shift clock, so the SDC must leave it free. A
# shift SDC that holds it is reported, and the port is freed so that the rest is still timed.
if {$mode eq "shift" && [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] in {0 1}} {
  lappend failures "the SDC holds scan_en constant in shift mode, so it is not timed"
  unset_case_analysis [get_ports scan_en]
}

# The clock becomes propagated where it enters each partition's tree, so the partitions keep
# their insertion delay and skew. The top's own registers stay ideal, with the partitions' mean
# insertion delay as their latency, as a top tree balanced to the partitions would give them.
if {$top_spef eq "none"} {
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  foreach instance $partitions {
    set_propagated_clock [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"]
  }
  sta::worst_slack_cmd max
  set total 0.0
  set sinks 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} continue
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {$arrival eq "" || [$path arrival] > $arrival} {
        set arrival [$path arrival]
      }
    }
    $paths finish
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr sinks
  }
  if {!$sinks} {
    stop "no partition register is clocked"
  }
  set insertion [expr {$total / $sinks}]
  set_clock_latency [ps $insertion] [all_clocks]
  figure partition_insertion_ps [ps $insertion]
} else {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# A driver whose net has no load, or that case analysis holds constant in this mode, needs no
# wire. Without a top SPEF every net that belongs to the top is expected to lack one.
set annotation_log [quietly annotation {
  report_parasitic_annotation -report_unannotated
}]
set top_instance [sta::top_instance]
set counts {floating 0 constant 0 top 0 missing 0}
set examples {floating {} constant {} top {}}
set missing {}
set section ""
foreach line [split $annotation_log \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    continue
  }
  if {[regexp {^  \S} $line] && $section eq "partially unannotated"} continue
  if {![regexp {^ (\S.*)$} $line -> name] || $section eq ""} {
    stop "annotation: unread line '$line'"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      stop "annotation: no pin $name"
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
    set reason floating
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set reason constant
  } elseif {$top_spef eq "none" && [sta::Net_instance [sta::Net_highest_connected_net $net]] eq $top_instance} {
    set reason top
  } else {
    set reason missing
  }
  dict incr counts $reason
  if {$reason ne "missing"} {
    dict lappend examples $reason $name
    continue
  }
  set owner [sta::Net_highest_connected_net $net]
  lappend missing "[get_full_name $owner] ($section, driver $name)"
}
figure unannotated_nets [dict get $counts missing]
figure unannotated_floating [dict get $counts floating]
figure unannotated_constant [dict get $counts constant]
if {$top_spef eq "none"} {
  figure top_nets_without_wires [dict get $counts top]
}
foreach net [lrange $missing 0 9] {
  puts "$tag unannotated $net"
}
puts "\nANNOTATION EXCEPTIONS"
dict for {reason pins} $examples {
  if {![llength $pins]} continue
  puts "$reason: [llength $pins] drivers, such as [join [lrange [lsort $pins] 0 4] {, }]"
}
if {[llength $missing]} {
  lappend failures "unannotated nets: [llength $missing]"
}

# UNCONSTRAINED ENDPOINTS
# The timer also lists an endpoint that case analysis holds constant, or whose every check it
# turns off. Neither has anything to time, so only the rest count.
set setup_log [quietly check_setup {
  check_setup -verbose -unconstrained_endpoints
}]
set checks {setup hold recovery removal {latch setup} {latch hold} nochange}
set counts {constant 0 unchecked 0 unconstrained 0}
set unconstrained {}
set lines [split [string trim $setup_log] \n]
if {[llength $lines] && [lindex $lines 0] ne ""} {
  if {![regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?\.} [lindex $lines 0] -> listed]} {
    stop "check_setup: unread line '[lindex $lines 0]'"
  }
  if {[llength $lines] != $listed + 1} {
    stop "check_setup: $listed endpoints announced, [expr {[llength $lines] - 1}] listed"
  }
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set port [get_ports -quiet $name]
      if {![llength $port]} {
        stop "check_setup: no pin $name"
      }
      set pin [sta::get_port_pin $port]
    }
    set live 0
    set edges [[lindex [$pin vertices] end] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $checks && ![$edge is_disabled_constant]} {
        set live 1
      }
    }
    $edges finish
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      dict incr counts constant
    } elseif {!$live && ![$pin is_top_level_port]} {
      dict incr counts unchecked
    } else {
      dict incr counts unconstrained
      lappend unconstrained $name
    }
  }
}
figure unconstrained_endpoints [llength $unconstrained]
figure unconstrained_constant [dict get $counts constant]
figure unconstrained_unchecked [dict get $counts unchecked]
foreach name [lrange $unconstrained 0 9] {
  puts "$tag unconstrained $name"
}
if {[llength $unconstrained]} {
  lappend failures "unconstrained endpoints: [llength $unconstrained]"
}

# SLACK
# Hold is timed at every corner, not at FF alone. Clock skew grows with the slow corners' cell
# delays, so a short scan link can miss hold at SS or TT and still meet it at FF.
set slack_checks {setup max hold min}
foreach {check delay} $slack_checks {
  # With no constrained path the worst slack is the timer's infinity, 1e30 seconds.
  set worst [sta::worst_slack_cmd $delay]
  if {$worst > 1.0} {
    stop "no constrained $check path"
  }
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || abs([$path slack] - $worst) > 1e-15} {
    stop "the worst $check path does not carry the worst $check slack [ps $worst] ps"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  figure ${check}_ws_ps [ps $worst]
  figure ${check}_worst_endpoint $endpoint
  figure ${check}_worst_startpoint [get_full_name [get_property $path startpoint]]
  figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $delay]]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $delay]
  if {$worst < 0} {
    lappend failures "$check slack [ps $worst] ps at $endpoint"
  }
}

foreach {check delay} $slack_checks {
  puts "\nWORST [string toupper $check] PATHS"
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# SCAN ENABLE
# In shift mode scan_en must reach the scan enables and clock-gate test enables of every level
# within one shift cycle, so its worst paths are reported on their own.
if {$mode eq "shift"} {
  foreach {check delay} $slack_checks {
    set found [find_timing_paths -path_delay $delay -from [get_ports scan_en] -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      stop "no $check path from scan_en"
    }
    set path [lindex $found 0]
    figure "$check scan_en_ws_ps" [ps [$path slack]]
    figure "$check scan_en_worst_endpoint" [get_full_name [get_property $path endpoint]]
  }
  foreach {check delay} $slack_checks {
    puts "\n[string toupper $check] FROM SCAN_EN"
    report_checks -path_delay $delay -from [get_ports scan_en] -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
}

# PARTITION BOUNDARIES
# A crossing is a path through the partition's data pins. The clock pin is left out because
# clock paths are not data paths. The scan ports reach the partitions' chains directly, so each
# boundary is also timed from and to registers alone, which compares with the partitions' own
# port budgets.
set boundaries {}
foreach {kind instances} {lane {u_lane0 u_lane1 u_lane2 u_lane3} ghash u_ghash} {
  set inward {}
  set outward {}
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      if {[$pin port_name] eq "clk"} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inward $pin
      } else {
        lappend outward $pin
      }
    }
  }
  lappend boundaries top_to_$kind $inward ${kind}_to_top $outward
}
set launch [list -from [all_registers -clock_pins]]
set capture [list -to [all_registers -data_pins]]
foreach {check delay} $slack_checks {
  foreach {boundary pins} $boundaries {
    set registers $capture
    if {[string match top_to_* $boundary]} {
      set registers $launch
    }
    foreach {label ends} [list {} {} _registers $registers] {
      set found [find_timing_paths -path_delay $delay {*}$ends -through $pins -group_path_count 1 -sort_by_slack]
      if {![llength $found]} {
        stop "no $check path crosses $boundary"
      }
      figure "$check ${boundary}${label}_ws_ps" [ps [[lindex $found 0] slack]]
    }
  }
}
foreach {check delay} $slack_checks {
  foreach {boundary pins} $boundaries {
    set registers $capture
    if {[string match top_to_* $boundary]} {
      set registers $launch
    }
    foreach {title ends} [list {} {} { BETWEEN REGISTERS} $registers] {
      puts "\n[string toupper $check] BOUNDARY [string toupper [string map {_ { }} $boundary]]$title"
      report_checks -path_delay $delay {*}$ends -through $pins -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format end -digits 1
      report_checks -path_delay $delay {*}$ends -through $pins -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    }
  }
}

# VERDICT
if {$top_spef eq "none"} {
  lappend failures "the top's nets have no wires"
}
if {[llength $failures]} {
  puts "$tag FAIL: [join $failures {; }]"
  exit 1
}
puts "$tag PASS"
