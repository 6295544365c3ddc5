# ------------------------------------------------------------------------------
# misses.tcl
# Setup, hold and electrical misses of the design
# ------------------------------------------------------------------------------

# Setup and hold count as missed below the margins that the stage keeps
proc misses {{hold_margin 0} {setup_margin 0}} {
  with_output_to_variable setup { report_worst_slack -max -digits 3 }
  with_output_to_variable hold  { report_worst_slack -min -digits 3 }
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set found {}
  if {[lindex $setup end] < $setup_margin} {
    lappend found "setup [lindex $setup end]"
  }
  if {[lindex $hold end] < $hold_margin} {
    lappend found "hold [lindex $hold end]"
  }
  if {[regexp {VIOLATED} $limits]} {
    lappend found "slew, capacitance or fanout"
  }
  return $found
}
