# ------------------------------------------------------------------
# trigger_engine_1_3.toml
# Sign-off configuration of release 1.3, the hold change
# ------------------------------------------------------------------

include  = ["signoff/trigger_engine.limits.toml", "signoff/trigger_engine.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/trigger_engine.v"
def   = "build/hold_change/final/trigger_engine.def"
gds   = "build/hold_change/final/trigger_engine.gds"

# ------------------------------------------------------------------
# Frozen release 1.2 layout
# ------------------------------------------------------------------

# The change adds hold buffers and strengthens macro clock gates in place,
# so every release 1.2 cell keeps its place and every register its name
[frozen]
start  = "build/final/trigger_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
reason = "release 1.3 restores the hold margin on the routed release 1.2 layout as a timing change"

# ------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------

# Hold margin at FF and SS in both modes, 5 ps as the specification
# derives it from flat timing at the trial top (section 11.2)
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

# Setup at SS, +42.4 ps in release 1.2, with no margin given away
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

# Core clock skew at SS, 23.8 ps in release 1.2
[[goal]]
figure = "clock_skew_ns"
max    = 0.025

# From the ends under the stage's target on release 1.2 (382 at FF, about
# one buffer each), with room for a second round; the macro clock gates
# are the only resized cells
[[goal]]
figure = "cells_added"
max    = 450

[[goal]]
figure = "cells_resized"
max    = 11

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Each buffer splits one net in two, and the router moves some release
# nets beside them
[[goal]]
figure = "nets_rerouted"
max    = 2000
