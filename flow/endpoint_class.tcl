# ------------------------------------------------------------------------------
# endpoint_class.tcl
# Class of a timing endpoint by cell and pin
# ------------------------------------------------------------------------------

# A macro pin, a scan input, a flop's data input, or any other check such
# as a clock gate's enable
proc endpoint_class {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fake* $cell]} {
    return macro
  } elseif {$name eq "SI"} {
    return scan
  } elseif {$name eq "D"} {
    return data
  }
  return other
}
