# ------------------------------------------------------------------------------
# release_cells.tcl
# Release cells under a change of the routed layout
# ------------------------------------------------------------------------------

# Master, place, status and dont_touch flag of every release cell, and
# the release nets, taken before the change
proc record_release {} {
  global block release release_nets
  set release [dict create]
  foreach inst [$block getInsts] {
    dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  set release_nets [dict create]
  foreach net [$block getNets] {
    dict set release_nets [$net getName] 1
  }
}

# Release cells are locked, taps and macros too, so only new cells move
proc lock_release {lock} {
  global block release
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release $name]} {
      continue
    }
    set status [lindex [dict get $release $name] 2]
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
    }
  }
}

# Release cells are not resized or removed by a repair, which may add
# buffers on any net, and with nets set the release nets are not touched
# either. Released, each cell gets its own flag back, so that the spare
# cells stay dont_touch.
proc hold_release {flag {nets 0}} {
  global block release release_nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name]} {
      $inst setDoNotTouch [expr {$flag || [lindex [dict get $release $name] 3]}]
    }
  }
  if {$nets} {
    foreach net [$block getNets] {
      if {[dict exists $release_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch $flag
      }
    }
  }
}

# Cells added, hold buffers among them, and release cells moved, resized
# or removed
proc change_counts {} {
  global block release
  set counts  [dict create added 0 hold_buffers 0 moved 0 resized 0 removed 0]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $release $name]} {
      dict incr counts added
      if {[string match HB* [[$inst getMaster] getName]]} {
        dict incr counts hold_buffers
      }
      continue
    }
    lassign [dict get $release $name] cell location
    if {$location ne [$inst getLocation]} {
      dict incr counts moved
    }
    if {$cell ne [[$inst getMaster] getName]} {
      dict incr counts resized
    }
  }
  foreach name [dict keys $release] {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

# The router's report of a changed layout must hold no violation
proc router_clean {report} {
  set handle  [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  if {$markers} {
    error "the router left $markers violations, see $report"
  }
}
