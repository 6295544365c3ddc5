# ------------------------------------------------------------------------------
# reports.tcl
# Timing by unit, threshold mix and flops of a stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set stage  [file rootname [file tail $::env(FLOW_IN)]]
set prefix $::env(FLOW_REPORTS)/$stage
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1      > $prefix.timing.txt
report_tns -digits 1                   >> $prefix.timing.txt
report_worst_slack -min -digits 1      >> $prefix.timing.txt
check_setup -verbose                   > $prefix.check_setup.txt

# Worst setup path of each unit, by the top-level instance of the endpoint
with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 100000 -format end
}
set worst {}
foreach line [split $ends "\n"] {
  set verdict [lsearch -exact -inline {(MET) (VIOLATED)} [lindex $line end]]
  if {$verdict eq ""} {
    continue
  }
  set endpoint [lindex $line 0]
  set slack    [lindex $line end-1]
  set unit     top
  if {[string first . $endpoint] > 0} {
    set unit [lindex [split $endpoint .] 0]
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
    dict set worst $unit [list $endpoint $slack]
  }
}

set summary [open $prefix.units.txt w]
puts $summary [format "%-14s %9s  %s" unit "slack ps" endpoint]
dict for {unit entry} $worst {
  puts $summary [format "%-14s %9.1f  %s" $unit [lindex $entry 1] [lindex $entry 0]]
}
close $summary

set paths [open $prefix.paths.txt w]
close $paths
dict for {unit entry} $worst {
  report_checks -path_delay max -to [lindex $entry 0] -fields {fanout capacitance slew} -digits 1 >> $prefix.paths.txt
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Threshold mix over the logic cells; taps carry no function
set counts [dict create L 0 SL 0 R 0]
set flops  0
set gated  0
set gates  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  dict incr counts [lindex [split $master _] end]
  if {[string match ICG* $master]} {
    incr gates
  }
  if {[string match SDFH* $master]} {
    incr flops
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr gated
      }
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

set summary [open $prefix.cells.txt w]
puts $summary [format "%-22s %8d" "logic cells" $cells]
dict for {flavour count} $counts {
  puts $summary [format "%-22s %8d %6.1f %%" "threshold $flavour" $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "%-22s %8d" "scan flops" $flops]
puts $summary [format "%-22s %8d %6.1f %%" "flops behind gates" $gated [expr {100.0 * $gated / $flops}]]
puts $summary [format "%-22s %8d" "clock gates" $gates]
close $summary
