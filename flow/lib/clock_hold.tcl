# The setup repair ends by swapping the cells in the fanin of its worst endpoints to SLVT without
# timing the result. It walks into the tree through the clock pins of the SRAMs and partitions,
# whose Liberty views have no flip-flop group. In the grid trial I1 it swapped seven cells of the
# branch that clocks the register file and the ingress head gate, which moved both, and with them
# the port budgets' reference register, 42 to 47 ps early: setup fell from +5.4 to -31.0 ps.
# Every cell that drives a clock net is therefore dont_touch while repair runs, except the clock
# gates. A dont_touch cell also bars buffering in front of its inputs, and the scan_en net, which
# reaches the test enable of every top clock gate, then stopped the global route's repair_design
# (RSZ-3006: no buffer before the loads of the net into u_band_broadcast's gate). The clock gates
# are dont_use (ICG* in DONT_USE_CELLS), so repair can neither size nor swap them; their masters
# are recorded when the hold starts and compared when it ends, and a changed one stops the run.
proc hold_clock_cells {hold} {
  if {$hold} {
    set ::held_clock_cells {}
    set ::clock_gate_masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend ::clock_gate_masters [list $inst [[$inst getMaster] getName]]
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          $inst setDoNotTouch 1
          lappend ::held_clock_cells $inst
          break
        }
      }
    }
    puts "Clock cells held during repair: [llength $::held_clock_cells];\
      clock gates watched: [llength $::clock_gate_masters]"
  } else {
    foreach inst $::held_clock_cells {
      $inst setDoNotTouch 0
    }
    foreach entry $::clock_gate_masters {
      lassign $entry inst master
      if {[[$inst getMaster] getName] ne $master} {
        error "clock gate [$inst getName] changed from $master to [[$inst getMaster] getName] in repair"
      }
    }
  }
}
