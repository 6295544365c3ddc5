# ------------------------------------------------------------------------------
# corner_libraries.tcl
# Cell and macro libraries of one corner
# ------------------------------------------------------------------------------

# The macros have a typical view only
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
