# ------------------------------------------------------------------------------
# trial_top_1200_func.sdc
# Functional mode constraints of the trial top at 1.2 GHz
# ------------------------------------------------------------------------------

# Times in ps, loads in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period  833 [get_ports clk]
create_clock -name apb_pclk -period 8000 [get_ports apb_pclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The engine's SRAM macros come with a typical view only, as in its own
# constraints
set sram_cells [get_lib_cells {*/fakeregfile_* */fakeram7_* */fakeram_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk}]

# The engine's functional mode
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Crossings inside the engine
# ------------------------------------------------------------------------------

# The engine's own bound on its crossings between the asynchronous clocks,
# which the chip applies as the integration notes give it
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
