# ------------------------------------------------------------------
# trigger_engine_1_1.toml
# Sign-off configuration of release 1.1, the hit counter change
# ------------------------------------------------------------------

include  = ["signoff/trigger_engine.limits.toml", "signoff/trigger_engine.common.toml",
            "signoff/trigger_engine_1_1.frozen.toml"]
design   = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/trigger_engine.v"
def   = "build/eco/final/trigger_engine.def"
gds   = "build/eco/final/trigger_engine.gds"

# ------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------

# The exceptions, which the change stage writes and the included file
# holds, are the gates of the read multiplexer that the new one leaves
# without a load, the new registers and gates, and the spare cells. The
# new clock gates and spare flops take clock from leaves of the release
# tree.
[frozen]
start  = "build/final/trigger_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the hit counters to the routed release 1.0 layout as a functional change"

# The committed exceptions are those of the change as built
[[rebuilt]]
committed = "signoff/trigger_engine_1_1.frozen.toml"
built     = "build/eco/reports/frozen_except.toml"

# ------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0
