# ------------------------------------------------------------------
# trigger_engine_1200.toml
# Sign-off configuration of the 1.2 GHz speed grade
# ------------------------------------------------------------------

include  = ["signoff/trigger_engine_1200.limits.toml", "signoff/trigger_engine.common.toml"]
design   = "design_1200.json"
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
sdc  = ["constraints/trigger_engine_1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trigger_engine_1200_shift.sdc"]

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

# The design description of this grade runs the power loads, clock
# recovery lock, spectrum and mask bounds on cases generated at 9.6 GS/s.
# The standard grade's cases of the last three run here too, for the
# mutant and coverage checks, since the bench check takes at most twelve
# runs.
[[extra_bench]]
top       = "trigger_engine_tb"
files     = ["tb/apb_master.sv", "tb/record_monitor.sv", "tb/trigger_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=cdr_lock", "+test=spectrum", "+test=mask_bounds"]

# The handshake bench counts the wait states of APB transfers and checks
# their outcomes around each reset, at this grade's clock
[[extra_bench]]
top       = "handshake_tb"
files     = ["tests/handshake/handshake_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=transfer_timing", "+test=apb_reset_timing", "+test=core_reset_abandon"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The fast grade's workload, generated at 9.6 GS/s with that grade's
# NCO_FREQ, at the grade's clock. Its load window is marked by the run.
[power]
workload = "+test=fast/workload +period_ns=0.833"
from_ns  = "load_begin_ns"
to_ns    = "load_end_ns"

# ------------------------------------------------------------------
# Goals of release 1.5 (specification section 13)
# ------------------------------------------------------------------

# Hold margin at FF and SS in both modes, as in releases 1.3 and 1.4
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

# The routed stage's setup margin of 20 ps, above the +10 ps asked of the
# fast grade
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

[[goal]]
figure = "clock_skew_ns"
max    = 0.025
