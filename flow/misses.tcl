# ------------------------------------------------------------------------------
# misses.tcl
# Setup, hold and electrical misses of the design
# ------------------------------------------------------------------------------

proc misses {} {
  with_output_to_variable setup { report_worst_slack -max -digits 3 }
  with_output_to_variable hold  { report_worst_slack -min -digits 3 }
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set found {}
  if {[lindex $setup end] < 0} {
    lappend found "setup [lindex $setup end]"
  }
  if {[lindex $hold end] < 0} {
    lappend found "hold [lindex $hold end]"
  }
  if {[regexp {VIOLATED} $limits]} {
    lappend found "slew, capacitance or fanout"
  }
  return $found
}
