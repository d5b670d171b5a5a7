# PARTITION CAPTURES
# The clock pins of the top's registers and memories that capture data from a partition's
# outputs. The search follows each output net of a partition (cipher_lane, ghash_unit) through
# combinational cells and stops at a cell with a clock pin (CLK, or clk on a memory); clock nets
# are not followed. A path into another partition is left out: both ends are clocked by a
# partition feed, so an error in the feeds' estimate cancels on it. The result is a list of pin
# names; sta_pins turns it into pins one name at a time, since get_pins with the whole list
# found 8 of the top's 1,549 names.
proc partition_capture_clock_pins {{skip {}}} {
  set block [ord::get_db_block]
  set front {}
  set seen_nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {cipher_lane ghash_unit}} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        if {![dict exists $seen_nets [$net getName]]} {
          dict set seen_nets [$net getName] 1
          lappend front $net
        }
      }
    }
  }
  set captures [dict create]
  for {set index 0} {$index < [llength $front]} {incr index} {
    set net [lindex $front $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set clock_pin ""
      foreach name {CLK clk} {
        if {[$master findMTerm $name] ne "NULL"} {
          set clock_pin $name
          break
        }
      }
      if {$clock_pin ne ""} {
        if {[$inst getName] ni $skip && [[$inst getMaster] getName] ni {cipher_lane ghash_unit}} {
          dict set captures "[$inst getName]/$clock_pin" 1
        }
        continue
      }
      if {[$master isBlock]} continue
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && [$next getSigType] ne "CLOCK"
            && ![dict exists $seen_nets [$next getName]]} {
          dict set seen_nets [$next getName] 1
          lappend front $next
        }
      }
    }
  }
  return [dict keys $captures]
}

proc sta_pins {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no pin $name"
    }
    lappend pins {*}$pin
  }
  return $pins
}
