# ------------------------------------------------------------------------------
# functional_eco.tcl
# Functional change on the routed release database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $::env(FLOW_PATCH)

set_routing_layers -signal $signal_layers -clock $clock_layers
set rules  $platform/rcx_patterns.rules
set prefix $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_OUT)]]

# ------------------------------------------------------------------------------
# Release cells
# ------------------------------------------------------------------------------

remove_fillers

source [file join [file dirname [info script]] release_cells.tcl]
record_release
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
puts "release cells without fill: [dict size $release], of them spare cells: [llength $spares]"

proc master {name} {
  set found [odb::dbDatabase_findMaster [ord::get_db] $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

# A new flop is made as its scan twin under the register's own name
set new_cells {}
set new_nets  [dict create]
set flop_nets [dict create]
foreach entry $eco_cells {
  lassign $entry name cell pins
  if {[dict exists $scan_flop_twins $cell]} {
    set cell [dict get $scan_flop_twins $cell]
  }
  set inst [odb::dbInst_create $block [master $cell] $name]
  lappend new_cells $inst
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[lindex $reference 0] eq "new"} {
      set net [odb::dbNet_create $block [lindex $reference 1]]
      dict set new_nets [lindex $reference 1] $net
    } else {
      set net [odb::dbNet_create $block "eco_q_[llength $new_cells]"]
      dict set flop_nets $name $net
    }
    $iterm connect $net
  }
}

# The layout's net for a reference of the patch. An input port's net is
# taken behind its port buffer.
proc eco_net {reference} {
  global block new_nets flop_nets
  lassign $reference kind name pin
  switch -- $kind {
    new {
      return [dict get $new_nets $name]
    }
    flop {
      return [dict get $flop_nets $name]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lsearch -all -inline -not [$net getITerms] {}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name ([[$inst getMaster] getName]) has no pin $pin"
      }
      set base  [string map {\\ {} [ {} ] {} . _ $ _} $name]
      return [output_net $iterm "eco_out_${base}_$pin"]
    }
  }
  error "unknown reference $reference"
}

# Data pins; a release net that loses a load is routed again, or removed
# when nothing is left on it
set touched [dict create]
foreach entry $eco_cells {
  lassign $entry name cell pins
  set inst [$block findInst $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set net [eco_net $reference]
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}
set released [dict create]
foreach entry $eco_connections {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set released [$old getName] $old
  }
  set net [eco_net $reference]
  $iterm connect $net
  dict set touched [$net getName] $net
}
puts "new cells: [llength $new_cells], pins connected anew: [llength $eco_connections]"

