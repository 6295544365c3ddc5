==================================
R004: First clock tree and routing
==================================

The first pass from the placed database through the clock tree, global
and detailed routing and the ECO stage reached a routed layout with no
overflow and timing met at the flow's own estimate.

.. table:: Stages

   ============== ======== ========= ======== ===============================================
   Stage          WNS (ps) Hold (ps) Overflow Note
   ============== ======== ========= ======== ===============================================
   clock tree     +43.3    +9.9      n/a      insertion 229 to 247 ps at SS, skew 17.5 ps
   global route   +24.8    +10.0     0        19% of the tracks, 1,280 more hold buffers
   detailed route +39.7    +9.0      n/a      16,385 router markers
   ECO            +39.7    +9.0      n/a      nothing to repair
   ============== ======== ========= ======== ===============================================

Before this run the SRAM clock pins were hung straight on the nearest
leaf net of the tree. The Goertzel macros were then clocked at 417 ps
against 230 to 247 ps for the flops, which took 6,251 hold buffers.
Each macro now gets its own leaf buffer beside its clock pins, fed from
the parent net of the nearest leaf, which brought the hold buffers to
4,444, and freeing the delay cells for hold repair brought them to
2,486 (1.5% of the area). Hold is repaired with ``scan_en`` free so that
the shift paths are padded as well.

Of the 16,385 router markers, 15,783 lie in the power grid (12,660 V8
cut spacing, 2,150 M8 minimum step, 973 M8 spacing, supply nets only)
and 602 on M4 at the pin edges of two histogram macros (R005). The grid
markers were solved in R007.

The sign-off timing run on this layout passed slack and clocks
(setup +38.0 ps and hold +26.8 ps at SS, hold +8.9 ps at FF, skew 27.1 ps)
and failed ``electrical``: 38 ports met logic without a buffer (R006).
