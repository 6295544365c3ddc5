# ------------------------------------------------------------------------------
# pin_strips.tcl
# Detailed route with keep-outs along the SRAM pin edges
# ------------------------------------------------------------------------------

# The SRAM pins are 24 nm squares on M4, 24 nm from the ends of the macro's
# own supply pins. Where an M5 track crosses a pin, the router drops its via
# there and breaks the spacing to those ends, so M5 is kept off a strip one
# track wide along each pin edge and the wires climb outside the macro.
# The keep-outs hold only while routing and are removed after it.
proc route_with_pin_strips {drc_report} {
  global block tech dbu signal_layers macro_pin_strip_layer macro_pin_strip_width
  set pin_strips  {}
  set strip_layer [$tech findLayer $macro_pin_strip_layer]
  set strip_width [expr {round($macro_pin_strip_width * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box   [$inst getBBox]
    set right 0
    set left  0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        if {[$box xMax] - $x < $x - [$box xMin]} {
          incr right
        } else {
          incr left
        }
      }
    }
    if {$right > $left} {
      lappend pin_strips [odb::dbObstruction_create $block $strip_layer \
        [expr {[$box xMax] - $strip_width}] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend pin_strips [odb::dbObstruction_create $block $strip_layer \
        [$box xMin] [$box yMin] [expr {[$box xMin] + $strip_width}] [$box yMax]]
    }
  }

  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $drc_report
  foreach strip $pin_strips {
    odb::dbObstruction_destroy $strip
  }
}
