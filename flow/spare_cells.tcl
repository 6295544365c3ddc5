# ------------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups on a grid over the core
# ------------------------------------------------------------------------------

# Groups on a grid over the core, outside the notch and the macros, each
# with its inputs on a tie cell of its own. The spare flop's clock pin is on
# the clk port net, so that the tree builder takes it as a sink and it is
# timed and ready for use.
set spare_group {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie     TIELOx1_ASAP7_75t_L
set spare_columns 6
set spare_rows    4
set spare_margin  [expr {round(4.0 * $dbu)}]

set core     [$block getCoreArea]
set die      [$block getDieArea]
set notch_x  [expr {[$die xMax] - round($notch_width_share * ([$die xMax] - [$die xMin]))}]
set notch_y  [expr {[$die yMax] - round($notch_height_share * ([$die yMax] - [$die yMin]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc free_point {x y} {
  global notch_x notch_y macros spare_margin
  if {$x > $notch_x - $spare_margin && $y > $notch_y - $spare_margin} {
    return 0
  }
  foreach box $macros {
    if {$x > [$box xMin] - $spare_margin && $x < [$box xMax] + $spare_margin &&
        $y > [$box yMin] - $spare_margin && $y < [$box yMax] + $spare_margin} {
      return 0
    }
  }
  return 1
}

# Each cell starts at its grid point, and the legalizer spreads the group
set clock_net [[$block findBTerm clk] getNet]
set spares {}
set groups 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round([$core dx] * ($column + 0.5) / $spare_columns)}]
    set y [expr {[$core yMin] + round([$core dy] * ($row + 0.5) / $spare_rows)}]
    if {![free_point $x $y]} {
      continue
    }
    set tie [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $spare_tie] "spare_${groups}_tie"]
    set low [odb::dbNet_create $block "spare_${groups}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set index 0
    foreach cell $spare_group {
      set inst [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $cell] "spare_${groups}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend spares $inst
      incr index
    }
    incr groups
  }
}

# Spares keep their function for later metal changes. The flops stay free
# of dont_touch, because the tree builder connects their clock pins.
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spare groups: $groups, spare cells: [llength $spares]"
