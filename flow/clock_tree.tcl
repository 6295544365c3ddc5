# ------------------------------------------------------------------------------
# clock_tree.tcl
# Clock tree, timing repair at both corners
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A buffer at every switching port, so that the block shows the top level
# one known cell on each pin
buffer_ports -inputs -outputs

# The scan outputs are constant in the functional mode, so buffer_ports
# leaves them out; each gets its buffer here.
foreach port [get_ports {scan_out[*]}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match BUF* $driver]} {
    regexp {\[(\d+)\]} [get_full_name $port] all chain
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name scan_out_buffer_$chain -net_name scan_out_gated_$chain
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Clock net queries
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_nets.tcl]

# ------------------------------------------------------------------------------
# Unit clock gates
# ------------------------------------------------------------------------------

# The unit gates stand in a row under the clock pin, so that each gated
# branch leaves the tree at its root and idle stops the whole branch.
set clock_pin  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x     [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y     [expr {[$clock_pin yMin] - round($unit_gate_depth * $dbu)}]
set unit_gates {}
foreach inst [get_cells -hierarchical $unit_gate_pattern] {
  set name [get_full_name $inst]
  if {![drives_macro [$block findInst $name]]} {
    lappend unit_gates $name
  }
}
set unit_gates [lsort $unit_gates]
set x [expr {$root_x - round([llength $unit_gates] * $unit_gate_pitch * $dbu / 2)}]
foreach name $unit_gates {
  set inst [$block findInst $name]
  $inst setLocation $x [expr {$root_y - [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + round($unit_gate_pitch * $dbu)}]
}
puts "unit clock gates at the root: [llength $unit_gates]"
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins, or the clock gates in front of
# them, leave the net here and join the register tree below the same gate
# once it is built.
set macro_clocks {}
set macro_gates  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate [driver_of [$iterm getNet]]
    if {$gate ne "NULL" && [drives_macro $gate]} {
      if {[dict exists $macro_gates [$gate getName]]} {
        continue
      }
      set clock_in [$gate findITerm CLK]
      dict set macro_gates [$gate getName] [list $inst [source_of [$clock_in getNet]]]
      $clock_in disconnect
      continue
    }
    lappend macro_clocks [list $iterm [source_of [$iterm getNet]]]
    $iterm disconnect
  }
}
puts "macro clock pins set aside: [llength $macro_clocks], macro clock gates: [dict size $macro_gates]"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -no_inverters

# Each macro clock gate takes the place of a leaf buffer beside its macro's
# clock pins, fed from the net that feeds the nearest leaf buffer of its
# source. Its feed moves up the tree once the tree is timed.
set gate_master [odb::dbDatabase_findMaster [ord::get_db] $macro_clock_gate]
set macro_feeds {}
dict for {name entry} $macro_gates {
  lassign $entry macro source
  set gate [$block findInst $name]
  $gate swapMaster $gate_master
  set macro_pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend macro_pins $iterm
    }
  }
  lassign [[lindex $macro_pins 0] getAvgXY] found pin_x pin_y
  lassign [nearest_feed [source_net $source] $pin_x $pin_y] feed distance
  [$gate findITerm CLK] connect $feed
  beside_pin $gate $macro $pin_x $pin_y
  lappend macro_feeds [list [$gate findITerm CLK] [lindex $macro_pins 0]]
  puts [format "%-45s fed from %-28s %6.1f um away" $name [$feed getName] [expr {$distance / double($dbu)}]]
}

# An ungated macro gets a leaf buffer of its own in the same way
set leaf_master [odb::dbDatabase_findMaster [ord::get_db] $macro_clock_buffer]
set macro_pins  [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm source
  dict lappend macro_pins [list [[$iterm getInst] getName] $source] $iterm
}
dict for {key iterms} $macro_pins {
  lassign $key name source
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  lassign [nearest_feed [source_net $source] $pin_x $pin_y] feed distance

  set buffer [odb::dbInst_create $block $leaf_master "${name}_clock_buffer"]
  set net    [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  beside_pin $buffer [$block findInst $name] $pin_x $pin_y
  lappend macro_feeds [list [$buffer findITerm A] [lindex $iterms 0]]
  puts [format "%-45s fed from %-28s %6.1f um away" $name [$feed getName] [expr {$distance / double($dbu)}]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------

# Each macro's feed moves up the tree a level at a time until the macro is
# clocked the lead ahead of the mean core register at FF. The SRAM inputs
# need 50 ps of hold in their typical-only view and have some 200 ps of
# setup to spare at SS, so the lead takes hold cells off their data pins.
# A macro gate and its wire on a net higher up load the whole branch below
# it, which once put 430 histogram registers 40 ps late, so a move that
# makes the latest core register later than the allowance is taken back.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Latest arrival over a list of clock pins
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set core_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend core_clock_pins $pin
  }
}
set core_arrival [mean_arrival $core_clock_pins]

foreach entry $macro_feeds {
  lassign $entry input macro_pin
  set pin   [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
  set level 0
  while {$level < $macro_clock_levels && $core_arrival - [get_property $pin arrival_min_rise] < $macro_clock_lead} {
    set feed  [$input getNet]
    set above [feed_above $feed 1]
    if {$above eq $feed} {
      break
    }
    set before [latest_arrival $core_clock_pins]
    $input disconnect
    $input connect $above
    estimate_parasitics -placement
    if {[latest_arrival $core_clock_pins] - $before > $macro_clock_slowdown} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    incr level
  }
  puts [format "%-45s %d levels up, %5.1f ps ahead of the mean register at FF" \
    [[$input getInst] getName] $level [expr {$core_arrival - [get_property $pin arrival_min_rise]}]]
}

# ------------------------------------------------------------------------------
# Scan order behind the tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_order.tcl]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin

# Hold with the scan enable free, so that the shift paths into the scan
# inputs are padded too. The delay cells, barred from logic for their weak
# drive, pad these short paths with about half the cells that buffers take.
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] stage_reports.tcl]

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

# Supplies of the new cells
global_connect

write_db $::env(FLOW_OUT)
write_def     [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
