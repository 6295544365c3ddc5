# ------------------------------------------------------------------------------
# final.tcl
# Filler cells, supplies and the final views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# The netlist leaves out the cells without a function
set final [file join [file dirname $::env(FLOW_OUT)] $design]
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final.v

# ------------------------------------------------------------------------------
# Timing of the saved layout
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the routed stage's own report
# can differ from the saved layout by a few picoseconds. This report, taken
# after the save, is the one that the hand-off views are held to.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source [file join [file dirname [info script]] stage_reports.tcl]
