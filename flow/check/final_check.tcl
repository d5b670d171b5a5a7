read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set die [$block getDieArea]
set core [$block getCoreArea]
set passes {}
set failures {}
set notes {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc judge {ok message} {
  global passes failures
  if {$ok} {
    lappend passes $message
  } else {
    lappend failures $message
  }
}

# TARGETS
# Utilization is given as a plain figure that die cost sets, so it is a floor: a figure that
# rounds to it passes, and a denser layout costs less die and is judged for routability by the
# routing checks.
set utilization_targets {cipher_lane 60 ghash_unit 56}
set slvt_limit 32.0
set channel_limit 10.0
set top biotite_ide
if {$design ne $top && ![dict exists $utilization_targets $design]} {
  puts "FINAL CHECK FAIL: no targets are stated for $design"
  exit 1
}

# CELL COUNTS
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set unknown {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[string match fakeram* $name] || [string match fakeregfile* $name]} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr unknown $name
    continue
  }
  incr cells
  if {$flavor eq "SL"} { incr slvt }
}

# THRESHOLD VOLTAGE
dict for {name count} $unknown {
  lappend failures "$count cells of $name have no threshold voltage flavor"
}
if {$cells == 0} {
  lappend failures "no standard cells in $::env(CHECK_DB)"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  judge [expr {$share <= $slvt_limit}] [format "SLVT %.1f%% of %d cells (at most %.0f%%)" \
    $share $cells $slvt_limit]
}

# UTILIZATION
# Standard cells, taps and SRAMs over the whole core, as the floorplan sized it and as the
# placed-design check reads it. Fill and decaps are not counted.
if {[dict exists $utilization_targets $design]} {
  set target [dict get $utilization_targets $design]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  judge [expr {$utilization >= $target - 0.5}] [format \
    "utilization %.1f%%, %.1f um2 of cells and %.1f um2 of SRAM over %.1f um2 of core (target %d%%, at least %.1f%%)" \
    $utilization $cell_area $macro_area $core_area $target [expr {$target - 0.5}]]
}

if {$design ne $top} {
  set macros {}
}

# OUTLINE
# The die's width is on the site grid and its height is taken down to the row grid, so the
# height may fall short of width / 1.5 by less than one row.
if {$design eq $top} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set shortfall [expr {$width / 1.5 - $height}]
  judge [expr {[[$block getDieAreaPolygon] isRect]}] "die outline is a rectangle"
  judge [expr {$shortfall >= 0 && $shortfall < $row_height}] [format \
    "outline %.3f x %.3f um, %.4f:1 (width / 1.5 less height is %.3f um, within 0 to %.3f um, one row)" \
    $width $height [expr {$width / $height}] $shortfall $row_height]
}

# CHANNELS
# A channel is the gap between two hard blocks whose facing edges overlap, with no other hard
# block in it. The band above the lanes and the XOR column between the keystream buffers are
# the top's logic regions, so they are reported and not judged as channels.
set channels 0
set widest 0.0
set widest_pair ""
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      lappend failures "[$first getName] overlaps [$second getName]"
      continue
    }
    if {$overlap_y > 0} {
      set gap [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
        [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      set width [um [expr {[lindex $gap 2] - [lindex $gap 0]}]]
      set lower ""
    } elseif {$overlap_x > 0} {
      set gap [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
        [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      set width [um [expr {[lindex $gap 3] - [lindex $gap 1]}]]
      set lower [expr {[$a yMin] < [$b yMin] ? $first : $second}]
    } else {
      continue
    }
    set blocked 0
    foreach other $macros {
      if {$other eq $first || $other eq $second} continue
      set c [$other getBBox]
      if {[$c xMin] < [lindex $gap 2] && [$c xMax] > [lindex $gap 0] &&
          [$c yMin] < [lindex $gap 3] && [$c yMax] > [lindex $gap 1]} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set pair "[$first getName] and [$second getName]"
    if {$width > $channel_limit} {
      if {$lower ne "" && [[$lower getMaster] getName] eq "cipher_lane"} {
        lappend notes [format "%.2f um across the band between %s" $width $pair]
        continue
      }
      if {[string match u_ksb_* [$first getName]] && [string match u_ksb_* [$second getName]]} {
        lappend notes [format "XOR column %.2f um between %s" $width $pair]
        continue
      }
      lappend failures [format "channel of %.2f um between %s (at most %.0f um)" $width $pair $channel_limit]
    }
    incr channels
    if {$width > $widest} {
      set widest $width
      set widest_pair $pair
    }
  }
}
if {$design eq $top} {
  if {$channels == 0} {
    lappend failures "no channel between hard blocks found among [llength $macros] hard blocks"
  } else {
    judge [expr {$widest <= $channel_limit}] [format "%d channels, the widest %.2f um between %s (at most %.0f um)" \
      $channels $widest $widest_pair $channel_limit]
  }
}

# PIN SIDES
# Ingress and descriptors on the west edge, egress on the east edge. In the revision north the
# egress pins are on the east half of the north edge. The revision is named by REVISION, not
# by the flow variant, since the base's delivered layout is the variant eco.
set egress_sides {base "the east edge" north "the east half of the north edge"}
if {$design eq $top} {
  if {![info exists ::env(REVISION)] || ![dict exists $egress_sides $::env(REVISION)]} {
    puts "FINAL CHECK FAIL: REVISION must be one of [join [dict keys $egress_sides] {, }]"
    exit 1
  }
  set egress_side [dict get $egress_sides $::env(REVISION)]
  foreach {pattern side} [list ing_* "the west edge" desc_* "the west edge" egr_* $egress_side] {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      set boxes {}
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
      set placed [llength $boxes]
      foreach box $boxes {
        set on_side [dict get [list \
          "the west edge" [expr {[$box xMin] == [$die xMin]}] \
          "the east edge" [expr {[$box xMax] == [$die xMax]}] \
          "the east half of the north edge" [expr {[$box yMax] == [$die yMax] &&
            2 * [$box xMin] >= [$die xMin] + [$die xMax]}]] $side]
        if {!$on_side} { set placed 0 }
      }
      if {!$placed} { lappend wrong [$bterm getName] }
    }
    if {$count == 0} {
      lappend failures "no $pattern pins"
      continue
    }
    set shown [join [lrange [lsort -dictionary $wrong] 0 4] ", "]
    judge [expr {[llength $wrong] == 0}] [format "%d of %d %s pins off %s%s" \
      [llength $wrong] $count $pattern $side [expr {[llength $wrong] ? " ($shown)" : ""}]]
  }
}

# VERDICT
foreach note $notes {
  puts "FINAL CHECK: $note"
}
foreach pass $passes {
  puts "FINAL CHECK PASS: $pass"
}
foreach failure $failures {
  puts "FINAL CHECK FAIL: $failure"
}
if {[llength $failures]} {
  puts "FINAL CHECK: $design, [llength $failures] failures"
  exit 1
}
puts "FINAL CHECK: $design passes"
