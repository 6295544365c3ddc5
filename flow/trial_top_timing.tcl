# ------------------------------------------------------------------------------
# trial_top_timing.tcl
# Boundary paths of the trial top at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(FLOW_CORNER)
set code   [dict get {slow SS fast FF} $corner]
set engine $::env(FLOW_ENGINE)
set output $::env(FLOW_OUT)
file delete $output/$corner.txt

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The engine is either its netlist with its parasitics or its timing view.
# The two parasitics join at the engine's ports, so the top netlist puts
# every port on a net.
set flat [expr {[file extension $engine] eq ".v"}]
if {$flat} {
  read_verilog $engine
} else {
  read_liberty $engine
}
read_verilog $::env(FLOW_NETLIST)
link_design trial_top

if {$flat} {
  read_spef -path u_engine $::env(FLOW_ENGINE_SPEF)
}
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Boundary paths
# ------------------------------------------------------------------------------

# The sample group passes the engine's sample pins, which end the paths in
# the view and lie inside them in the netlist. The trigger register takes
# trg_out alone.
set groups [dict create \
  samples [list -from [get_cells u_capture_*] -through [get_pins {u_engine/smp_data[*] u_engine/smp_valid}]] \
  trigger [list -to [get_cells u_trigger_capture]]]

set results [open $output/$corner.txt w]
set paths   $output/$corner.paths.txt
file delete $paths
dict for {group filter} $groups {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$filter -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set slack [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    } else {
      set slack none
    }
    puts $results [format "%-8s %-6s %8s %5d" $group $check $slack [llength $ends]]
    report_checks {*}$filter -path_delay $delay -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1 >> $paths
  }
}
close $results
