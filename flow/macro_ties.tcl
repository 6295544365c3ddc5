# ------------------------------------------------------------------------------
# macro_ties.tcl
# One tie cell for each macro and constant
# ------------------------------------------------------------------------------

# The write masks of the register files are tied high and the unused data
# bits of the histogram memories low. Left to the repair, each of these 480
# pins gets a tie cell of its own. One tie beside each macro's pin edge
# serves all its pins of one value, and its net is kept from the repair.
source [file join [file dirname [info script]] clock_nets.tcl]

set tie_count 0
set old_ties  {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set constants [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
      dict lappend constants [[$driver getMaster] getName] $iterm
      lappend old_ties $driver
    }
  }

  dict for {master iterms} $constants {
    set value [expr {[string match TIEHI* $master] ? "high" : "low"}]
    set tie   [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $master] "[$macro getName]_tie_$value"]
    set net   [odb::dbNet_create $block "[$macro getName]_tied_$value"]
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    set sum_y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr sum_y $pin_y
    }
    beside_pin $tie $macro $pin_x [expr {$sum_y / [llength $iterms]}]
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr tie_count
  }
}

# The synthesized ties that now drive nothing
set removed 0
foreach tie [lsort -unique $old_ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set tie_net $net
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr removed
  }
}
puts "macro tie cells: $tie_count, synthesized ties removed: $removed"
