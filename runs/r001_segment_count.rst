============================================
R001: Segment count from the first synthesis
============================================

The segment count S sets the size of the mask comparator array, and the
specification asks for the value of 4, 8 or 16 that brings the block
nearest 50,000 cells. The full RTL was synthesized at the slow corner
with LVT cells, clock-gate inference and kept registers, once for each
value, with the same constraints.

.. table:: Synthesis by segment count

   ==== ======= ========= ========== =====================
   S    Cells   Registers Area (um2) Clock of 941 ps
   ==== ======= ========= ========== =====================
   4    55,767  8,750     10,686     met, 12 ps to spare
   8    61,696  9,232     11,427     met, 10 ps to spare
   16   67,772  10,114    12,581     met, 7 ps to spare
   ==== ======= ========= ========== =====================

Area includes the 2,742 um2 of the nine macros. S = 4 is the nearest to
50,000 cells and was chosen. The block stays above the plan at every
value: each of the 64 bound evaluators takes about 500 cells (a 13 x 7
multiply folded into one signed sum, the segment multiplexers and the
range pre-test), so the mask unit alone is about 37,000 cells at S = 4,
well over the planned half of the block. The locked ceiling is 100,000
cells, and the synthesized netlist may hold 1.5 times the planned count.

The synthesis of the integrated RTL at S = 4 that the outline was derived
from gave 57,453 cells and 10,947 um2 (run R003).
