# ------------------------------------------------------------------------------
# trial_top.tcl
# Engine, boundary registers and their clock tree, routed
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set engine_lef  $::env(FLOW_ENGINE_LEF)
set output      $::env(FLOW_OUT)

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $engine_lef
read_verilog $::env(FLOW_NETLIST)
link_design trial_top

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$tech getDbUnitsPerMicron]
set engine  [$block findInst u_engine]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

# The kit's technology has no OVERLAP layer, so the reader drops the
# engine's L outline. The notch corner is read from the abstract's text.
set handle [open $engine_lef]
if {![regexp {LAYER OVERLAP ;\s+POLYGON ([^;]+);} [read $handle] -> outline]} {
  error "$engine_lef has no OVERLAP outline"
}
close $handle
lassign [lrange $outline 6 7] notch_x notch_y

# A channel along the left and top edges carries the trigger register and
# the clock from the notch to it, since the engine is closed on M1 to M7.
# Its width is a multiple of the M5 pitch and the site width, so that the
# engine's pins stay on tracks.
set channel       5.184
set engine_width  [expr {[[$engine getMaster] getWidth] / double($dbu)}]
set engine_height [expr {[[$engine getMaster] getHeight] / double($dbu)}]
set die_width     [expr {$channel + $engine_width}]
set die_height    [expr {$engine_height + $channel}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

place_inst -name u_engine -location [list $channel 0] -status FIRM
set notch_x [expr {$channel + $notch_x}]

# ------------------------------------------------------------------------------
# Placement procedures
# ------------------------------------------------------------------------------

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Bottom and orientation of the lowest row at or above a height
proc row_at {height} {
  set best {}
  foreach row [$::block getRows] {
    set bottom [expr {[[$row getBBox] yMin] / double($::dbu)}]
    if {$bottom >= $height - 1e-6 && ($best eq {} || $bottom < [lindex $best 0])} {
      set best [list $bottom [$row getOrient]]
    }
  }
  return $best
}

# A cell centred on x, fixed in the row at y; returns its right edge
proc place_cell {name x y} {
  set width [expr {[[[$::block findInst $name] getMaster] getWidth] / double($::dbu)}]
  set left  [expr {round(($x - $width / 2) / $::site_width) * $::site_width}]
  lassign [row_at $y] bottom orient
  place_inst -name $name -location [list $left $bottom] -orientation $orient -status FIRM
  return [expr {$left + $width}]
}

# Centre of a pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

# Instance names that match, in order
proc instances {pattern} {
  lsort -dictionary [lmap inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    $inst getName
  }]
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Capture block in the middle of the notch. Its sample registers sit in
# two rows along its lower edge, each above the engine pin it drives.
set capture_width  73.000
set capture_height 55.000
if {$capture_width > $die_width - $notch_x || $capture_height > $engine_height - $notch_y} {
  error "the $capture_width x $capture_height um capture block does not fit the notch"
}
set capture_x [expr {$notch_x + ($die_width - $notch_x - $capture_width) / 2}]
set capture_y [expr {$notch_y + ($engine_height - $notch_y - $capture_height) / 2}]
set row_y     [lindex [row_at $capture_y] 0]
set samples   {}
foreach iterm [$engine getITerms] {
  if {[string match smp_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend samples [list [lindex [pin_centre $iterm] 0] $iterm]
  }
}
set index 0
foreach sample [lsort -real -index 0 $samples] {
  lassign $sample x iterm
  foreach other [[$iterm getNet] getITerms] {
    if {[[$other getMTerm] getName] eq "QN"} {
      place_cell [[$other getInst] getName] $x [expr {$row_y + 0.27 * ($index % 2)}]
    }
  }
  incr index
}

# Trigger register in the left channel, level with trg_out
set trigger_y [lindex [pin_centre [$engine findITerm trg_out]] 1]
place_cell u_trigger_capture [expr {$channel - 1.5}] [expr {$trigger_y - 0.135}]

puts [format "capture block at (%.3f, %.3f) um in the notch from (%.3f, %.3f) um" \
  $capture_x $capture_y $notch_x $notch_y]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Root and delay stages in the row above the registers, at the notch's
# left end beside the engine's clock pin
set tree_y [expr {$row_y + 0.54}]
set root_x [expr {$notch_x + 1.0}]
set x [place_cell u_clock_root $root_x $tree_y]
foreach name [instances u_clock_delay_*] {
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  set x [place_cell $name [expr {$x + 0.216 + $width / 2}] $tree_y]
}

# Each leaf in the middle of its registers
foreach name [instances u_clock_capture_*] {
  set sinks [lmap iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lindex [pin_centre $iterm] 0
  }]
  place_cell $name [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] $tree_y
}

# Repeaters spread evenly on the way from the root up the notch, along the
# top channel and down the left one to the trigger register
set top_y     [expr {$engine_height + $channel / 2}]
set left_x    [expr {$channel / 2}]
set legs      [list [expr {$top_y - $tree_y}] [expr {$root_x - $left_x}] [expr {$top_y - $trigger_y}]]
set length    [tcl::mathop::+ {*}$legs]
set repeaters [instances u_clock_trigger_*]
set index 1
foreach name $repeaters {
  set way [expr {$index * $length / ([llength $repeaters] + 1)}]
  lassign $legs up across
  if {$way < $up} {
    place_cell $name $root_x [expr {$tree_y + $way}]
  } elseif {$way < $up + $across} {
    place_cell $name [expr {$root_x - ($way - $up)}] $top_y
  } else {
    place_cell $name $left_x [expr {$top_y - ($way - $up - $across)}]
  }
  incr index
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The clock enters at the top edge above the root. The APB clock and the
# scan enable meet the engine's pins on the bottom edge.
place_pin -pin_name clk -layer M5 -location [list $root_x $die_height] -force_to_die_boundary
foreach name {apb_pclk scan_en} {
  lassign [pin_centre [$engine findITerm $name]] x y
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
global_route -congestion_report_file $output/congestion.rpt -allow_congestion -verbose

# A pin that the router cannot reach stops it; the check below then
# counts the nets it left open
set router_stop {}
if {[catch {detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $output/drc.rpt} router_stop]} {
  puts "the router stopped: $router_stop"
}

write_def     $output/trial_top.def
write_verilog $output/trial_top_routed.v

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Whether the net's wire joins all of its pins. Shapes join where they
# touch on a layer that both hold; a via holds its two metal layers.
proc pins_joined {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }

  set shapes {}
  set owners {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend owners [$iterm getId]
    }
  }
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    lappend owners none
  }

  # Grow from the first pin until nothing more touches
  set reached [lsearch -all -exact $owners [lindex $owners 0]]
  set grown   1
  while {$grown} {
    set grown 0
    for {set index 0} {$index < [llength $shapes]} {incr index} {
      if {$index in $reached} {
        continue
      }
      lassign [lindex $shapes $index] layers x0 y0 x1 y1
      foreach other $reached {
        lassign [lindex $shapes $other] other_layers u0 v0 u1 v1
        set common 0
        foreach layer $layers {
          if {$layer in $other_layers} {
            set common 1
          }
        }
        if {$common && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
          lappend reached $index
          set grown 1
          break
        }
      }
    }
  }

  # Every pin reached
  foreach owner [lsort -unique $owners] {
    if {$owner eq "none"} {
      continue
    }
    set touched 0
    foreach index [lsearch -all -exact $owners $owner] {
      if {$index in $reached} {
        set touched 1
      }
    }
    if {!$touched} {
      return 0
    }
  }
  return 1
}

