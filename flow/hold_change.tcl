# ------------------------------------------------------------------------------
# hold_change.tcl
# Hold margin of release 1.3 on the routed release 1.2 database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $::env(FLOW_TIMING_HOOK)
source [file join [file dirname [info script]] endpoint_class.tcl]
source [file join [file dirname [info script]] misses.tcl]
source [file join [file dirname [info script]] pin_strips.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set rules  $platform/rcx_patterns.rules
set prefix $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_OUT)]]

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# Hold margin at FF and SS on extracted wires, in ps, as the specification
# derives it from flat timing at the trial top. The stage repairs to the
# margin plus a guard, because sign-off's extraction reads the ends near
# the margin up to 2.5 ps worse than the stage's own (3.7 ps at macro
# pins, whose gates are strengthened first).
set change_hold_margin 5.0
set change_hold_guard  3.0
set change_hold_target [expr {$change_hold_margin + $change_hold_guard}]
set change_rounds      3

# ------------------------------------------------------------------------------
# Release cells
# ------------------------------------------------------------------------------

remove_fillers

source [file join [file dirname [info script]] release_cells.tcl]
record_release
puts "release cells without fill: [dict size $release]"

# ------------------------------------------------------------------------------
# Hold ends under a limit
# ------------------------------------------------------------------------------

# Every hold end under the limit at either corner, with its worst slack,
# corner and class. The scan enable is left free, so that the scan
# inputs' paths of the shift mode are timed with the functional ones.
proc hold_ends {limit} {
  global corners
  unset_case_analysis [get_ports scan_en]
  set found [dict create]
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $limit \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin   [$end pin]
      set name  [get_full_name $pin]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
        dict set found $name [list $slack $corner [endpoint_class $pin]]
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $found
}

# Ends under the margin and under the target, by corner and class
proc report_ends {title} {
  global change_hold_margin change_hold_target prefix
  set ends   [hold_ends $change_hold_target]
  set report [open $prefix.hold_ends.txt a]
  puts $report "$title"
  puts $report [format "%-10s %-6s %8s %8s %8s %8s %8s" limit corner scan macro data other all]
  foreach limit [list $change_hold_margin $change_hold_target] {
    foreach corner {slow fast} {
      set counts [dict create scan 0 macro 0 data 0 other 0]
      dict for {name entry} $ends {
        lassign $entry slack at class
        if {$at eq $corner && $slack < $limit} {
          dict incr counts $class
        }
      }
      puts $report [format "%-10s %-6s %8d %8d %8d %8d %8d" "< $limit ps" $corner {*}[dict values $counts] \
        [tcl::mathop::+ {*}[dict values $counts]]]
    }
  }
  close $report
  puts "$title: [dict size $ends] hold ends under $change_hold_target ps"
  return $ends
}

file delete $prefix.hold_ends.txt
extract_parasitics -ext_model_file $rules -for_timing
set ends [report_ends "Release 1.2"]

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------

# A macro whose inputs miss is clocked late by its own gate. A stronger
# gate in the same place brings its edge forward for every pin at once,
# where buffers would pad each pin. It is kept only where the free sites
# beside the gate take the wider cell, the macro's worst hold rises, its
# setup stays within the margin and the registers' clock spread does not
# grow: the wider gate loads the branch that also clocks the lane's
# registers.
set gate_masters {ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set macros [dict create]
dict for {name entry} $ends {
  if {[lindex $entry 2] eq "macro"} {
    dict set macros [file dirname $name] 1
  }
}

# Whether a box is free of every other cell
proc box_free {left bottom right top owner} {
  global block
  foreach inst [$block getInsts] {
    if {$inst eq $owner} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      return 0
    }
  }
  return 1
}

proc register_spread {} {
  set low  1e9
  set high -1e9
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {$high - $low}]
}

