# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set port [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
          set port [clock_port [[$inst findITerm A] getNet]]
        }
      }
    }
  }
  set clock_of($net) $port
  return $port
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

# A chain must not end inside a synchronizer, whose stages but the last feed
# only the next stage: the scan output gate would hang on the crossing. A
# flop that takes data from the other clock or a reset pin, or from such a
# flop, moves away from the end.

# Ports and flops within a few gates before the data pin
proc sources {inst levels} {
  set nets  [list [[$inst findITerm D] getNet]]
  set found [dict create ports {} flops {}]
  set seen  {}
  for {set level 0} {$level < $levels && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        dict lappend found ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[string match SDFH* [$master getName]]} {
          dict lappend found flops $driver
        } elseif {![$master isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc receives_crossing {inst} {
  set own   [clock_port [[$inst findITerm CLK] getNet]]
  set found [sources $inst 8]
  foreach port [dict get $found ports] {
    if {$port in {rst_n apb_presetn}} {
      return 1
    }
  }
  foreach flop [dict get $found flops] {
    if {[clock_port [[$flop findITerm CLK] getNet]] ne $own} {
      return 1
    }
  }
  return 0
}

proc in_synchronizer {inst} {
  if {[receives_crossing $inst]} {
    return 1
  }
  foreach flop [dict get [sources $inst 3] flops] {
    if {[receives_crossing $flop]} {
      return 1
    }
  }
  return 0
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
