# ------------------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of plain flops, scan enable on every clock gate
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# A scan twin has the pins of the plain flop plus SE and SI, so each flop is
# made anew under its own name; SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_twins $master]} {
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [odb::dbDatabase_findMaster [ord::get_db] [dict get $scan_flop_twins $master]]
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of the gates it infers; shift needs them open.
set opened 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr opened
    }
  }
}
puts "clock gates given the scan enable: $opened"

# Ties left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
