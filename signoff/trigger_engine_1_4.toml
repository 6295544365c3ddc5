# ------------------------------------------------------------------
# trigger_engine_1_4.toml
# Sign-off configuration of release 1.4, the metal change
# ------------------------------------------------------------------

include  = ["signoff/trigger_engine.limits.toml", "signoff/trigger_engine.common.toml"]
design   = "build/metal_change/design.json"
patience = 3

# The patched RTL, resynthesized, is the reference of the equivalence check
[files]
synth = "build/metal_change/synth/trigger_engine.v"
def   = "build/metal_change/final/trigger_engine.def"
gds   = "build/metal_change/final/trigger_engine.gds"

# ------------------------------------------------------------------
# Frozen release 1.3 layout
# ------------------------------------------------------------------

# Signals route on M1 to M7, so the power layers M8 and M9 and the vias
# V7 and V8 between them and M7 hold only the grid
[frozen]
start  = "build/hold_change/final/trigger_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 adds the trigger interrupt on spare cells of the routed release 1.3 layout by metal alone"

# ------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Hold margin of release 1.3 at FF and SS in both modes (specification
# section 11.2)
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.005

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

[[goal]]
figure = "clock_skew_ns"
max    = 0.025

# The 26 nets of the mapping, four more for spare cells put in for hold,
# and 10 for the router's neighbours (specification section 12.6)
[[goal]]
figure = "nets_rerouted"
max    = 40
