# ------------------------------------------------------------------------------
# clock_nets.tcl
# Queries on clock nets, their sources and leaf buffers
# ------------------------------------------------------------------------------

# Leaf nets below a source, through the tree's buffers
proc leaf_nets {net} {
  set leaves {}
  set nets   [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match SDF* [$master getName]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate of a macro drives nothing but macro clock pins
proc drives_macro {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# A source is a port name or an instance and pin name
proc source_of {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$driver getName] [[$iterm getMTerm] getName]]
    }
  }
}

proc source_net {source} {
  set block [ord::get_db_block]
  if {[llength $source] == 2} {
    return [[[$block findInst [lindex $source 0]] findITerm [lindex $source 1]] getNet]
  }
  return [[$block findBTerm $source] getNet]
}

# The net that feeds the leaf buffer of a source nearest to a point
proc nearest_feed {top x y} {
  set feed     $top
  set distance inf
  foreach leaf [leaf_nets $top] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$gap < $distance} {
      set feed     [[$driver findITerm A] getNet]
      set distance $gap
    }
  }
  return [list $feed $distance]
}

# Beside a macro's pin edge, outside the macro
proc beside_pin {inst macro pin_x pin_y} {
  global dbu macro_clock_gap
  set gap [expr {round($macro_clock_gap * $dbu)}]
  set width [[$inst getMaster] getWidth]
  if {[[$macro getBBox] xMax] - $pin_x < $pin_x - [[$macro getBBox] xMin]} {
    set offset $gap
  } else {
    set offset [expr {-$gap - $width}]
  }
  $inst setLocation [expr {$pin_x + $offset}] $pin_y
  $inst setPlacementStatus PLACED
}

# The net some levels of tree buffers above a net, no higher than its source
proc feed_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
