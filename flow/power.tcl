# ------------------------------------------------------------------------------
# power.tcl
# Power of one load at the typical corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# The macros have one view, which serves as typical
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]

# Clock slews from the tree once it is built. Before, a gate drives its flops
# without buffers, and propagated slews would be far too slow, so the clocks
# stay ideal.
set clocks "propagated through the tree"
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set clocks "ideal, before the tree"
  }
}
if {[string match propagated* $clocks]} {
  set_propagated_clock [all_clocks]
}

# Extracted wires once routed, else estimates from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set wires "extracted from the routing"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

if {![file readable $::env(POWER_ACTIVITY)]} {
  error "no activity file $::env(POWER_ACTIVITY)"
}
read_saif -scope trigger_engine_tb/dut $::env(POWER_ACTIVITY)

# Every cell output must have its own activity, not a propagated guess
set outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
    }
  }
}
with_output_to_variable annotation {
  report_activity_annotation
}
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || $annotated < $outputs} {
  error "activity for [expr {[info exists annotated] ? $annotated : 0}] pins, fewer than the $outputs cell outputs"
}
puts "activity for $annotated pins, $outputs cell outputs"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set groups [open $::env(POWER_OUT).groups.txt w]
puts $groups "Wires  $wires"
puts $groups "Clocks $clocks"
close $groups
report_power -digits 3 >> $::env(POWER_OUT).groups.txt
report_power -instances [get_cells *] -digits 3 -format json > $::env(POWER_OUT).instances.json
