# ------------------------------------------------------------------------------
# detail_route.tcl
# Detailed route on the global routing guides
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set prefix $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_OUT)]]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The thread count of the session is fixed, so that routes repeat
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] pin_strips.tcl]
route_with_pin_strips $prefix.drc.rpt

check_antennas -report_file $prefix.antenna.txt

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# The database and DEF are written first, since extraction drops the
# router's patches.
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source [file join [file dirname [info script]] stage_reports.tcl]
