# ------------------------------------------------------------------------------
# settings.tcl
# Layout settings of the trigger engine by stage
# ------------------------------------------------------------------------------

# Lengths in um, times in ps

set design                 trigger_engine
set platform               $::env(PLATFORM_DIR)
set threads                $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set vt_flavours            {L SL R}
set macro_masters          {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeram7_64x28}

# Flops and clock cells stay LVT, SLVT serves logic only. RVT gives just the
# port driver of the constraints. The DC clock gates have a 6.17 fF clock
# pin against 2.27 fF for ICGx1 to ICGx5, on every edge of the tree.
set dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDFL*_ASAP7_75t_*
  SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL
  ICG*DC_ASAP7_75t_L
  *_ASAP7_75t_R
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Bounding box of the L; the upper-right notch holds the ADC capture block
set die_width              196.830
set die_height             131.220
set notch_width_share      0.40
set notch_height_share     0.45
set core_margin            1.080
set notch_clearance        1.000
set site                   asap7sc7p5t
set utilization_target     53

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_channel          10.000
set macro_edge_clearance   2.000
set macro_row_halo         1.080

# Arrangement as groups and counts, taken in name order: the top row runs
# right from the upper-left corner, and the left column runs down from
# below the row's first macro. The record FIFO stands between the lowest
# of them and the frame.
set macro_top_row          {goertzel 2 histograms 4}
set macro_left_column      {}
set macro_column_gap       2.000

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_horizontal   M4
set pin_layer_vertical     M5
set pin_pitch_notch        0.720
set pin_notch_clearance    0.200
set pin_corner_clearance   6.000

# Scan pins spread over the bottom edge of release 1.0's outline, so that a
# wider outline keeps their order among the released APB pins
set scan_pin_span          196.830

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains            32
set scan_chain_limit       700
set scan_apb_chain         0
set scan_gate_cell         AND2x2_ASAP7_75t_L
set scan_flop_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Reordering behind the tree: a link may be captured up to this much later
# than it is launched (ps at FF) without a hold cell, and a hold cell is
# priced as this much wire (um)
set scan_order_allowance   3
set scan_order_price       30

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set tap_cell               TAPCELL_ASAP7_75t_L
set tap_distance           20.000
set rail_width             0.018
set strap_width_m8         0.064
set strap_pitch_m8         4.320
set strap_offset_m8        0.103
set strap_spacing_m8       2.096
set strap_width_m9         0.800
set strap_pitch_m9         7.200
set strap_offset_m9        2.000

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density          0.65

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set port_buffer            BUFx3_ASAP7_75t_L

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
# at 19. The sink slew stays under the 60 ps that sign-off allows. Roots
# and cluster drivers are picked by load, so that the branches behind
# small gates and light clusters get small cells.
set clock_wire_layer       M5
set clock_root_buffer      {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_buffers          {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew         40
set clock_sink_slew        60
set macro_clock_buffer     BUFx8_ASAP7_75t_L

# A macro clock pin is about 25 fF, which the synthesized ICGx1 drives with
# 300 ps of slew; the gate in front of a macro is sized up to stay within
# the sink slew.
set macro_clock_gate       ICGx5_ASAP7_75t_L
set macro_clock_gap        1.000
set unit_gate_pattern      *_gate.u_icg
set unit_gate_depth        3.000
set unit_gate_pitch        1.500

# Lead of each macro's clock over the mean core register at FF (ps), the
# most tree levels that the macro's feed may rise for it, and the most that
# the rise may delay the latest core register (ps at SS)
set macro_clock_lead       20
set macro_clock_levels     2
set macro_clock_slowdown   0.5

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold is kept 4 ps in hand on estimated wires and 8 ps on extracted ones,
# which leaves the 5 ps margin at sign-off, whose extraction reads ends near
# it up to 3.7 ps worse. Ends that meet the margin get no more, because the
# buffers of a wider one were most of the hold cells. Setup is kept 10 ps in
# hand on estimated wires, and the routed stage repairs it up to 20 ps.
set setup_margin           10
set hold_margin            4
set routed_setup_margin    20
set routed_hold_margin     8
set hold_cells             {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals up to M7, since M8 and M9 carry the power grid
set signal_layers          M2-M7
set clock_layers           M4-M7
set route_setup_limit      -20
set macro_pin_strip_layer  M5
set macro_pin_strip_width  0.048

# Most clock drivers that the routed stage resizes to narrow the register
# clock spread, and the levels of the tree above a register that it tries
set clock_trim_moves       40
set clock_trim_levels      3

# Sizes that the trim steps through, the tree's own cells. BUFx5 between
# BUFx4f and BUFx6f drives less than BUFx4f, so a step up onto it made
# leaves later.
set clock_trim_ladders {
  {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set filler_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set picture_width          800

# ------------------------------------------------------------------------------
# Derivative
# ------------------------------------------------------------------------------

# A derivative in another outline overrides some of the values above
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(FLOW_VARIANT).tcl]
}
