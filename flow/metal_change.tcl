# ------------------------------------------------------------------------------
# metal_change.tcl
# Trigger interrupt of release 1.4 on spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $::env(FLOW_TIMING_HOOK)
source [file join [file dirname [info script]] misses.tcl]
source [file join [file dirname [info script]] pin_strips.tcl]
source [file join [file dirname [info script]] release_cells.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set rules  $platform/rcx_patterns.rules
set prefix $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_OUT)]]

# Hold margin of release 1.3 at FF and SS on extracted wires, in ps
set change_hold_margin 5.0

record_release
puts "release cells with fill: [dict size $release]"

# ------------------------------------------------------------------------------
# Registers and pins
# ------------------------------------------------------------------------------

# Registers by their RTL name, without the suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the database"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The cell that drives a net, which must be of the expected kind
proc driver {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $pattern [[$inst getMaster] getName]]} {
        error "[$net getName] is driven by [[$inst getMaster] getName], not $pattern"
      }
      return $inst
    }
  }
  error "[$net getName] has no driver"
}

# The select that stands beside a register output in its group of an OA332
# on the read path: pin C1 pairs with C2, A1 with A2, B1 with B2
proc read_select {register_name} {
  set output [pin_net [register $register_name] QN]
  set found {}
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[string match OA332* [[$inst getMaster] getName]] && [string index $pin 1] eq "1"} {
      lappend found [pin_net $inst "[string index $pin 0]2"]
    }
  }
  if {[llength $found] != 1} {
    error "$register_name reaches [llength $found] OA332 groups on the read path, not one"
  }
  return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Tapped nets
# ------------------------------------------------------------------------------

# The true trigger output is taken after the register's inverter, whose
# wire to the port buffer passes the spares, because a load on the
# register's own output slowed the port by 49 ps at SS
set status_gate [driver [pin_net [register u_regs.irq_status\[0\]] D] INV*]
set status_gate [driver [pin_net $status_gate A] AO331*]
set out_gate    {}
foreach iterm [[pin_net [register u_trigger.trg_out] QN] getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend out_gate [$iterm getInst]
  }
}
if {[llength $out_gate] != 1} {
  error "trg_out drives [llength $out_gate] inverters, not one"
}
set kept_gate   [driver [pin_net [register u_regs.control\[4\]] D] AND2*]
set wdata_gate  {}
foreach iterm [[pin_net [register u_regs.request_wdata\[4\]] QN] getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend wdata_gate [$iterm getInst]
  }
}
if {[llength $wdata_gate] != 1} {
  error "request_wdata\[4\] drives [llength $wdata_gate] inverters, not one"
}
set enable_gate [driver [pin_net [register u_regs.irq_enable\[0\]] CLK] ICG*]
set level_old   [pin_net [register u_regs.irq_level] D]
set rdata_old   [pin_net [register u_regs.hs_rdata\[4\]] D]
driver $level_old INV*

set taps [dict create \
  TRG_OUT       [pin_net [lindex $out_gate 0] Y] \
  WRITE_STATUS  [pin_net $status_gate B2] \
  WDATA4        [pin_net [lindex $wdata_gate 0] Y] \
  LOAD          [pin_net $enable_gate ENA] \
  WDATA4_KEPT   [pin_net $kept_gate Y] \
  READ_STATUS_N [read_select u_regs.irq_status\[1\]] \
  READ_ENABLE_N [read_select u_regs.irq_enable\[1\]] \
  LEVEL_OLD     $level_old \
  RDATA4_OLD    $rdata_old]

# The other input of the AND2 in front of control[4] is the inverted reset
foreach pin {A B} {
  set net [pin_net $kept_gate $pin]
  if {$net ne [dict get $taps WDATA4]} {
    dict set taps RST_N $net
  }
}
if {![dict exists $taps RST_N]} {
  error "the AND2 in front of control\[4\] takes no input besides write data bit 4"
}

set report [open $prefix.mapping.txt w]
puts $report "Tapped nets"
dict for {name net} $taps {
  puts $report [format "  %-14s %s" $name [$net getName]]
}
close $report

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Output net, spare cell, master and inputs by pin. An input is a new net
# of the change, a tapped net in capitals, or LOW for the group's tie net.
set gates {
  trigger_status_n     spare_0_10 SDFHx1 {D trigger_status_d}
  trigger_enable_n     spare_1_10 SDFHx1 {D trigger_enable_d}
  trigger_clear        spare_1_8  AO22x1 {A1 WRITE_STATUS A2 WDATA4 B1 LOW B2 LOW}
  trigger_kept         spare_0_5  NOR2x1 {A trigger_status_n B trigger_clear}
  trigger_status_d     spare_0_7  AO22x1 {A1 TRG_OUT A2 RST_N B1 trigger_kept B2 RST_N}
  trigger_load_n       spare_1_0  INVx2  {A LOAD}
  trigger_enable       spare_1_1  INVx2  {A trigger_enable_n}
  trigger_enable_d     spare_1_7  AO22x1 {A1 LOAD A2 WDATA4_KEPT B1 trigger_load_n B2 trigger_enable}
  trigger_pending      spare_0_6  NOR2x1 {A trigger_status_n B trigger_enable_n}
  irq_level_d          spare_0_8  AO22x1 {A1 LEVEL_OLD A2 LEVEL_OLD B1 trigger_pending B2 RST_N}
  trigger_read_status  spare_1_5  NOR2x1 {A trigger_status_n B READ_STATUS_N}
  trigger_read_enable  spare_1_6  NOR2x1 {A trigger_enable_n B READ_ENABLE_N}
  trigger_read         spare_1_9  XOR2x1 {A trigger_read_status B trigger_read_enable}
  hs_rdata4_d          spare_0_9  XOR2x1 {A RDATA4_OLD B trigger_read}
}

