# ------------------------------------------------------------------------------
# checks.tcl
# Constraints, macros and supplies of a placed stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every endpoint timed, every register clocked, no loop
with_output_to_variable gaps {
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  lappend failures "constraints of [file tail $::env(FLOW_SDC)]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "$name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set far [$other getBBox]
    set dx  [expr {min([$box xMax], [$far xMax]) - max([$box xMin], [$far xMin])}]
    set dy  [expr {min([$box yMax], [$far yMax]) - max([$box yMin], [$far yMin])}]
    if {$other ne $inst && $dx > 0 && $dy > 0} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
# The grid itself; cells are not legal yet, so their pins are left to the rule above
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure [lsort -unique $failures] {
    puts "FAIL $failure"
  }
  error "[llength [lsort -unique $failures]] checks failed on [file tail $::env(FLOW_IN)]"
}
puts "PASS constraints, macros and supplies of [file tail $::env(FLOW_IN)] under [file tail $::env(FLOW_SDC)]"
