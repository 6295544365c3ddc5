# ------------------------------------------------------------------------------
# eco.tcl
# Incremental repair of the routed design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Misses on extracted wires
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] misses.tcl]

# Extraction drops the router's patches, so the routed design is saved as
# it stands first, and again only after a repair round has routed it anew.
write_db $::env(FLOW_OUT)
write_def     [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v

extract_parasitics -ext_model_file $rules -for_timing
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]

set found [misses $routed_hold_margin $routed_setup_margin]
puts "misses on the routed design: [expr {[llength $found] ? [join $found {, }] : {none}}]"

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# Only new and resized cells move, and only the nets on their pins are
# routed again.
if {[llength $found] || [llength $trimmed]} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $routed_setup_margin
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports scan_en]

  # Legal places for the changed cells alone
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # Wires of the nets on changed cells
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "cells changed: [llength $changed], nets routed again: [dict size $nets]"

  global_route -end_incremental
  source [file join [file dirname [info script]] pin_strips.tcl]
  route_with_pin_strips $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_OUT)]].drc.rpt
  global_connect

  write_db $::env(FLOW_OUT)
  write_def     [file rootname $::env(FLOW_OUT)].def
  write_verilog [file rootname $::env(FLOW_OUT)].v
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing
source [file join [file dirname [info script]] stage_reports.tcl]
set found [misses $routed_hold_margin $routed_setup_margin]
puts "misses after the stage: [expr {[llength $found] ? [join $found {, }] : {none}}]"
