# ------------------------------------------------------------------------------
# trigger_engine_1200_shift.sdc
# Scan shift mode constraints of the 1.2 GHz grade
# ------------------------------------------------------------------------------

# Times in ps, loads in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so their own arcs get 10%.
set sram_cells [get_lib_cells {*/fakeregfile_* */fakeram7_* */fakeram_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds the scan enable high, so every flop loads its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_pclk]

# Core clock ports, with chains 1 to 31
set core_in  {smp_data[*] smp_valid trg_sync trg_rec_ready}
set core_out {trg_out trg_rec_valid trg_rec_data[*]}
for {set chain 1} {$chain < 32} {incr chain} {
  lappend core_in  "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 4000 [get_ports $core_in]
set_input_delay  {*}$core -min    0 [get_ports $core_in]
set_output_delay {*}$core -max 4000 [get_ports $core_out]
set_output_delay {*}$core -min    0 [get_ports $core_out]

# APB clock ports, with chain 0
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[0]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[0]}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min    0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min    0 $apb_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and apb_presetn are asynchronous and enter reset synchronizers of three
# and two stages. The wire to the first stage is bounded to one core period so
# that the release is seen at a known edge; hold does not apply to it. The
# zero input delays only start the bounded paths.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb  0 [get_ports apb_presetn]
set resets [get_ports {rst_n apb_presetn}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ------------------------------------------------------------------------------

# The chains never mix the clocks, and the functional crossings keep the bound
# of the functional mode: one core period on every path between the two
# asynchronous clocks, and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
