# ------------------------------------------------------------------------------
# eco_reports.tcl
# Timing reports of the changed layout
# ------------------------------------------------------------------------------

# A session of its own, so that the budgets count from the register that the
# constraints pick on the changed tree, as in every later session
source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source [file join [file dirname [info script]] stage_reports.tcl]
