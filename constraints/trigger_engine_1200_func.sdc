# ------------------------------------------------------------------------------
# trigger_engine_1200_func.sdc
# Functional mode constraints of the 1.2 GHz grade
# ------------------------------------------------------------------------------

# Times in ps, loads in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period  833 [get_ports clk]
create_clock -name apb_pclk -period 8000 [get_ports apb_pclk]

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

# The functional mode holds the scan enable low, which also holds the scan
# outputs at 0; the path from the enable through their gates is never timed.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_pclk]

# Samples from the capture block in the notch
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -max 330 $samples
set_input_delay {*}$core -min   0 $samples

# Acquisition controller
set controller_in  [get_ports {trg_sync trg_rec_ready}]
set controller_out [get_ports {trg_out trg_rec_valid trg_rec_data[*]}]
set_input_delay  {*}$core -max 470 $controller_in
set_input_delay  {*}$core -min   0 $controller_in
set_output_delay {*}$core -max 470 $controller_out
set_output_delay {*}$core -min   0 $controller_out

# APB
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min    0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min    0 $apb_out

# Scan, chain 0 on apb_pclk and chains 1 to 31 on clk
set core_scan_in  scan_en
set core_scan_out {}
for {set chain 1} {$chain < 32} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 470 [get_ports $core_scan_in]
set_input_delay  {*}$core -min   0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min   0 [get_ports $core_scan_out]
set_input_delay  {*}$apb  -max 470 [get_ports {scan_in[0]}]
set_input_delay  {*}$apb  -min   0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb  -max 470 [get_ports {scan_out[0]}]
set_output_delay {*}$apb  -min   0 [get_ports {scan_out[0]}]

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

# Request, acknowledge, core reset and interrupt cross as levels into two-stage
# synchronizers, and address, write data and read data are held stable while the
# qualifying level crosses. One core period bounds every crossing path, so held
# data settles before the first synchronized edge that can take it. Hold does
# not apply between the asynchronous clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
