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
