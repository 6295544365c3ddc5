# ------------------------------------------------------------------------------
# global_route.tcl
# Global route, repair on its parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set prefix $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_OUT)]]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# M1 carries pins and rails only
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $prefix.congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the check finds nothing
# to repair; it runs to show that.
check_antennas -report_file $prefix.antenna.txt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold with the scan enable free, as after the tree
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $prefix.congestion.rpt

estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_reports.tcl]

# Detailed routing starts only from a route without overflow, which
# global_route itself refuses, and with setup nearly met
with_output_to_variable setup { report_worst_slack -max -digits 1 }
if {[lindex $setup end] < $route_setup_limit} {
  error "setup misses by [lindex $setup end] ps at global route; detailed routing would not close it"
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# Supplies of the new cells
global_connect

write_db $::env(FLOW_OUT)
write_guides [file rootname $::env(FLOW_OUT)].guide
write_def     [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
