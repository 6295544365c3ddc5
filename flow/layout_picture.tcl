# ------------------------------------------------------------------------------
# layout_picture.tcl
# Picture of the routed layout for the README
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and signal wires; the supply straps would cover them
save_image -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
