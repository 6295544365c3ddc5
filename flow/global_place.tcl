# ------------------------------------------------------------------------------
# global_place.tcl
# Timing- and routability-driven global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supplies of the new cells
global_connect

write_db $::env(FLOW_OUT)
