============================
R002: First placement, S = 8
============================

The first complete placement ran at S = 8 on an outline of 202.12 x
134.73 um derived from its synthesis (11,461 um2 of cells and macros,
53.0% of the L-shaped core). It reached detailed placement with the
scan flops swapped in and 32 chains stitched by location.

::

   worst slack max 47.8
   tns max 0.0
   worst slack min -7.5

Every unit met the ideal-clock setup target with about 45 ps to spare
(mask 47.8 ps, jitter unit 48.0 ps, front end 48.4 ps); no long path had
to go back to the RTL. The hold misses are on APB input paths and are
left to repair after the clock tree. SLVT stayed at 3.3% of cells and
97.6% of the flops sat behind clock gates.

The segment count then moved to 4 (R001), so the outline had to be
derived again (R003).
