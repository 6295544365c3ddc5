# ------------------------------------------------------------------
# trigger_engine.common.toml
# Sign-off settings shared by both speed grades
# ------------------------------------------------------------------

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
from   = ["u_apb.hs_req", "u_regs.hs_ack", "u_regs.irq_level", "u_core_reset.stage[2]"]
reason = "handshake request and acknowledge levels, the interrupt level and the core reset level"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hs_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "held while the request is raised; the core captures them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hs_err", "u_regs.hs_rdata"]
reason = "held while the acknowledge is raised; the APB side takes them only after its synchronized acknowledge"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "transfers are whole words, and no register or vertex word uses write data bits 31:28"
