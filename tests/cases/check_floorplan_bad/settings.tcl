# ------------------------------------------------------------------------------
# settings.tcl
# Layout settings that go with the bad placement
# ------------------------------------------------------------------------------

set core_margin            1.080
set utilization_target     53
set signal_layers          M2-M7
set clock_layers           M4-M7
set scan_chains            32
