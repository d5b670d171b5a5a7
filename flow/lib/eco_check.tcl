# ECO ROUTE, MARKERS OF A ROUND
# Counts the markers of a round with the router's own checker on the copy that
# flow/lib/eco_check.py wrote, every held net with its own wire again. The checker builds its
# structures on the block's gcell grid; on the top's routing grid (570 units a gcell) it took
# more than 27 GB and was stopped, so the copy gets a grid of 1,871 units (about 1.9 um) first.
# The report replaces the router's under the name that the next round's release reads
# (flow/lib/eco_release.py); the router's own report is kept beside it.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set round $::env(ECO_ROUND)
set start [clock seconds]
read_db $results/eco_r${round}_check.odb
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step 1871
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# The checker takes the whole layout at once past 21 GB, so it runs on strips of the die 70 um
# wide, one after another; a marker on a strip's edge may be listed by both strips.
set report $reports/eco_route_r${round}_drc.rpt
file rename -force $report $reports/eco_route_r${round}_router_drc.rpt
set strip [expr {70 * [$block getDbUnitsPerMicron]}]
set markers 0
set entries 0
set text ""
for {set x [$die xMin]; set index 0} {$x < [$die xMax]} {incr x $strip; incr index} {
  set part $reports/eco_route_r${round}_drc_strip$index.rpt
  drt::check_drc -box [list $x [$die yMin] [expr {min($x + $strip, [$die xMax])}] [$die yMax]] \
    -output_file $part -marker_name eco_check_$index
  set category [$block findMarkerCategory eco_check_$index]
  if {$category eq "NULL"} {
    error "eco_check.tcl: the checker left no marker category for strip $index"
  }
  incr markers [$category getMarkerCount]
  if {[file exists $part]} {
    set part_text [exec cat $part]
    incr entries [regexp -all {violation type:} $part_text]
    if {$part_text ne ""} {
      append text $part_text \n
    }
    file delete $part
  }
}
if {$entries != $markers} {
  error "eco_check.tcl: the reports have $entries markers, the checker counted $markers"
}
set out [open $report w]
puts -nonewline $out $text
close $out
set router [string trim [exec cat $results/eco_r${round}.violations]]
set count [open $results/eco_r${round}.violations w]
puts $count $markers
close $count
set listing [open $reports/eco.txt a]
puts $listing "round $round checked_markers $markers router_markers $router check_runtime_s [expr {[clock seconds] - $start}]"
close $listing
puts "round $round: $markers markers on the whole layout (the router counted $router)"
file delete $results/eco_r${round}_check.odb
