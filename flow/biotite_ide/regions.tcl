source [file join [file dirname [info script]] outline.tcl]

# PLACEMENT REGIONS
# The top's own cells go to three regions that touch: the front end west of the key store, the
# band from edge to edge, and the back end, which is the XOR column between the keystream
# buffers. The segment queue sits with its reader in the back end, since the scheduler writes
# it from a register. Global placement spreads a region over its bounding box and
# lets cells overflow onto any macro inside it, so no region holds a macro. The placer keeps
# other cells out of the regions, so strips along the pin edges stay free for the port buffers.
# This runs after the scan swap, which recreates the flops.
#
# The band stops 12 um short of the hard blocks above it. Repair buffers the nets that cross
# u_ghash into the back end along their Steiner trees, on top of the partition, and
# legalization moves those buffers (2,800 in T13) into the nearest rows, under u_ghash's pin
# edge. With the band's own flit FIFO packed against that edge as well, the rows there were full
# after the tree, and C8's detailed route stalled on thousands of markers in them. The strip
# left free takes the moved buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [expr {$core_left + 4.0}]
set east [expr {$core_right - 4.0}]
set band_keep_out 12.0
set regions [dict create \
  front_end [list $west $band_top [expr {$key_store_x - 2.0}] $core_top] \
  band [list $west $lane_top $east [expr {$band_top - $band_keep_out}]] \
  back_end [list [expr {$ksb_a_x + $sram_width + 2.0}] $band_top [expr {$ksb_b_x - 2.0}] $core_top]]

set units [dict create \
  front_end {u_front_reset u_descriptor_queue u_context_flags u_config_unit u_scheduler \
    u_quiet_timer} \
  band {u_reset_sync u_band_reset u_ingress_fifo u_job_generator u_band_broadcast \
    u_keystream_return} \
  back_end {u_back_reset u_segment_queue u_mac_queue u_egress_control u_egress_datapath}]

# Flops and clock gates keep their unit's name. Synthesis names the logic between them anew, so
# each such cell first joins the region of a flop that it feeds, walking back from the flops'
# inputs: logic that a unit reads from another unit's flops sits with the reader, and a path
# crosses the die at most once. Logic that feeds only a memory's pins joins the region in front
# of those pins in the same way. What is left (logic into ports) joins the region of the
# nearest named cell over its nets. The clock, reset, scan enable and other nets of high fanout
# are skipped.
proc spread_homes {home queue backward} {
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set name [dict get $home $inst]
      foreach iterm [$inst getITerms] {
        if {$backward && ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
        foreach other [$net getITerms] {
          if {$backward && ![$other isOutputSignal]} continue
          set neighbour [$other getInst]
          if {[dict exists $home $neighbour] || [[$neighbour getMaster] isBlock] || [$neighbour isFixed]} continue
          dict set home $neighbour $name
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
  return $home
}

set home [dict create]
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set unit [lindex [split [$inst getName] ./] 0]
  dict for {name members} $units {
    if {$unit in $members} {
      dict set home $inst $name
      lappend named $inst
    }
  }
}
set home [spread_homes $home $named 1]

set memory_regions [dict create u_key_store front_end u_counters front_end u_ksb_a back_end \
  u_ksb_b back_end]
set memory_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set unit [lindex [split [$inst getName] ./] 0]
  if {![dict exists $memory_regions $unit]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {[dict exists $home $driver] || [[$driver getMaster] isBlock] || [$driver isFixed]} continue
      dict set home $driver [dict get $memory_regions $unit]
      lappend memory_drivers $driver
    }
  }
}
puts "Region seeds at memory pins: [llength $memory_drivers] cells"
set home [spread_homes $home $memory_drivers 1]
set home [spread_homes $home [dict keys $home] 0]

# SHARED GATES
# The walk gives a gate the region of the first flop that it is found to feed. A path from a
# flop of another region through that gate back to a load in the flop's own region then crosses
# the die twice: in C10 u_egress_control.head_done ran west to a NAND2 of the band region,
# which also feeds the ingress FIFO, and back east to the egress clock gate's enable, about
# 255 ps of buffers and wire. A gate's sources are the regions of the flops and memories in its
# fan-in, found forward from them through the logic. Where a gate has loads in a region other
# than its own that is also among its sources, it gets a copy for that region; a copy reads the
# same nets and drives that region's loads on a net of its own. The gates that feed a copied
# gate are looked at again, since their nets now reach that region too. A memory pin counts in
# the region in front of it, a partition's pin and a port in none. Nets of high fanout are
# skipped as above, and so are cells with more than one output.
proc load_region {iterm home memory_regions} {
  set inst [$iterm getInst]
  if {[dict exists $home $inst]} { return [dict get $home $inst] }
  if {[[$inst getMaster] isBlock]} {
    set unit [lindex [split [$inst getName] ./] 0]
    if {[dict exists $memory_regions $unit]} { return [dict get $memory_regions $unit] }
  }
  return ""
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
  }
  return $outputs
}

