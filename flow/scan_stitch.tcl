# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]

source [file join [file dirname [info script]] scan_rules.tcl]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

set apb_flops  {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    apb_pclk { lappend apb_flops  [list $inst {*}[centre $inst]] }
    clk      { lappend core_flops [list $inst {*}[centre $inst]] }
    default  { error "[$inst getName] is clocked by no clock port" }
  }
}
puts "scan flops: [llength $core_flops] on clk, [llength $apb_flops] on apb_pclk"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A chain climbs the left half of its stripe and comes down the right half,
# so that it starts and ends near its pins on the bottom edge.
proc stripe_order {flops} {
  set by_x   [lsort -integer -index 1 $flops]
  set middle [expr {[llength $by_x] / 2}]
  set up     [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
  set down   [lsort -integer -decreasing -index 2 [lrange $by_x $middle end]]
  lmap flop [concat $up $down] { lindex $flop 0 }
}

# Core flops in stripes of equal count, left to right, as the pins run
set chains      [dict create $scan_apb_chain [stripe_order $apb_flops]]
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $scan_apb_chain} {
    lappend core_chains $chain
  }
}
set by_x    [lsort -integer -index 1 $core_flops]
set count   [llength $by_x]
set stripes [llength $core_chains]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set first [expr {$stripe * $count / $stripes}]
  set last  [expr {($stripe + 1) * $count / $stripes - 1}]
  dict set chains [lindex $core_chains $stripe] [stripe_order [lrange $by_x $first $last]]
}

dict for {chain flops} $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [in_synchronizer [lindex $flops $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain $chain has no flop to end on"
  }
  set tail [lindex $flops $end]
  dict set chains $chain [concat [lreplace $flops $end $end] [list $tail]]
  if {[llength $flops] > $scan_chain_limit} {
    error "chain $chain has [llength $flops] flops, over $scan_chain_limit"
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set gate_master [odb::dbDatabase_findMaster [ord::get_db] $scan_gate_cell]
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first .. last"]

dict for {chain flops} $chains {
  # Chain input
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Chain output, held at 0 outside shift by the scan enable
  set port   [$block findBTerm "scan_out\[$chain\]"]
  set output [$port getNet]
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output
  set pin [lindex [$port getBPins] 0]
  $gate setLocation [[$pin getBBox] xMin] [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED

  set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
  puts $report [format "%-6d %-9s %6d  %s .. %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# Legal places for the output gates and all that the placer left between sites
detailed_placement

# Supplies of the new cells
global_connect

write_db $::env(FLOW_OUT)
write_def     [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
