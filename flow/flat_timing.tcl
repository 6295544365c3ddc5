# ------------------------------------------------------------------------------
# flat_timing.tcl
# Every engine endpoint at one corner and mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(FLOW_CORNER)
set code   [dict get {slow SS fast FF} $corner]
set mode   $::env(FLOW_MODE)
set view   $::env(FLOW_VIEW)
set output $::env(FLOW_OUT)/${mode}_$corner.txt
file delete $output

source [file join [file dirname [info script]] corner_libraries.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Flat: the engine's netlist and parasitics inside the routed trial top,
# clocked from the top's own ports. Alone: the same netlist and parasitics
# under the engine's constraints, as the block is signed off.
read_verilog $::env(FLOW_ENGINE)
if {$view eq "flat"} {
  read_verilog $::env(FLOW_NETLIST)
  link_design trial_top
  read_spef -path u_engine $::env(FLOW_ENGINE_SPEF)
  read_spef $::env(FLOW_SPEF)
  set prefix u_engine/
} else {
  link_design $design
  read_spef $::env(FLOW_ENGINE_SPEF)
  set prefix {}
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The timer's own settings, so that it reads as sign-off does
source $::env(FLOW_TIMING_HOOK)

# Only the trial top's sample registers drive engine ports, so the block
# alone is timed without its port budgets as well. Both views then judge
# the paths that start and end on the engine's own registers and macros,
# and the sample paths, which the block alone leaves unconstrained.
if {$view ne "flat"} {
  foreach clock [all_clocks] {
    unset_input_delay  -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] endpoint_class.tcl]

set checks [dict get {slow {setup max hold min} fast {hold min}} $corner]
set result [open $output w]

# Slew of the clock where it enters the engine, at its first buffer
set clock_net [get_nets ${prefix}clk]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  puts $result [format "# clock_slew %s %.2f" [string range [get_full_name $pin] [string length $prefix] end] \
    [get_property $pin slew_max_rise]]
}

# Arrival of the launching clock at the register or macro that starts a
# path, zero for a port. Of a macro's clock pins, the read clock launches.
proc launch_arrival {end delay} {
  set start [[[$end path] start_path] pin]
  if {[get_property $start is_port]} {
    return 0
  }
  set clocks [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
  if {![llength $clocks]} {
    return 0
  }
  set pin [lindex $clocks 0]
  foreach clock $clocks {
    if {[string match r* [get_property $clock lib_pin_name]]} {
      set pin $clock
    }
  }
  return [get_property $pin arrival_${delay}_rise]
}

# One line per endpoint: its class, the start of its worst path, the
# slack, data arrival, required time, launch and capture clock arrivals
# and the library check time, in ps. A start outside the engine keeps the
# top's full name.
foreach {check delay} $checks {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  set count 0
  foreach end $ends {
    set pin  [$end pin]
    set name [get_full_name $pin]
    if {$prefix ne {} && [string first $prefix $name] != 0} {
      continue
    }
    set values [lmap value [list [$end slack] [$end data_arrival_time] [$end data_required_time]] {
      sta::time_sta_ui $value
    }]
    lappend values [launch_arrival $end $delay] [sta::time_sta_ui [$end target_clk_delay]] \
      [sta::time_sta_ui [$end margin]]
    set start [get_full_name [[[$end path] start_path] pin]]
    puts $result [join [list $check [endpoint_class $pin] [string range $name [string length $prefix] end] \
      [string range $start [string length $prefix] end] {*}[lmap value $values { format %.3f $value }]] "\t"]
    incr count
  }
  puts "$view $mode $corner $check: $count endpoints"
}
close $result
