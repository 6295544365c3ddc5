# ------------------------------------------------------------------------------
# timing_hook.tcl
# laypnr settings for reading timing as sign-off does
# ------------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together by default, which speeds up early edges. Sign-off times them one
# by one: on release 1.2 the default moved hold on the same path by up to
# 14 ps at SS between the trial top and the block alone.
set_joint_inputs 0
