# ------------------------------------------------------------------------------
# picture.tcl
# Picture of the placed layout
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

# Cells, macros and pins; the supply and signal wires would hide them
save_image -width 1800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(FLOW_IMAGE)