# Clock pins on new clock gates, so that each gate is placed among its flops
foreach entry $eco_clock_pins {
  lassign $entry name pin reference
  if {[lindex $reference 0] eq "new"} {
    [[$block findInst $name] findITerm $pin] connect [eco_net $reference]
  }
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# Cells whose outputs drive nothing any more, from the released nets back
proc drives_nothing {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set work [dict keys $released]
while {[llength $work]} {
  set net  [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  if {![drives_nothing $net]} {
    dict set touched [$net getName] $net
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  if {$driver eq "" || [[$driver getMaster] isBlock] || [string match SDF* [[$driver getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set other 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set other 1
    }
  }
  if {$other} {
    continue
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  lappend work {*}$inputs
}
puts "dead cells removed: [llength $removed]"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell moves to the mean of the cells it connects to, release cells
# fixed, until the places settle. Nets with many pins pull nothing.
set placed [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $release [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] connects to nothing placed"
  }
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_nets.tcl]

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The tree's leaf nets below a clock net: nets that clock flops, driven by
# a buffer whose own input clocks none
proc clock_leaves {net} {
  set leaves {}
  foreach leaf [leaf_nets $net] {
    set driver [driver_of $leaf]
    if {$driver ne "NULL" && ![clocks_registers [[$driver findITerm A] getNet]]} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

proc nearest_leaf {net inst {taken {}}} {
  lassign [$inst getLocation] x y
  set best     ""
  set distance inf
  foreach leaf [clock_leaves $net] {
    if {[dict exists $taken [$leaf getName]]} {
      continue
    }
    lassign [[driver_of $leaf] getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$gap < $distance} {
      set best     $leaf
      set distance $gap
    }
  }
  if {$best eq ""} {
    error "no clock leaf below [$net getName]"
  }
  return $best
}

# A new clock gate takes the place of the nearest leaf buffer of its clock,
# fed from that buffer's input, and is sized like a leaf buffer. Each gate
# takes a leaf of its own, so that no branch of the release tree gains more
# than one load. A new flop on a clock of the release joins the nearest leaf
# net of that clock.
# A gate drives up to 32 flops, over 40 fF with their wire, which an ICGx5
# takes only with more than the 60 ps sink slew at TT
set gate_master [master ICGx8DC_ASAP7_75t_L]
set taken [dict create]
foreach entry $eco_clock_pins {
  lassign $entry name pin reference
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {[lindex $reference 0] eq "new"} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set leaf [nearest_leaf [eco_net $reference] $inst $taken]
    set feed [[[driver_of $leaf] findITerm A] getNet]
    foreach sibling [clock_leaves $feed] {
      dict set taken [$sibling getName] 1
    }
  } else {
    set leaf [nearest_leaf [eco_net $reference] $inst]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    $iterm connect $feed
    dict set touched [$feed getName] $feed
    puts [format "%-40s clock from %s" $name [$feed getName]]
  } else {
    $iterm connect $leaf
    dict set touched [$leaf getName] $leaf
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The clock port of a clock net, up through buffers and gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# The chain that a flop belongs to, down the scan path to its output gate.
# The path may pass repair buffers and inverter pairs.
proc chain_of {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend next [[$inst findITerm QN] getNet]
        } elseif {[regexp {^scan_out_gate_(\d+)$} [$inst getName] all chain] && $pin eq "A"} {
          return $chain
        } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "[$flop getName] leads to no scan output"
}

# Spare flops are in no chain
set release_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] &&
      ![string match spare_* [$inst getName]]} {
    lappend release_flops $inst
  }
}
set release_gates {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend release_gates $inst
  }
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best     ""
  set distance inf
  foreach candidate $candidates {
    lassign [$candidate getLocation] other_x other_y
    set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$gap < $distance} {
      set best     $candidate
      set distance $gap
    }
  }
  return $best
}

# Each new flop goes into the chain of the nearest release flop of its
# clock, just ahead of that flop, so that no chain end moves
set added [dict create]
set enable_loads [dict create]
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set neighbour [nearest $inst $release_gates]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set same {}
  foreach flop $release_flops {
    lassign [$flop getLocation] flop_x flop_y
    if {abs($flop_x - $x) + abs($flop_y - $y) < 20 * $dbu && [clock_port [[$flop findITerm CLK] getNet]] eq $port} {
      lappend same $flop
    }
  }
  if {![llength $same]} {
    error "no flop of clock $port near [$inst getName]"
  }
  set next  [nearest $inst $same]
  set chain [chain_of $next]
  set scan_input [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_input
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  dict incr added $chain
  dict set touched [$scan_input getName] $scan_input

  # The scan enable of the nearest release flop whose net has taken fewer
  # than two new flops, so that no branch of the enable tree gains many loads
  set enables {}
  foreach flop $same {
    set name [[[$flop findITerm SE] getNet] getName]
    if {![dict exists $enable_loads $name] || [dict get $enable_loads $name] < 2} {
      lappend enables $flop
    }
  }
  if {![llength $enables]} {
    set enables $same
  }
  set enable [[[nearest $inst $enables] findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict incr enable_loads [$enable getName]
  dict set touched [$enable getName] $enable
}
puts "flops added to chains: $added"

# Chain lengths of the release, with the added flops
set report [open $::env(FLOW_SCAN_REPORT)]
set lines  [split [string trim [read $report]] \n]
close $report
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  lassign $line chain clock flops
  set count [expr {$flops + ([dict exists $added $chain] ? [dict get $added $chain] : 0)}]
  if {$count > $scan_chain_limit} {
    error "chain $chain has $count flops, over $scan_chain_limit"
  }
  set rest [string range $line [string first "  " $line 20] end]
  puts $report [format "%-6d %-9s %6d%s" $chain $clock $count $rest]
}
close $report

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# The new cells are packed around the register file, where the release
# is already dense, so each keeps a site free on both sides to leave the
# router room
global_connect
if {[llength $new_cells]} {
  set_placement_padding -instances [lmap inst $new_cells { $inst getName }] -left 1 -right 1
}
lock_release 1
detailed_placement
lock_release 0
check_placement

# ------------------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------------------

proc route_changed {nets} {
  foreach net $nets {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc changed_nets {} {
  global block release touched
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach {name net} $touched {
    if {[$block findNet $name] ne "NULL"} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

source [file join [file dirname [info script]] misses.tcl]

proc repair_round {} {
  global hold_cells setup_margin
  hold_release 1
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 0
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports scan_en]
  hold_release 0
  detailed_placement
  check_placement
}

# The change is routed first and repaired on extracted wires, where the
# release paths read as they did at the release's sign-off, so that the
# repair acts on the new paths alone. Extraction drops the router's patches,
# so each repair round is routed anew.
source [file join [file dirname [info script]] pin_strips.tcl]
proc route_change {} {
  global prefix
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  route_with_pin_strips $prefix.drc.rpt
  router_clean $prefix.drc.rpt
  check_antennas -report_file $prefix.antenna.txt
  global_connect
  lock_release 0
  write_db $::env(FLOW_OUT)
  write_def     [file rootname $::env(FLOW_OUT)].def
  write_verilog [file rootname $::env(FLOW_OUT)].v
  lock_release 1
}

# The port budgets count from a register near the mean clock arrival, which
# the constraints pick anew on the changed tree
read_sdc $::env(FLOW_SDC)

# Setup first on placement estimates, which brings the new logic near its
# sizes before it is routed. The release nets are left alone here, since
# their estimates are coarser than the extraction that signed them off.
lock_release 1
estimate_parasitics -placement
hold_release 1 1
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_release 0 1
detailed_placement
check_placement

global_route -start_incremental
route_changed [changed_nets]
route_change
extract_parasitics -ext_model_file $rules -for_timing
set found [misses]
puts "misses on the routed change: [expr {[llength $found] ? [join $found {, }] : {none}}]"

for {set round 1} {$round <= 4 && [llength $found]} {incr round} {
  global_route -start_incremental
  repair_round
  route_changed [changed_nets]
  route_change
  extract_parasitics -ext_model_file $rules -for_timing
  set found [misses]
  puts "misses after repair round $round: [expr {[llength $found] ? [join $found {, }] : {none}}]"
}

lock_release 0

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

set counts [change_counts]
dict set counts spares [llength $spares]
set report [open $prefix.change.txt w]
puts $report [format "%-26s %6d" "cells added" [dict get $counts added]]
puts $report [format "%-26s %6d" "  of them hold buffers" [dict get $counts hold_buffers]]
puts $report [format "%-26s %6d" "cells removed" [llength $removed]]
puts $report [format "%-26s %6d" "cells moved" [dict get $counts moved]]
puts $report [format "%-26s %6d" "cells resized" [dict get $counts resized]]
puts $report [format "%-26s %6d" "nets routed again" [llength [changed_nets]]]
puts $report [format "%-26s %6d" "spare cells kept" [dict get $counts spares]]
foreach {chain count} $added {
  puts $report [format "%-26s %6d" "flops added to chain $chain" $count]
}
close $report
puts [read [open $prefix.change.txt]]

# The frozen check's exceptions of the change: its new registers and gates
# by name, its new logic, and the release cells that were swept
set except {}
foreach entry $eco_cells {
  if {![string match eco_cell_* [lindex $entry 0]]} {
    lappend except [lindex $entry 0]
  }
}
set frozen [open $::env(FLOW_REPORTS)/frozen_except.toml w]
puts $frozen "# Generated by flow/functional_eco.tcl: the release cells that the change removes, the new"
puts $frozen "# registers, gates and logic; do not edit"
puts $frozen "\[frozen\]"
puts $frozen "except = \["
foreach name [concat eco_cell_* [lsort $except] [lsort $removed]] {
  puts $frozen "  \"[string map {\\ \\\\} $name]\","
}
puts $frozen "\]"
close $frozen
if {[llength $found]} {
  error "the change still misses: [join $found {, }]"
}
