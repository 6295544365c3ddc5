# ------------------------------------------------------------------------------
# final.tcl
# Filler cells, supplies and the final views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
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