# Every net between the engine and the top's cells
set between 0
set routed  0
set open    {}
foreach net [$block getNets] {
  set insts [lsort -unique [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
  if {"u_engine" ni $insts || [llength $insts] < 2} {
    continue
  }
  incr between
  if {[pins_joined $net]} {
    incr routed
  } else {
    lappend open [$net getName]
  }
}

set violations -1
if {[file exists $output/drc.rpt]} {
  set handle [open $output/drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}

set verdict [expr {$between > 0 && $routed == $between && $violations == 0 && $router_stop eq "" ? "PASS" : "FAIL"}]
set summary [open $output/summary.txt w]
foreach {label value} [list \
    "capture block origin (um)"  [format "%.3f %.3f" $capture_x $capture_y] \
    "nets at the engine"         $between \
    "nets routed"                $routed \
    "router violations"          $violations \
    "router stopped by"          [lindex [split $router_stop] 0] \
    "open nets"                  [lrange $open 0 9]] {
  puts $summary [format "%-28s %s" $label $value]
}
puts $summary "$verdict trial_top: $routed of $between nets routed, $violations violations"
close $summary

puts "$verdict trial_top: $routed of $between nets routed, $violations violations"
if {$verdict ne "PASS"} {
  error "the trial top does not route clean"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/trial_top.spef