proc macro_slack {macro delay} {
  set paths [find_timing_paths -path_delay $delay -to [get_pins -of_objects [get_cells $macro] -filter "direction == input"]]
  sta::time_sta_ui [[lindex $paths 0] slack]
}

set resized {}
puts "macros with hold ends under $change_hold_target ps: [join [dict keys $macros] {, }]"
foreach macro [dict keys $macros] {
  foreach clock_pin [get_pins -of_objects [get_cells $macro] -filter "is_clock"] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    set gate   [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set index  [lsearch $gate_masters [[$gate getMaster] getName]]
    if {$index < 0 || $index == [llength $gate_masters] - 1} {
      continue
    }
    set stronger [odb::dbDatabase_findMaster [ord::get_db] [lindex $gate_masters [expr {$index + 1}]]]
    set box      [$gate getBBox]
    set wider    [expr {[$box xMin] + [$stronger getWidth]}]
    if {![box_free [$box xMax] [$box yMin] $wider [$box yMax] $gate]} {
      puts "no room to strengthen [$gate getName] before $macro"
      continue
    }
    set hold_before   [macro_slack $macro min]
    set setup_before  [macro_slack $macro max]
    set spread_before [register_spread]
    set weaker [$gate getMaster]
    $gate swapMaster $stronger
    set hold_after   [macro_slack $macro min]
    set setup_after  [macro_slack $macro max]
    set spread_after [register_spread]
    set figures [format "hold %.1f to %.1f ps, setup %.1f to %.1f ps, register clock spread %.1f to %.1f ps" \
      $hold_before $hold_after $setup_before $setup_after $spread_before $spread_after]
    if {$hold_after > $hold_before && $setup_after >= $routed_setup_margin && $spread_after <= $spread_before} {
      lappend resized [$gate getName]
      puts "[$gate getName] to [$stronger getName]: $figures"
    } else {
      $gate swapMaster $weaker
      puts "[$gate getName] left as it was: $figures"
    }
  }
}
puts "macro clock gates strengthened: [llength $resized]"

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Changed cells and the nets on their pins, which are routed again
proc changed_nets {} {
  global block release
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name] && [lindex [dict get $release $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Each round buffers the ends under the target, places the buffers in free
# sites near their ends and routes the changed nets. Extraction drops the
# router's patches, so every round is saved as routed.
for {set round 1} {$round <= $change_rounds && [dict size $ends]} {incr round} {
  global_route -start_incremental
  hold_release 1
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $change_hold_target -hold_missed_only -skip_cell_moves
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports scan_en]
  hold_release 0

  lock_release 1
  detailed_placement
  lock_release 0
  check_placement

  set nets [changed_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_with_pin_strips $prefix.drc.rpt
  router_clean $prefix.drc.rpt
  global_connect
  write_db $::env(FLOW_OUT)
  write_def     [file rootname $::env(FLOW_OUT)].def
  write_verilog [file rootname $::env(FLOW_OUT)].v

  extract_parasitics -ext_model_file $rules -for_timing
  set ends [report_ends "After round $round, [llength $nets] nets routed again"]
}

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

set counts [change_counts]
set report [open $prefix.change.txt w]
puts $report [format "%-26s %6d" "cells added" [dict get $counts added]]
puts $report [format "%-26s %6d" "  of them hold buffers" [dict get $counts hold_buffers]]
puts $report [format "%-26s %6d" "cells resized" [dict get $counts resized]]
puts $report [format "%-26s %6d" "cells moved" [dict get $counts moved]]
puts $report [format "%-26s %6d" "cells removed" [dict get $counts removed]]
puts $report [format "%-26s %6d" "nets routed again" [llength [changed_nets]]]
close $report
puts [read [open $prefix.change.txt]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_reports.tcl]
set found [misses $change_hold_target $routed_setup_margin]
if {[dict get $counts moved] || [dict get $counts removed]} {
  error "the change moved or removed release cells"
}
if {[llength $found]} {
  error "the change still misses: [join $found {, }]"
}
