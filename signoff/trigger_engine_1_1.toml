# ------------------------------------------------------------------
# trigger_engine_1_1.toml
# Sign-off configuration of release 1.1, the hit counter change
# ------------------------------------------------------------------

include  = ["signoff/trigger_engine.limits.toml", "signoff/trigger_engine.common.toml"]
design   = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/trigger_engine.v"
def   = "build/eco/final/trigger_engine.def"
gds   = "build/eco/final/trigger_engine.gds"

# ------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------

# The change removes the fill, which is placed again around the new
# cells, and the gates of the read multiplexer that the new one leaves
# without a load. The new clock gates take clock from leaf nets of the
# release tree.
[frozen]
start  = "build/final/trigger_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*", "u_hits.*", "eco_cell_*"]
reason = "release 1.1 adds the hit counters to the routed release 1.0 layout as a functional change"

# ------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0
