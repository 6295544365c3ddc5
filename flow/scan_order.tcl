# ------------------------------------------------------------------------------
# scan_order.tcl
# Scan chains reordered by clock leaf and arrival
# ------------------------------------------------------------------------------

# Sourced by the clock tree stage once the tree is built and timed. Each
# chain keeps its flops, ports and output gate. Its flops are grouped by the
# leaf net on their clock pins, each group is visited whole, and the next
# group is the nearest one whose clock at FF comes no later than the
# allowance after the group before it, unless a hold cell costs less wire.
# Inside a group the skew is a few picoseconds, which the flop's
# clock-to-output covers.

source [file join [file dirname [info script]] scan_rules.tcl]

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

proc repeater {master} {
  expr {[regexp {^(BUF|HB|INV|CKINV)} $master]}
}

# The scan flop or port that drives a net, through buffers and inverters.
# Repair under the functional mode's case analysis may leave an inverter
# alone on a link, since the scan input is not read there; every link is
# stitched anew from the scan flop's output below, which restores the
# chain's polarity.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![repeater $master]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set next_flop [dict create]
set heads     [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  switch -- $kind {
    flop    { dict set next_flop [$source getName] $inst }
    port    { regexp {\[(\d+)\]} $source all chain; dict set heads $chain $inst }
    default { error "scan input of [$inst getName] comes from no flop or port" }
  }
}

set chains [dict create]
foreach chain [lsort -integer [dict keys $heads]] {
  set flop  [dict get $heads $chain]
  set flops [list $flop]
  while {[dict exists $next_flop [$flop getName]]} {
    set flop [dict get $next_flop [$flop getName]]
    lappend flops $flop
  }
  dict set chains $chain $flops
}

# ------------------------------------------------------------------------------
# Order by leaf and arrival
# ------------------------------------------------------------------------------

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}

proc centre_box {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest neighbour from a starting point through one group
proc walk {flops point} {
  set order {}
  while {[llength $flops]} {
    set best      0
    set best_gap  inf
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set gap [distance $point [centre [lindex $flops $index]]]
      if {$gap < $best_gap} {
        set best     $index
        set best_gap $gap
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set point [centre $flop]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc link_length {flops start} {
  set length 0
  set point  $start
  foreach flop $flops {
    set length [expr {$length + [distance $point [centre $flop]]}]
    set point  [centre $flop]
  }
  return $length
}

# A link whose capture clock comes later than its launch by more than the
# allowance needs a hold cell, which is priced as so much wire
set scan_skew_allowance  $scan_order_allowance
set scan_hold_cell_price [expr {round($scan_order_price * $dbu)}]

proc link_price {point launch group} {
  global groups earliest latest scan_skew_allowance scan_hold_cell_price
  set gap inf
  foreach flop [dict get $groups $group] {
    set gap [expr {min($gap, [distance $point [centre $flop]])}]
  }
  set late [expr {[dict get $latest $group] - $launch}]
  if {$late > $scan_skew_allowance} {
    set gap [expr {$gap + $scan_hold_cell_price}]
  }
  return $gap
}

set before 0
set after  0
set ordered [dict create]
dict for {chain flops} $chains {
  set port  [$block findBTerm "scan_in\[$chain\]"]
  set start [centre_box [[lindex [$port getBPins] 0] getBBox]]

  # Leaf groups with their earliest and latest clock arrival
  set groups   [dict create]
  set earliest [dict create]
  set latest   [dict create]
  foreach flop $flops {
    set leaf    [[[$flop findITerm CLK] getNet] getName]
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    dict lappend groups $leaf $flop
    if {![dict exists $earliest $leaf]} {
      dict set earliest $leaf $arrival
      dict set latest   $leaf $arrival
    }
    dict set earliest $leaf [expr {min([dict get $earliest $leaf], $arrival)}]
    dict set latest   $leaf [expr {max([dict get $latest $leaf], $arrival)}]
  }

  # Next group by the lowest price, then through it by nearest neighbour
  set order  {}
  set point  $start
  set launch inf
  set left   [dict keys $groups]
  while {[llength $left]} {
    set best       ""
    set best_price inf
    foreach group $left {
      set price [link_price $point $launch $group]
      if {$price < $best_price} {
        set best       $group
        set best_price $price
      }
    }
    set walked [walk [dict get $groups $best] $point]
    set order  [concat $order $walked]
    set point  [centre [lindex $walked end]]
    set launch [dict get $earliest $best]
    set left   [lsearch -all -inline -not -exact $left $best]
  }

  # The last flop must not sit in a synchronizer; the one nearest the end
  # that does not takes its place
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && [in_synchronizer [lindex $order $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain $chain has no flop to end on"
  }
  set tail  [lindex $order $end]
  set order [concat [lreplace $order $end $end] [list $tail]]

  set before [expr {$before + [link_length $flops $start]}]
  set after  [expr {$after + [link_length $order $start]}]
  dict set ordered $chain $order
}
puts [format "scan links: %.0f um as stitched, %.0f um in leaf order" \
  [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Buffers left without loads once the old links are cut
proc remove_unloaded {nets} {
  global block
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq ""} {
        continue
      }
      if {![repeater [[$driver getMaster] getName]]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend next $input
    }
    set nets $next
  }
}

proc output_net {flop} {
  global block
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return [$output getNet]
}

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first .. last"]

dict for {chain order} $ordered {
  set flops [dict get $chains $chain]
  set input [[[lindex $flops 0] findITerm SI] getNet]
  set gate  [$block findInst "scan_out_gate_$chain"]
  set cut   [list [[$gate findITerm A] getNet]]
  [$gate findITerm A] disconnect
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    lappend cut [$scan_input getNet]
    $scan_input disconnect
  }
  remove_unloaded [lsearch -all -inline -not -exact [lsort -unique $cut] $input]

  set net $input
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  [$gate findITerm A] connect $net

  set clock [clock_port [[[lindex $order 0] findITerm CLK] getNet]]
  puts $report [format "%-6d %-9s %6d  %s .. %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
