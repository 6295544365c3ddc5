# ------------------------------------------------------------------------------
# handoff.tcl
# Timing view, parasitics and abstract of one corner
# ------------------------------------------------------------------------------

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top level.
source [file join [file dirname [info script]] settings.tcl]
set corners $::env(FLOW_CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set output $::env(FLOW_OUT)/${design}_$corners

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners share the wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# Port budgets again, against the mean clock arrival on extracted wires
read_sdc $::env(FLOW_SDC)
write_timing_model -library_name ${design}_$corners $output.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$corners eq "slow"} {
  write_abstract_lef [file join [file dirname $::env(FLOW_IN)] ${design}_abstract.lef]
}
