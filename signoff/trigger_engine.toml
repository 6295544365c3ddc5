# ------------------------------------------------------------------
# trigger_engine.toml
# Sign-off configuration of the trigger engine
# ------------------------------------------------------------------

include = ["signoff/trigger_engine.limits.toml", "signoff/trigger_engine.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/trigger_engine.v"
def   = "build/final/trigger_engine.def"
gds   = "build/final/trigger_engine.gds"

# ------------------------------------------------------------------
# Release 1.2 against release 1.1 (run R017)
# ------------------------------------------------------------------

# Core clock skew at SS, 45.2 ps in release 1.1
[[goal]]
figure = "clock_skew_ns"
max    = 0.025

# Setup slack at SS, +26.6 ps in release 1.1, with no margin given away
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020
