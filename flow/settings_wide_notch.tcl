# ------------------------------------------------------------------------------
# settings_wide_notch.tcl
# Outline and macros of the wide-notch derivative
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 511 rows by 3832 sites; the notch is half the width and half the height
set die_width              206.928
set die_height             137.970
set notch_width_share      0.50
set notch_height_share     0.50

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The upper-left arm takes five macros with their channels, so the second
# Goertzel state memory stands below the first on the left edge
set macro_top_row          {goertzel 1 histograms 4}
set macro_left_column      {goertzel 1}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The earliest registers hang on BUFx4f leaf drivers behind ICGx1 gates,
# the smallest cells of the release's ladders, and the latest lie five
# levels below their unit gate, so the trim steps down to BUFx3 and up
# through five levels
set clock_trim_levels      5
set clock_trim_ladders {
  {BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
