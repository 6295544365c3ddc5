# ------------------------------------------------------------------
# trigger_engine_wide_notch.toml
# Sign-off configuration of the wide-notch derivative
# ------------------------------------------------------------------

include  = ["signoff/trigger_engine_wide_notch.limits.toml", "signoff/trigger_engine.common.toml"]
design   = "design.json"
patience = 3

# Release 1.6's synthesis, laid out in the derivative's outline
[files]
synth = "build/synth/trigger_engine.v"
def   = "build/wide_notch/final/trigger_engine.def"
gds   = "build/wide_notch/final/trigger_engine.gds"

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
# Bench
# ------------------------------------------------------------------

# The fast grade's cases of clock recovery lock, spectrum and mask bounds,
# generated at 9.6 GS/s, run here at 0.833 ns for the mutant and coverage
# checks, since the bench check takes at most twelve runs.
[[extra_bench]]
top       = "trigger_engine_tb"
files     = ["tb/apb_master.sv", "tb/record_monitor.sv", "tb/trigger_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=fast/cdr_lock +period_ns=0.833", "+test=fast/spectrum +period_ns=0.833",
             "+test=fast/mask_bounds +period_ns=0.833"]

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

# The workload run marks its load window
[power]
from_ns = "load_begin_ns"
to_ns   = "load_end_ns"

# ------------------------------------------------------------------
# Goals of the derivative (specification section 15)
# ------------------------------------------------------------------

# Release 1.6's hold margin at FF and SS in both modes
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
