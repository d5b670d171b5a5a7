# The delivered SDC of one mode must load on the delivered netlist with the platform's slow
# Liberty and the partitions' SS models from the hand-off, and with nothing else on hand.
set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_FOLDER)
set mode $::env(HANDOFF_MODE)
set label [file tail $folder]/$design.$mode.sdc
suppress_message ORD 2011

proc fail {message} {
  puts "HANDOFF CHECK FAIL: $message"
  exit 1
}

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [lsearch -all -inline -glob $::env(ADDITIONAL_LEFS) $::env(PLATFORM_DIR)/*]] {
  read_lef $lef
}
foreach liberty [lsearch -all -inline -glob $::env(SLOW_LIB_FILES) $::env(PLATFORM_DIR)/*] {
  read_liberty $liberty
}
foreach partition [split [string trim $::env(HANDOFF_PARTITIONS)]] {
  if {$partition eq ""} continue
  foreach view [list $folder/../$partition/$partition.lef $folder/../$partition/${partition}_SS.lib] {
    if {![file exists $view]} {
      fail "$label is not loaded: [file tail $view] is missing"
    }
  }
  read_lef $folder/../$partition/$partition.lef
  read_liberty $folder/../$partition/${partition}_SS.lib
}
if {[catch {read_verilog $folder/$design.v; link_design $design} message]} {
  fail "$label is not loaded: $design.v does not link: $message"
}

# CONSTRAINTS
set sdc $folder/$design.$mode.sdc
if {![file exists $sdc]} {
  fail "$label is missing"
}
if {[catch {read_sdc $sdc} message]} {
  fail "$label does not load: $message"
}
set clocks [llength [all_clocks]]
if {$clocks != 1} {
  fail "$label creates $clocks clocks, not one"
}
puts "HANDOFF CHECK PASS: $label loads on $design.v with one clock"
