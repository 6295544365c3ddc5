==========================================
R041: Wide-notch derivative, placed trials
==========================================

Run R041 took release 1.6's synthesized netlist through the floorplan,
placement and global routing of the derivative (specification section
15) with the plan's settings, in the derivative's build folder and at
its clock of 941 ps. The figures at placement are those of the flow's
own reports after detailed placement, with scan flip-flops, clock gates,
the 5% derates and 28 ps of setup uncertainty in and the clocks still
ideal, and those at global route come from the router's congestion
report.

The first trial had the notch corner at y 69.120 um, the nearest row to
50% of the height. The review of the plan (row R63) showed that this
notch is 0.135 um short of half the height, and the floorplan script now
snaps the corner down, to y 68.850 um. The second trial repeated the run
with that corner, and the table gives both.

.. table:: Placed trials of the derivative

   ==================================== ==================== ====================
   Figure                               First trial          Second trial
   ==================================== ==================== ====================
   notch corner                         (103.464, 69.120)    (103.464, 68.850)
   utilization of the L, start / placed 52.9% / 56.8%        53.0% / 56.9%
   setup slack at SS, 941 ps            +74.2 ps             +64.8 ps
   hold slack, ideal clocks             -7.4 ps              -7.4 ps
   worst unit, setup                    ``u_front`` +74.2 ps ``u_front`` +64.8 ps
   router usage, M2 to M7               17.95%               18.00%
   first-route overflow, tracks         2,299 on 1,343 edges 2,321 on 1,433 edges
   overflow after the router's repair   0                    0
   tightest area                        99% of capacity      98% of capacity
   ==================================== ==================== ====================

Release 1.6's own global route used 17.99% of M2 to M7 with 2,514 tracks
of first-route overflow and none after repair. The macros, the pins and
the rows stood as the plan gives them, and the floorplan check passed
every target on both trials. The picture shows the second trial after
detailed placement, drawn by ``make picture`` and reduced by ``make
derivative_pictures``. The upper-left arm holds Goertzel 0 and the
four histograms, and Goertzel 1, the record FIFO and the frame stand on
the left edge.

.. image:: images/wide_notch_placed.png

The worst units after placement, second trial:

::

   unit            slack ps  endpoint
   u_front             64.8  u_front.g_divider[1].u_divider.second_remainder[8]$_DFFE_PP_/D
   u_mask              65.2  u_mask.u_array.phase_5[125]$_DFF_P_/D
   u_jitter            70.0  u_jitter.u_finish.partial_low[40]$_DFFE_PP_/D
   u_trigger           82.4  u_trigger.u_fifo.stored[8]$_SDFF_PP0_/D

The first trial was also taken through the clock tree, routing and the
hand-off views, and to the sign-off command, to see the outline's effect
before the plan's review. It gave every check of the configuration but
the record check, which needs a run with ``--record``:

::

   PASS  goals        12 of 12 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL trigger_engine_wide_notch (not signed off): 28 passed; failed: record

Its setup slack was +63.2 ps at SS, hold +6.6 ps at FF and +13.2 ps at
SS, the core clock skew 19.9 ps and the static drop 1.85%. The own
checks passed but the mask-alone share: 1,304 hold cells, 97.2% of the
flip-flops behind clock gates, flat timing at the trial top with no
negative slack, and 17.08, 1.61 and 10.72 mW for the three loads (62.8%).
That layout is not the derivative's, since the notch moved after it.

Not run in R041: the bench on the placed netlists, which is release
1.6's, and the power of the placed trials.
