=========================================
R024: Release 1.3, trials of the change
=========================================

Run R024 is the set of trial runs of the hold change on the routed
release 1.2 database (the build of release run R022), with the change
stage and its sign-off configuration as committed in ``1126ce3`` and two
earlier states of the stage. Each trial ran the stage, the release
stages on its database (fill, GDS, views) and the sign-off command. The
change stage itself takes about 15 s, and its own reports list the hold
ends by class on its extraction.

The first state repaired to 6.5 ps, 1.5 ps over the margin, on the belief
that the gap between the stage's extraction and sign-off's came from the
cut resistances that sign-off gives the vias. Setting those resistances
in the database left the layout tool's parasitics unchanged, byte for
byte, so the guard was taken from the comparison of run R023 instead:
sign-off reads the ends near the margin up to 2.5 ps worse, and macro
pins up to 3.7 ps. The stage so repairs to 8 ps. No sign-off ran on the
first state.

.. table:: Hold ends at FF on the change stage's extraction, by class

   ================================== ===== ===== ===== ===== =====
   Ends                               Scan  Macro Data  Other All
   ================================== ===== ===== ===== ===== =====
   release 1.2, below 5 ps            28    2     17    0     47
   release 1.2, below 8 ps            215   5     162   0     382
   after the change, below 8 ps       0     0     0     0     0
   ================================== ===== ===== ===== ===== =====

No end at SS was below 8 ps before or after. The second state tried the
macro clock gates of the three macros with ends below 8 ps, five gates,
kept three, then buffered the rest. Sign-off passed the
frozen check, hold (+6.6 ps at FF) and setup (+38.1 ps), but the core
clock skew rose from 23.8 to 25.2 ps, over the goal of 25 ps:

::

   PASS  frozen       6 of 6 items passed
   clock_skew_ns 0.025204   hold_slack_ns 0.006558   setup_slack_ns 0.038123

The latest register moved from the Goertzel unit to lane 3 of the
histograms (``count_written[7]``, 231.4 ps against 229.5 ps at SS
without derates), whose write clock gate had been made an ICGx8DC. The
wider gate's clock pin loads the branch that also clocks the lane's
registers. The stage now keeps a stronger gate only if the spread of
the core registers' clock arrivals does not grow, and it took that gate
back:

::

   u_mask.u_arming.u_vertices.u_macro_clock.u_icg to ICGx8DC_ASAP7_75t_L: hold 5.5 to 12.7 ps, ...
   u_jitter.g_lane\[3\].u_lane.u_counts.u_read_clock.u_icg to ICGx8DC_ASAP7_75t_L: hold 6.0 to 8.4 ps, ...
   u_jitter.g_lane\[3\].u_lane.u_counts.u_write_clock.u_icg left as it was: hold 8.4 to 12.4 ps,
       setup 382.3 to 372.6 ps, register clock spread 24.3 to 26.2 ps
   u_jitter.g_lane\[2\].u_lane.u_counts.u_write_clock.u_icg left as it was: hold 3.2 to 2.3 ps, ...

The gates of lane 2 read less hold when stronger and were left too. In
the third state, as committed, the repair found 381 ends and inserted
392 buffers, and two more rounds inserted 3 and 1 for one end each that
routing had left just under the target. Sign-off passed every check but
the record, which needs the record run, with all 17 goals. The own
checks passed but the mask-alone power.

.. table:: Release 1.3 trial against release 1.2

   ================================ ================ ================
   Figure                           Release 1.2      Trial, 3rd state
   ================================ ================ ================
   hold slack at FF / SS            +1.1 / +15.6 ps  +5.7 / +19.1 ps
   setup slack at SS                +42.4 ps         +38.1 ps
   core clock skew                  23.8 ps          24.0 ps
   cells added / resized            n/a              396 / 2
   cells moved / removed            n/a              0 / 0
   nets routed again (sign-off)     n/a              810
   hold-buffer cells                1,093            1,489
   flat timing, worst hold at FF    +3.1 ps          +8.1 ps
   power, full / idle / mask alone  18.59 / 2.37 /   18.60 / 2.37 /
                                    11.94 mW         11.95 mW
   ================================ ================ ================

The hold buffers of release 1.3 split into 548 on scan inputs, 525 on
macro pins, 401 on data and 15 others, 396 more than release 1.2, within
the limit of 1,500 by 11 cells. Rerun from the committed scripts, the
change stage wrote the same database byte for byte. The functional
change stage, whose release-cell procedures moved into a file of their
own with this change, is covered in the verification notes (section 7).
