# ECO ROUTE, LAST STEP
# Runs on the last round's database (ECO_ROUND), whose kept nets are still held.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_route_procs.tcl
set round $::env(ECO_ROUND)
load_design eco_r${round}_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set start [clock seconds]
set violations [string trim [exec cat $::env(RESULTS_DIR)/eco_r${round}.violations]]

# ANTENNAS
# Diodes are routed with the held nets still in place.
set saved_guides [read_saved_guides]
set held [read_held_wires]
set access_reroutes {}
if {[repair_antennas]} {
  set violations [route_block $block $saved_guides $::env(LOG_DIR)/eco_route_antennas.log \
    $::env(REPORTS_DIR)/eco_route_antennas_drc.rpt access_reroutes held]
}

# RELEASE
set released [dict size $held]
foreach name [dict keys $held] {
  set held [release_net $block $held $name]
}
if {![design_is_routed]} {
  error "The block has unrouted nets after the ECO."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(PROJECT_DIR)/flow/lib/supplies.tcl

# WIRES KEPT
# A net that was held in every round must have the wire it came with. Nets that a later round
# released, or whose wire was destroyed for DRT-1231, are left out.
set let_go {}
foreach listing [glob -nocomplain $::env(RESULTS_DIR)/eco_r*.released $::env(RESULTS_DIR)/eco_r*.access] {
  foreach name [split [string trim [exec cat $listing]] \n] {
    if {$name ne ""} {
      dict set let_go $name 1
    }
  }
}
foreach name $access_reroutes {
  dict set let_go $name 1
}
# A last round that held nothing (flow/lib/eco_open.py) may have routed any net again: those whose
# wire is no longer the one handed back to them are counted, and left out with the others.
set open_rerouted 0
if {[file exists $::env(RESULTS_DIR)/eco_open.wires]} {
  set listing [open $::env(RESULTS_DIR)/eco_open.wires]
  while {[gets $listing line] >= 0} {
    lassign [split $line " "] name wire_id length
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [$wire getId] != $wire_id || [$wire length] != $length} {
      dict set let_go $name 1
      incr open_rerouted
    }
  }
  close $listing
}
set kept 0
set moved 0
set listing [open $::env(RESULTS_DIR)/eco.kept]
while {[gets $listing line] >= 0} {
  lassign [split $line " "] name wire_id length
  if {[dict exists $let_go $name]} continue
  incr kept
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [$wire getId] != $wire_id || [$wire length] != $length} {
    incr moved
  }
}
close $listing
if {$moved > 0} {
  error "$moved nets that kept their wires have other wires after the route."
}

set report [open $::env(REPORTS_DIR)/eco.txt a]
puts $report "rounds $round"
puts $report "route_violations $violations"
puts $report "held_nets $released"
puts $report "kept_wires $kept"
puts $report "open_round_rerouted $open_rerouted"
puts $report "released_or_rerouted [dict size $let_go]"
puts $report "kept_wires_changed $moved"
puts $report "finish_runtime_s [expr {[clock seconds] - $start}]"
close $report
puts [exec cat $::env(REPORTS_DIR)/eco.txt]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
