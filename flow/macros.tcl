# ------------------------------------------------------------------------------
# macros.tcl
# SRAM macro placement from the data flow
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# Instances of one master below one unit, in name order
proc find_macros {master unit count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master below $unit, found [llength $found]"
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set groups [dict create \
  histograms [find_macros fakeregfile_128x64 u_jitter  4] \
  goertzel   [find_macros fakeregfile_64x64  u_jitter  2] \
  frame      [find_macros fakeram7_128x64    u_jitter  1] \
  records    [find_macros fakeram_256x64     u_trigger 1] \
  vertices   [find_macros fakeram7_64x28     u_mask    1]]

# The next macros of the groups that an arrangement names with their counts
proc take {arrangement} {
  global groups
  set taken {}
  foreach {group count} $arrangement {
    set members [dict get $groups $group]
    if {[llength $members] < $count} {
      error "the arrangement takes more $group macros than the design has"
    }
    lappend taken {*}[lrange $members 0 [expr {$count - 1}]]
    dict set groups $group [lrange $members $count end]
  }
  return $taken
}

# The macros' pins lie on their left edge, so R0 faces them left and MY right
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu) + $macro_edge_clearance}]
set core_bottom [expr {[$core yMin] / double($dbu) + $macro_edge_clearance}]
set core_top    [expr {[$core yMax] / double($dbu) - $macro_edge_clearance}]

# ------------------------------------------------------------------------------
# Top edge of the upper-left arm
# ------------------------------------------------------------------------------

# Goertzel states on the left, next to the frame they are copied into, and the
# histograms towards the clock recovery in the centre. Each macro faces its
# own channel on the right, which holds its logic and leads to the centre.
set notch      [[lindex [$block getObstructions] 0] getBBox]
set arm_right  [expr {[$notch xMin] / double($dbu) - $macro_edge_clearance}]
set top_row    [take $macro_top_row]
set x          $core_left
set arm_bottom $core_top
foreach macro $top_row {
  lassign [size_of $macro] width height
  place_macro -macro_name [$macro getName] -location [list $x [expr {$core_top - $height}]] -orientation MY
  set x          [expr {$x + $width + $macro_channel}]
  set arm_bottom [expr {min($arm_bottom, $core_top - $height)}]
}
if {$x > $arm_right} {
  error "the upper-left arm is too narrow for the macro row and its channels"
}

# ------------------------------------------------------------------------------
# Left column
# ------------------------------------------------------------------------------

# Below the row's first macro, each facing the channel that continues the
# first macro's own
set y [expr {$core_top - [lindex [size_of [lindex $top_row 0]] 1]}]
foreach macro [take $macro_left_column] {
  lassign [size_of $macro] width height
  set y [expr {$y - $macro_column_gap - $height}]
  place_macro -macro_name [$macro getName] -location [list $core_left $y] -orientation MY
  set arm_bottom [expr {min($arm_bottom, $y)}]
}

# ------------------------------------------------------------------------------
# Bottom left
# ------------------------------------------------------------------------------

# Frame and vertex memories beside the APB slave and register file, pins
# towards the spectrum finish and the mask arming on their right
set frame    [take {frame 1}]
set vertices [take {vertices 1}]
lassign [size_of $frame] frame_width frame_height
place_macro -macro_name [$frame getName] -location [list $core_left $core_bottom] -orientation MY
set frame_top [expr {$core_bottom + $frame_height}]

set x [expr {$core_left + $frame_width + $macro_channel}]
place_macro -macro_name [$vertices getName] -location [list $x $core_bottom] -orientation MY

# ------------------------------------------------------------------------------
# Left edge
# ------------------------------------------------------------------------------

# Record FIFO between the frame and the macros above it, beside the trg_
# pins, pins towards the trigger unit and the record output registers
set records [take {records 1}]
lassign [size_of $records] width height
set y [expr {($frame_top + $arm_bottom - $height) / 2}]
if {$y - $frame_top < $macro_edge_clearance || $arm_bottom - $y - $height < $macro_edge_clearance} {
  error "the left edge has no room for the record FIFO"
}
place_macro -macro_name [$records getName] -location [list $core_left $y] -orientation MY

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
