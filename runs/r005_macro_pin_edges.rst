======================================
R005: Router markers at SRAM pin edges
======================================

The 602 M4 markers of R004 lay only at the pin edges of histogram
lanes 0 and 2. Their 18.36 um step is 382.5 M5 tracks, so every other
macro of the row falls on a phase where an M5 track runs 4 nm inside
the 24 nm pins. The router drops a VIA45 there, and its M4 enclosure
comes 21 nm from the macro's own supply pin ends. No channel width puts
all six macros of the arm on a good phase.

An M5 keep-out one track (48 nm) wide along each SRAM pin edge during
detailed and ECO routing took the M4 markers from 602 to 0 on the same
global route. The keep-outs are removed after routing; a first try that
left them in the DEF made the floorplan check take one of them for the
notch.
