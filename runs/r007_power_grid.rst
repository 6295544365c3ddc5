===================================
R007: M8 straps clear of the stacks
===================================

All 15,783 remaining markers sat at the crossings of the M8 and M9
straps and appeared with a check of the grid alone, before any signal
routing. Each M8 strap lay over a rail of its own net, so the via stacks
that take the M2 rails up to M9 and the strap's own M8 to M9 vias met on
the same crossing with different cut pitches.

The M8 straps now belong to the core grid and lie between two rails,
where no stack lands, with their own vias to M9. A check of the grid
alone, before placement, gave these counts.

.. table:: Grid check

   =========================== ============ ====================
   M8 straps                   Markers      Result
   =========================== ============ ====================
   0.24 um over own-net rail   11,579       cut spacing, step
   0.08 um between rails       5,252        0.04 um from a pad
   0.04 um between rails       0            clean
   0.064 um between rails      0            clean, chosen
   =========================== ============ ====================

On the routed layout the router reports no marker. The sign-off timing
run gave these figures, with clocks, slack and electrical passing.

::

   corner  setup (func)  hold (func and shift)
   SS      +30.3 ps      +25.8 ps
   TT      +179.8 ps     +14.4 ps
   FF      +232.8 ps     +8.4 ps
   clock_skew 22.4 ps, port_skew 11.6 ps, mean latency 214 ps (SS)
