# INPUT SLEW LIMIT OF A TIMING VIEW
# write_timing_model writes each input's setup and hold as one number, taken at the ideal input
# slew of the view's SDC, which has no driving cell. A pin that the top drives with a slow edge
# then takes longer inside the block than the view says: on E16 the reset synchronizer reached
# u_lane0/rst_n with a slew of about 260 ps (T23's placement reads 261 ps), and flat timing read
# setup 48.1 ps worse than sign-off did through the view. Each input pin of the view but the
# clock therefore gets a max_transition of VIEW_INPUT_SLEW_PS, which the top's repair meets and
# sign-off's electrical check holds it to, so the view's number stays close to the real path.
proc limit_input_slew {file limit} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin ""
  set limited 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
      if {$pin ne "" && $pin ni {clk VDD VSS}} {
        lappend out "${indent}max_transition : $limit;"
        incr limited
      }
      set pin ""
    }
  }
  if {$limited == 0} {
    error "limit_input_slew: no input pin found in $file"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "Input slew limit of $limit ps on $limited pins of $file"
}
