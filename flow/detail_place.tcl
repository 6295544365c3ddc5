# ------------------------------------------------------------------------------
# detail_place.tcl
# Electrical repair, legal placement and setup repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare cells come after scan stitching, so that their flops stay out of
# the chains
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] macro_ties.tcl]

# Slew, load and fanout. The functional mode holds the scan enable, which is
# buffered like any signal: its case analysis is lifted for this repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup at the slow corner under ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# Supplies of the new cells
global_connect

write_db $::env(FLOW_OUT)
write_def     [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