set is_named [dict create]
foreach inst $named { dict set is_named $inst 1 }
set is_logic [dict create]
dict for {inst name} $home {
  if {![dict exists $is_named $inst] && ![[$inst getMaster] isSequential]} {
    dict set is_logic $inst 1
  }
}
# Sources, forward from the flops, the clock gates and the memories' outputs.
set sources [dict create]
set queue {}
foreach inst [$block getInsts] {
  set region ""
  if {[dict exists $home $inst] && ![dict exists $is_logic $inst]} {
    set region [dict get $home $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    set unit [lindex [split [$inst getName] ./] 0]
    if {[dict exists $memory_regions $unit]} { set region [dict get $memory_regions $unit] }
  }
  if {$region eq ""} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set load [$other getInst]
      if {![dict exists $is_logic $load]} continue
      if {[dict exists $sources $load] && $region in [dict get $sources $load]} continue
      dict lappend sources $load $region
      lappend queue $load
    }
  }
}
while {[llength $queue]} {
  set next [dict create]
  foreach inst $queue {
    set regions_in [dict get $sources $inst]
    foreach iterm [single_output $inst] {
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set load [$other getInst]
        if {![dict exists $is_logic $load]} continue
        foreach region $regions_in {
          if {[dict exists $sources $load] && $region in [dict get $sources $load]} continue
          dict lappend sources $load $region
          dict set next $load 1
        }
      }
    }
  }
  set queue [dict keys $next]
}

set queue [dict keys $is_logic]
set copies 0
set copied [dict create]
set multi_output 0
while {[llength $queue]} {
  set next [dict create]
  foreach inst $queue {
    if {![dict exists $sources $inst]} continue
    set outputs [single_output $inst]
    if {[llength $outputs] != 1} {
      if {[llength $outputs] > 1} { incr multi_output }
      continue
    }
    set net [[lindex $outputs 0] getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
    set own [dict get $home $inst]
    set by_region [dict create]
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set region [load_region $other $home $memory_regions]
      if {$region ne "" && $region ne $own && $region in [dict get $sources $inst]} {
        dict lappend by_region $region $other
      }
    }
    if {[dict size $by_region] == 0} continue
    set master [$inst getMaster]
    set output_name [[[lindex $outputs 0] getMTerm] getName]
    dict for {region loads} $by_region {
      set copy [odb::dbInst_create $block $master "[$inst getName]_${region}_$copies"]
      set copy_net [odb::dbNet_create $block "[$net getName]_${region}_$copies"]
      if {$copy eq "NULL" || $copy_net eq "NULL"} {
        error "regions.tcl: copy $copies of [$inst getName] could not be made"
      }
      foreach iterm [$inst getITerms] {
        set mterm_name [[$iterm getMTerm] getName]
        if {$mterm_name eq $output_name} {
          [$copy findITerm $mterm_name] connect $copy_net
        } elseif {[$iterm getNet] ne "NULL"} {
          [$copy findITerm $mterm_name] connect [$iterm getNet]
        }
      }
      foreach load $loads {
        $load disconnect
        $load connect $copy_net
      }
      dict set home $copy $region
      dict set sources $copy [dict get $sources $inst]
      dict set is_logic $copy 1
      dict incr copied "$own>$region"
      incr copies
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [dict exists $is_logic [$other getInst]]} {
          dict set next [$other getInst] 1
        }
      }
    }
  }
  set queue [dict keys $next]
}
puts "Gates copied for a region that both feeds and reads them: $copies ($copied);\
  cells with two outputs not looked at: $multi_output"

dict for {name box} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  odb::dbGroup_create $region $name
}

set counts [dict create front_end 0 band 0 back_end 0]
dict for {inst name} $home {
  [$block findGroup $name] addInst $inst
  dict incr counts $name
}
dict for {name count} $counts {
  puts "Region $name: $count cells"
}
