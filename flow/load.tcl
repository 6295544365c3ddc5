# ------------------------------------------------------------------------------
# load.tcl
# Libraries, design and constraints for one layout stage
# ------------------------------------------------------------------------------

set_thread_count $threads

# Corners: the slow one for setup and hold, the fast one for hold. A stage
# that repairs hold names both; one corner alone needs no name.
if {![info exists corners]} {
  set corners slow
}
set corner_codes {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# Libraries of each corner; the macros have a typical view only
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set code  [dict get $corner_codes $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {LVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
  }
  read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
  foreach macro $macro_masters {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}

# Design: a netlist for the first stage, the database of the last one after it
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(FLOW_IN)
  link_design $design
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
