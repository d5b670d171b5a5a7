# PARTITION CLOCK FEED
# clock.tcl takes the partitions' clock pins off the net before the tree, so the tree builder
# makes one tree for the top's registers and its clock gates. A partition clocks its registers
# by the latency in its Liberty view (the clock tree path arcs: about 225 ps for a lane and 240
# ps for GHASH at SS, midway between their early and late values), so its pin must be clocked
# that much ahead of the top's registers. Each pin is fed here from the clock port over buffers
# of its own: a trunk from the port to the middle of the pins, a branch for each pair of lanes,
# and a BUFx12 beside each pin. Then delay buffers line the partitions up with each other, and the
# top's tree gets a delay at its root until its registers' mean arrival equals the latest
# partition's (feed plus view latency). Balanced at SS; the figures at FF are printed beside.
# Left on the net, the partitions went onto the tree builder's macro tree with the clock gates,
# and the register tree was delayed 250 ps past the gates (C2, 527 ps of skew).

source $::env(PROJECT_DIR)/flow/biotite_ide/clock_lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::repeater_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::spacing [expr {round(120.0 * $dbu)}]
set slow $::clock_corner
set fast [lindex $::env(CORNERS) end]

if {![info exists ::partition_clock_pins] || ![llength $::partition_clock_pins]} {
  error "partition_clock.tcl: clock.tcl took no partition clock pin off the net"
}

# Repeaters every 120 um along an L from one point to another, vertical leg first or
# horizontal first. Returns the net that reaches the far end.
proc clock_chain {name net from to first} {
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {int(ceil(double($length) / $::spacing)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * double($index) / ($count + 1)}]
    if {$first eq "vertical"} {
      if {$along <= $vertical} {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
      } else {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
        set y $y1
      }
    } else {
      set horizontal [expr {abs($x1 - $x0)}]
      if {$along <= $horizontal} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
      }
    }
    set net [clock_buffer $::repeater_master ${name}_$index $net $x $y]
  }
  return $net
}

# FEED
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_point [list [expr {[$port_box xMax] + 1 * $dbu}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set partitions {}
set sum_x 0
set sum_y 0
foreach {iterm net_name} $::partition_clock_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set gap [expr {round(0.5 * $dbu)}]
  set width [$::repeater_master getWidth]
  set height [$::repeater_master getHeight]
  set edges [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - $height}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
  set best inf
  foreach {distance point} $edges {
    if {$distance < $best} {
      set best $distance
      set local $point
    }
  }
  lappend partitions [list $iterm $local]
  incr sum_x [lindex $local 0]
  incr sum_y [lindex $local 1]
}
set middle [list [expr {$sum_x / [llength $partitions]}] [expr {$sum_y / [llength $partitions]}]]

set trunk_start [clock_buffer $::repeater_master clk_partition_feed $port_net {*}$port_point]
set trunk [clock_chain clk_partition_trunk $trunk_start $port_point $middle vertical]
set hub [clock_buffer $::repeater_master clk_partition_hub $trunk {*}$middle]

# Partitions of one master pair up in x order (the lanes 0 and 1, 2 and 3) behind a buffer
# midway between their pins, so that the lanes' spokes come out alike. One left over has a
# spoke of its own from the hub.
set groups {}
foreach partition [lsort -integer -index {1 0} $partitions] {
  set master [[[[lindex $partition 0] getInst] getMaster] getName]
  dict lappend groups $master $partition
}
set spokes {}
dict for {master members} $groups {
  while {[llength $members] >= 2} {
    set pair [lrange $members 0 1]
    set members [lrange $members 2 end]
    lassign [lindex $pair 0 1] x0 y0
    lassign [lindex $pair 1 1] x1 y1
    set branch [list [expr {($x0 + $x1) / 2}] [expr {max($y0, $y1) + round(4 * $dbu)}]]
    set name [string map {. _} [[[lindex $pair 0 0] getInst] getName]]_pair
    set net [clock_chain clk_${name}_spoke $hub $middle $branch horizontal]
    set net [clock_buffer $::repeater_master clk_${name}_branch $net {*}$branch]
    foreach member $pair {
      lappend spokes [list {*}$member $net $branch]
    }
  }
  foreach member $members {
    lappend spokes [list {*}$member $hub $middle]
  }
}

set feeds {}
foreach spoke $spokes {
  lassign $spoke iterm local source origin
  set inst [$iterm getInst]
  set name [string map {. _} [$inst getName]]
  set net [clock_chain clk_${name}_spoke $source $origin $local horizontal]
  set pin_net [clock_buffer $::repeater_master clk_${name}_local $net {*}$local]
  $iterm connect $pin_net
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set latency [view_latency [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
  set local_input [[$block findInst clk_${name}_local] findITerm A]
  lappend feeds [list $pin_name $latency $local_input]
  puts [format "Partition clock %s: view latency %.1f ps at SS" $pin_name $latency]
}

# TIMING OF THE FEED
set_propagated_clock [all_clocks]
clock_timing

# The top's registers: a delay at the root of their tree, between the port and the tree.
set tree_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_partition_feed"} {
    lappend tree_sinks $iterm
  }
}
set root_net [odb::dbNet_create $block clk_tree_root]
$root_net setSigType CLOCK
foreach iterm $tree_sinks {
  $iterm disconnect
  $iterm connect $root_net
}
set root_driver [odb::dbInst_create $block $::repeater_master clk_tree_root]
[$root_driver findITerm A] connect $port_net
[$root_driver findITerm Y] connect $root_net
$root_driver setLocation [lindex $port_point 0] [lindex $port_point 1]
$root_driver setPlacementStatus PLACED

lassign [line_up $feeds [$root_driver findITerm A] [[$block findInst clk_partition_feed] findITerm A] \
  $delay_master] added root_delays trunk_delays
puts "Partition clock feed: $added delay buffers on spokes, $root_delays at the root of the\
  register tree, $trunk_delays on the trunk"
report_feed $feeds
