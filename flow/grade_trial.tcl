# ------------------------------------------------------------------------------
# grade_trial.tcl
# Setup ends of a placed layout by unit and class
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] endpoint_class.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Placed wires and ideal clocks
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Ends below the limit
# ------------------------------------------------------------------------------

# The unit is the first two levels of the end's register name, so that the
# mask array and its arming, or the front end's stages, stay apart
set limit [expr {[info exists ::env(TRIAL_LIMIT)] ? $::env(TRIAL_LIMIT) : 0}]
set units [dict create]
set ends  0
foreach end [find_timing_paths -path_delay max -slack_max $limit \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin   [$end pin]
  set slack [sta::time_sta_ui [$end slack]]
  set name  [get_full_name [get_cells -of_objects $pin]]
  set parts [split $name .]
  set unit  [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .]
  set key [list $unit [endpoint_class $pin]]
  if {![dict exists $units $key]} {
    dict set units $key [list 1 $slack $pin]
  } else {
    lassign [dict get $units $key] count worst worst_pin
    if {$slack < $worst} {
      set worst     $slack
      set worst_pin $pin
    }
    dict set units $key [list [incr count] $worst $worst_pin]
  }
  incr ends
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(FLOW_OUT) w]
puts $report "Setup ends at or below $limit ps at the slow corner, [file tail $::env(FLOW_SDC)], [file tail $::env(FLOW_IN)]"
puts $report [format "%-34s %-6s %6s %9s" unit class ends worst]
foreach key [lsort [dict keys $units]] {
  lassign [dict get $units $key] count worst
  puts $report [format "%-34s %-6s %6d %9.1f" {*}$key $count $worst]
}
puts $report [format "%-34s %-6s %6d %9s" total "" $ends [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
close $report

# Worst path of each unit and class
set paths [file rootname $::env(FLOW_OUT)].paths.txt
close [open $paths w]
dict for {key found} $units {
  report_checks -path_delay max -through [lindex $found 2] -fields {slew capacitance fanout} -digits 1 >> $paths
}
