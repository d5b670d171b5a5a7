# PIN BANDS
# A band in front of each hard block's pins, ECO_PIN_KEEPOUT um deep from the block's edge (its
# halo included) and as long as the pins on that side, is kept free of an ECO's new, resized and
# moved cells. In E10, 27 of the 373 changed cells stood within 22 um of u_ksb_b's west pins,
# and 127 of the first route round's 165 markers lay in a 10 by 20 um box there, where the
# SRAM's pin escapes take every track. A changed cell in a band is moved out of it on the side
# away from the block, and the bands are placement blockages while the legalizer runs. The
# callers define cell_state.

proc pin_bands {block depth} {
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set spans [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set side [lindex [lsort -integer -index 1 [list [list W [expr {$cx - $x0}]] \
        [list E [expr {$x1 - $cx}]] [list S [expr {$cy - $y0}]] [list N [expr {$y1 - $cy}]]]] 0 0]
      set along [expr {$side in {W E} ? $cy : $cx}]
      if {[dict exists $spans $side]} {
        lassign [dict get $spans $side] low high
        dict set spans $side [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
      } else {
        dict set spans $side [list $along $along]
      }
    }
    dict for {side span} $spans {
      set low [expr {[lindex $span 0] - 1000}]
      set high [expr {[lindex $span 1] + 1000}]
      switch $side {
        W { set band [list [expr {$x0 - $depth}] $low $x0 $high] }
        E { set band [list $x1 $low [expr {$x1 + $depth}] $high] }
        S { set band [list $low [expr {$y0 - $depth}] $high $y0] }
        N { set band [list $low $y1 $high [expr {$y1 + $depth}]] }
      }
      lappend bands [list [$inst getName] $side {*}$band]
    }
  }
  return $bands
}

proc in_band {inst band} {
  lassign $band name side bx0 by0 bx1 by1
  set box [$inst getBBox]
  expr {[$box xMax] > $bx0 && [$box xMin] < $bx1 && [$box yMax] > $by0 && [$box yMin] < $by1}
}

proc changed_cells {block cells_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalizes the changed cells with every other cell locked, outside the bands. It fails if a
# changed cell is left in a band.
proc legalize_outside_bands {block cells_before report} {
  set bands [pin_bands $block [expr {round($::env(ECO_PIN_KEEPOUT) * 1000)}]]
  set moved 0
  foreach inst [changed_cells $block $cells_before] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach band $bands {
      if {![in_band $inst $band]} continue
      lassign $band block_name side bx0 by0 bx1 by1
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      switch $side {
        W { set x [expr {$bx0 - [$box getDX]}] }
        E { set x $bx1 }
        S { set y [expr {$by0 - [$box getDY]}] }
        N { set y $by1 }
      }
      $inst setLocation $x $y
      incr moved
      puts $report "moved_out_of_band [$inst getName] $block_name $side"
    }
  }
  set blockages {}
  foreach band $bands {
    lassign $band name side bx0 by0 bx1 by1
    puts $report [format "pin_band %s %s %.2f %.2f %.2f %.2f" $name $side \
      [expr {$bx0 / 1000.0}] [expr {$by0 / 1000.0}] [expr {$bx1 / 1000.0}] [expr {$by1 / 1000.0}]]
    lappend blockages [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
  }
  puts $report "moved_out_of_bands $moved"

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement

  set inside 0
  foreach inst [changed_cells $block $cells_before] {
    foreach band $bands {
      if {[in_band $inst $band]} {
        puts $report "changed_cell_in_band [$inst getName] [lindex $band 0] [lindex $band 1]"
        incr inside
      }
    }
  }
  puts $report "changed_cells_in_bands $inside"
  flush $report
  if {$inside > 0} {
    error "$inside changed cells stand in a pin band after legalization"
  }
}
