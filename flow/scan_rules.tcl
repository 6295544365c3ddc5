# ------------------------------------------------------------------------------
# scan_rules.tcl
# Clock domains and synchronizers of the scan flops
# ------------------------------------------------------------------------------

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set port [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
          set port [clock_port [[$inst findITerm A] getNet]]
        }
      }
    }
  }
  set clock_of($net) $port
  return $port
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A chain must not end inside a synchronizer, whose stages but the last feed
# only the next stage: the scan output gate would hang on the crossing. A
# flop that takes data from the other clock or a reset pin, or from such a
# flop, moves away from the end.

# Ports and flops within a few gates before the data pin
proc sources {inst levels} {
  set nets  [list [[$inst findITerm D] getNet]]
  set found [dict create ports {} flops {}]
  set seen  {}
  for {set level 0} {$level < $levels && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        dict lappend found ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[string match SDFH* [$master getName]]} {
          dict lappend found flops $driver
        } elseif {![$master isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc receives_crossing {inst} {
  set own   [clock_port [[$inst findITerm CLK] getNet]]
  set found [sources $inst 8]
  foreach port [dict get $found ports] {
    if {$port in {rst_n apb_presetn}} {
      return 1
    }
  }
  foreach flop [dict get $found flops] {
    if {[clock_port [[$flop findITerm CLK] getNet]] ne $own} {
      return 1
    }
  }
  return 0
}

proc in_synchronizer {inst} {
  if {[receives_crossing $inst]} {
    return 1
  }
  foreach flop [dict get [sources $inst 3] flops] {
    if {[receives_crossing $flop]} {
      return 1
    }
  }
  return 0
}
