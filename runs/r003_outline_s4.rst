======================
R003: Outline at S = 4
======================

With four segments the synthesis gave 10,947 um2 of cells and macros,
so the outline was scaled to keep the starting utilization at 53%: a
196.83 x 131.22 um bounding box with the notch at 40% of the width and
45% of the height, the macros and pins placed by the same scripts.

::

   PASS utilization: 53.5 % of the L core (20616 um2) as synthesized, 57.5 % placed
   PASS threshold mix: 0.8 % SLVT of 58964 cells, limit 28 %
   PASS chain length: 91 to 289 flops, limit 700
   worst slack max 43.1
   tns max 0.0
   worst slack min -7.4

.. table:: Before and after

   ============================ ========== ==========
   Figure                       R002 (S=8) R003 (S=4)
   ============================ ========== ==========
   Placed cells                 not kept   58,964
   Worst setup slack (ps)       +47.8      +43.1
   Utilization, synthesized     53.0%      53.5%
   Utilization, placed          57.1%      57.5%
   SLVT share                   3.3%       0.8%
   Flops behind clock gates     97.6%      97.5%
   ============================ ========== ==========

The worst path now runs from the record window counter through the bin
update count into the register file's 32-bit counter (u_regs, +58.9 ps
with the jitter unit's own paths at +43.1 ps), which leaves about 45 ps
for the clock tree and routing at the slow corner. All floorplan and scan
targets pass.
