# ------------------------------------------------------------------------------
# clock_trim.tcl
# Leaf drivers resized to narrow the register clock spread
# ------------------------------------------------------------------------------

# Sourced by the routed stage on extracted wires, since routing adds some
# picoseconds to the tree's own skew that the tree builder cannot see. A
# driver of the latest register's clock, its leaf driver first and then
# those above it, is sized up a step, and one of the earliest register's
# down, while the spread of the register clock arrivals at SS narrows; a
# step that does not narrow it is taken back.
# The steps are the ladders of the settings.

set register_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend register_clock_pins $pin
  }
}

proc clock_extremes {} {
  global register_clock_pins
  set early_time inf
  set late_time  -inf
  foreach pin $register_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $early_time} {
      set early_time $arrival
      set early      $pin
    }
    if {$arrival > $late_time} {
      set late_time $arrival
      set late      $pin
    }
  }
  list $early $late [expr {$late_time - $early_time}]
}

# The next size of a cell in its ladder, or nothing at the end
proc next_size {master step} {
  global clock_trim_ladders
  regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} $master all size library
  foreach ladder $clock_trim_ladders {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0} {
      set next [lindex $ladder [expr {$index + $step}]]
      if {$next ne "" && $index + $step >= 0} {
        return ${next}_$library
      }
    }
  }
  return ""
}

# Drivers of a register's clock, from its leaf up through the tree
proc clock_drivers {pin levels} {
  set drivers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend drivers $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $drivers
}

set trimmed {}
set held    {}
lassign [clock_extremes] early late spread
set first_spread $spread
while {[llength $trimmed] < $clock_trim_moves} {
  set moved 0
  foreach {pin step} [list $late 1 $early -1] {
    foreach driver [clock_drivers $pin $clock_trim_levels] {
      set key [list [$driver getName] $step]
      if {$key in $held} {
        continue
      }
      set master [[$driver getMaster] getName]
      set size   [next_size $master $step]
      if {$size eq ""} {
        lappend held $key
        continue
      }
      $driver swapMaster [odb::dbDatabase_findMaster [ord::get_db] $size]
      lassign [clock_extremes] next_early next_late next_spread
      if {$next_spread < $spread - 0.1} {
        lassign [list $next_early $next_late $next_spread] early late spread
        lappend trimmed $driver
        set moved 1
        break
      }
      $driver swapMaster [odb::dbDatabase_findMaster [ord::get_db] $master]
      lappend held $key
    }
    if {$moved} {
      break
    }
  }
  if {!$moved} {
    break
  }
}
puts [format "clock trim: %d drivers resized, register clock spread %.1f to %.1f ps at SS with derates" \
  [llength [lsort -unique $trimmed]] $first_spread $spread]
