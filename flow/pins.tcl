# ------------------------------------------------------------------------------
# pins.tcl
# Pins on the notch, left and bottom edges
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Notch corner from its routing blockage
set obstruction  [lindex [$block getObstructions] 0]
set notch_left   [expr {[[$obstruction getBBox] xMin] / double($dbu)}]
set notch_bottom [expr {[[$obstruction getBBox] yMin] / double($dbu)}]

# Vertical pins sit on tracks of their layer
set grid       [$block findTrackGrid [$tech findLayer $pin_layer_vertical]]
set track_x0   [lindex [$grid getGridX] 0]
set track_step [expr {[lindex [$grid getGridX] 1] - $track_x0}]
proc on_track {x} {
  global track_x0 track_step dbu
  set steps [expr {round(($x * $dbu - $track_x0) / $track_step)}]
  expr {($track_x0 + $steps * $track_step) / double($dbu)}
}

# ------------------------------------------------------------------------------
# Notch lower edge
# ------------------------------------------------------------------------------

# The clock enters at the corner nearest the core's centre, the samples beside
# it in bit order, so that the input register lies under the capture block.
set samples [lsort -dictionary [lmap port [get_ports {smp_data[*] smp_valid}] {get_full_name $port}]]
set pin_y   [expr {$notch_bottom - $pin_notch_clearance}]
set x       [expr {$notch_left + $pin_corner_clearance}]
foreach name [concat clk $samples] {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [on_track $x] $pin_y]
  set x [expr {$x + $pin_pitch_notch}]
}

# ------------------------------------------------------------------------------
# Bottom edge
# ------------------------------------------------------------------------------

# Scan pins spread in chain order, so that each chain starts and ends below
# the stripe of flops it serves; chain 0 is the APB chain at the left.
if {[llength [get_ports {scan_in[*]}]] != $scan_chains} {
  error "the design has [llength [get_ports {scan_in[*]}]] scan inputs, not $scan_chains"
}
set pitch [expr {($scan_pin_span - 2 * $pin_corner_clearance) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$pin_corner_clearance + ($chain + 0.5) * $pitch}]
  place_pin -pin_name "scan_in\[$chain\]"  -layer $pin_layer_vertical \
    -location [list [on_track [expr {$x - 0.5}]] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
    -location [list [on_track [expr {$x + 0.5}]] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_vertical \
  -location [list [on_track [expr {$scan_pin_span / 2}]] 0] -force_to_die_boundary

# ------------------------------------------------------------------------------
# Released pins
# ------------------------------------------------------------------------------

# APB, the core reset and the controller pins stand where releases 1.0 and
# 1.1 put them, since the chip routes to those places. The pin placer set
# them from the netlist's connections, so a new synthesis would move them.
source [file join [file dirname [info script]] released_pins.tcl]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pin [$bterm getName] has no place"
  }
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
