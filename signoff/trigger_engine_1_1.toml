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

# From the comparison of the two syntheses: 1,337 new cells (207 flops,
# 7 gates, 1,123 gates of logic), 13 spare groups of 12 cells, and a
# fifth of the new logic again for repair and hold buffers. The removed
# cells are the release read multiplexer's gates that the new one does
# not reuse, 555 by the change stage's sweep. Each new cell brings about
# 1.6 nets, and the router moves some release nets beside them.
[[goal]]
figure = "cells_added"
max    = 1800

[[goal]]
figure = "cells_removed"
max    = 600

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4000
