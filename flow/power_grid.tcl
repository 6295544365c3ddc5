# ------------------------------------------------------------------------------
# power_grid.tcl
# Well taps and the M1/M2, M8/M9 power grid
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 along the rows, straps on M8 and M9 only, so that M3 to
# M7 stay free for signals. The M2 rails cross the upright M9 straps, which
# take them by via stacks; the block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset $strap_offset_m9
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' cuts stand 0.114 um apart and at most four abreast, since
# denser V6 arrays break the cut spacing and a full-width M7 pad breaks the
# layer's 0.64 um maximum width.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# The M8 straps lie between two rails, clear of the via stacks that take the
# rails up to M9, and meet the M9 straps with vias of their own.
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 \
  -offset $strap_offset_m8 -spacing $strap_spacing_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supply pins run across them on M4 and meet the M9 straps above,
# which are close enough for both nets to cross the narrowest macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
