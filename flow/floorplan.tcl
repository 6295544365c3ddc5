# ------------------------------------------------------------------------------
# floorplan.tcl
# L-shaped outline, rows and notch keep-outs
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is the bounding box of the L
set core_right [expr {$die_width  - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# Edges snapped down to the sites and rows, so that the capture block abuts
# the rows and the notch is never smaller than its share
set row_site     [[lindex [$block getRows] 0] getSite]
set site_width   [expr {[$row_site getWidth]  / double($dbu)}]
set row_height   [expr {[$row_site getHeight] / double($dbu)}]
set notch_x      [expr {$die_width  * (1 - $notch_width_share)}]
set notch_y      [expr {$die_height * (1 - $notch_height_share)}]
set notch_left   [expr {$core_margin + floor(($notch_x - $core_margin) / $site_width + 1e-6) * $site_width}]
set notch_bottom [expr {$core_margin + floor(($notch_y - $core_margin) / $row_height + 1e-6) * $row_height}]
puts "notch from x $notch_left um, y $notch_bottom um"

# Placement and routing blockages on every layer
set keepout_left   [expr {$notch_left   - $notch_clearance}]
set keepout_bottom [expr {$notch_bottom - $notch_clearance}]
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_left * $dbu)}] [expr {round($notch_bottom * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}

# Rows stop short of the notch
set keepout_left_dbu   [expr {round($keepout_left * $dbu)}]
set keepout_bottom_dbu [expr {round($keepout_bottom * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom_dbu} {
    continue
  }
  set site   [$row getSite]
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {($keepout_left_dbu - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