# The cut D inputs move to the new gates
set cuts [list \
  [list [register u_regs.irq_level]     D irq_level_d] \
  [list [register u_regs.hs_rdata\[4\]] D hs_rdata4_d]]

# Every spare must be unused: each input on its group's tie net
set spares [dict create]
foreach {output name master inputs} $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match ${master}_* [[$inst getMaster] getName]]} {
    error "$name is not a spare $master"
  }
  regexp {^spare_(\d+)_} $name -> group
  set low [$block findNet spare_${group}_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne $low} {
      error "$name/[[$iterm getMTerm] getName] is already in use"
    }
  }
  dict set spares $name [list $inst $low]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

global_route -start_incremental

set changed [dict create]
foreach {output name master inputs} $gates {
  set net [odb::dbNet_create $block $output]
  dict set changed $output $net
}
proc change_net {name} {
  global changed taps block
  if {[dict exists $changed $name]} {
    return [dict get $changed $name]
  }
  if {![dict exists $taps $name]} {
    error "$name is neither a new nor a tapped net"
  }
  set net [dict get $taps $name]
  dict set changed [$net getName] $net
  return $net
}

# A dont_touch spare takes new connections only while its flag is off
foreach {output name master inputs} $gates {
  lassign [dict get $spares $name] inst low
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  dict set changed [$low getName] $low
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    if {$source eq "LOW"} {
      $iterm connect $low
    } else {
      $iterm connect [change_net $source]
    }
  }
  set out_pin [expr {$master eq "SDFHx1" ? "QN" : "Y"}]
  [$inst findITerm $out_pin] connect [dict get $changed $output]
  $inst setDoNotTouch $touch
}

foreach cut $cuts {
  lassign $cut inst pin output
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  dict set changed [$old getName] $old
  $iterm disconnect
  $iterm connect [dict get $changed $output]
}

# The change is metal alone: no cell added, moved, resized or removed
set counts [change_counts]
dict for {kind count} $counts {
  if {$count} {
    error "the change has $count cells $kind"
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
route_with_pin_strips $prefix.drc.rpt
router_clean $prefix.drc.rpt
global_connect

write_db $::env(FLOW_OUT)
write_def     [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing

set report [open $prefix.mapping.txt a]
puts $report "Nets changed: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts $report "  $name"
}
close $report

# New paths at each corner: into the new flip-flops and the cut D inputs,
# and out of the new flip-flops
set ends   [get_pins {spare_0_10/D spare_1_10/D u_regs.irq_level*/D u_regs.hs_rdata\[4\]*/D}]
set starts [get_pins {spare_0_10/CLK spare_1_10/CLK}]
file delete $prefix.paths.txt
foreach corner $corners {
  foreach delay {min max} {
    report_checks -path_delay $delay -scenes $corner -to $ends -format end -group_path_count 10 -digits 1 \
      >> $prefix.paths.txt
    report_checks -path_delay $delay -scenes $corner -from $starts -format end -group_path_count 10 -digits 1 \
      >> $prefix.paths.txt
    report_checks -path_delay $delay -scenes $corner -to $ends -fields {slew capacitance} -digits 1 \
      >> $prefix.paths.txt
  }
}

# The new paths keep the hold margin and the routed setup margin at both
# corners. Ends elsewhere read as in release 1.3, whose margin the sign-off
# command judges, so the whole design is held to no miss at all.
set short {}
foreach corner $corners {
  foreach delay {min max} {
    foreach path [concat [find_timing_paths -path_delay $delay -scenes $corner -to $ends -group_path_count 10] \
                         [find_timing_paths -path_delay $delay -scenes $corner -from $starts -group_path_count 10]] {
      set slack [sta::time_sta_ui [$path slack]]
      set limit [expr {$delay eq "min" ? $change_hold_margin : $routed_setup_margin}]
      if {$slack < $limit} {
        lappend short "[get_full_name [$path pin]] $delay $corner [format %.1f $slack]"
      }
    }
  }
}

source [file join [file dirname [info script]] stage_reports.tcl]
set found [misses 0 $routed_setup_margin]
if {[llength $short] || [llength $found]} {
  error "the change misses: [join [concat $short $found] {, }]"
}
