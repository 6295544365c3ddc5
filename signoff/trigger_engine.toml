# ------------------------------------------------------------------
# trigger_engine.toml
# Sign-off configuration of the trigger engine
# ------------------------------------------------------------------

include = "signoff/trigger_engine.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/trigger_engine.v"
def   = "build/final/trigger_engine.def"
gds   = "build/final/trigger_engine.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trigger_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trigger_engine_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.hs_req", "u_regs.hs_ack", "u_regs.irq_level"]
reason = "handshake request and acknowledge levels and the interrupt level"
