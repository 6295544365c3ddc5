=====================================
R031: Release 1.5, trials at 833 ps
=====================================

Run R031 is five trials of the release 1.5 sources at the fast grade's
clock of 833 ps, each taken through the layout stages of the flow with
the fast grade's constraints on 4 threads, in build folders of their
own. They decided how the layout is synthesized and how much hold margin
its routed stage keeps (specification section 13.2). The sources are
those of commit ``6d57215``, release 1.4's function in the RTL.

Trial A synthesized the sources as release 1.4 was synthesized, at
941 ps and default effort, and placed the netlist at 833 ps. Its
stitched placement, timed by ``flow/grade_trial.tcl`` before any setup
repair, had 122 setup ends below 0 ps, all at flip-flop data inputs:

::

   unit                               class    ends     worst
   u_front.u_interpolator             data       13     -24.2
   u_front.u_recovery                 data       17     -26.1
   u_jitter.u_finish                  data       31     -35.9
   u_jitter.u_goertzel0               data       12     -16.2
   u_jitter.u_goertzel1               data       15     -21.3
   u_mask.u_arming                    data        5     -17.2
   u_mask.u_array                     data       14     -31.1
   u_trigger.u_fifo                   data        8     -92.1
   u_front.g_divider[1]               data        2     -23.8
   u_front.g_divider[2]               data        4      -9.3
   u_front.g_divider[3]               data        1      -4.0
   total                                        122     -92.1

The placement's repair closed them all (+24.3 ps), but the global route
stage stopped on 57 ends at -20.9 ps. The worst path ran from a segment
register of a bound evaluator through a chain of FAx1, OA332 and AO331
cells into its compare register, the evaluator's multiply and compare as
synthesis had built them for 941 ps.

Trial B synthesized at 833 ps and default effort. It routed with
+24.1 ps on the flow's extraction, and the sign-off command's ``slack``
check read +32.0 ps of setup and +1.6 ps of hold at 833 ps. Its
synthesized area, 11,290 um2 against 11,071 um2 at 941 ps, put the
starting utilization at 55.1%, and the floorplan check failed it against
53% with its margin of 2 points. Trial C synthesized at 833 ps and high
effort (11,191 um2, 54.7%) and routed with +23.3 ps, 1,071 hold cells
and 8.6% SLVT cells. The ``slack`` check read +33.9 ps of setup and
+0.9 ps of hold at FF, at a write-data pin of the frame memory.

Trials D and E repeated the routed stage of trial C with its hold margin
on extracted wires raised from 3 ps to 8 ps and to 10 ps. The table
gives the figures, trial A's setup at global route, where it stopped.
Trial E's hold cells break the limit of 1,500, so the flow keeps 8 ps.

.. table:: Trials of R031

   ====== ================= =========== ========= ============ ========== ===========
   Trial  Synthesis         Routed hold Setup at  Hold at FF   Hold cells Utilization
                            margin      833 ps    (sign-off)              at start
   ====== ================= =========== ========= ============ ========== ===========
   A      941 ps, default   3 ps        -20.9 ps  n/a          n/a        54.1%
   B      833 ps, default   3 ps        +32.0 ps  +1.6 ps      1,117      55.1%
   C      833 ps, high      3 ps        +33.9 ps  +0.9 ps      1,071      54.7%
   D      833 ps, high      8 ps        +33.9 ps  +5.1 ps      1,375      54.7%
   E      833 ps, high      10 ps       n/a       n/a          1,674      54.7%
   F      D, RTL of R52     8 ps        n/a       n/a          1,554      54.7%
   ====== ================= =========== ========= ============ ========== ===========

Trial F took the RTL change of review row R52, which sums the record
FIFO's counts for both values of ``trg_rec_ready`` ahead of time, through
trial D's flow. It routed with +22.7 ps of setup and 8.0 ps of hold on
the flow's extraction, and the hold-buffer check failed it:

::

   class                     cells chains  mixed
   scan input                  580    542      7
   macro pin                   578    442      0
   data                        386    288      0
   other                        10      9      0
   total                      1554   1281      7
   FAIL hold_buffers: 1554 hold-buffer cells, limit 1500

Against trial D the scan-input class rose by 175 cells and the data class
by 83. The change touches neither, and a hold timing of the placed scan
inputs before any repair showed the cause: most scan links keep 10 to
20 ps of hold at FF, and the share below 8 ps moved from 407 links in
trial D to 554 in trial F with the new placement. Three trials on trial
F's sources looked for hold cells to take off:

* Trial G recovered power after the clock tree's setup repair, keeping
  30 ps of setup, so that swapped cells off the critical paths would go
  back to LVT. The tree stage still added 1,073 hold cells, and the
  layout ended with 1,567.
* Trial H repaired hold to 8 ps before routing as well, in place of
  4 ps. The tree stage added 1,468 cells and the layout ended with
  1,717, since the estimated wires read hold worse than the extraction.
* Trial I repaired to 0 ps before routing and left the 8 ps to the routed
  stage, which then added 558 cells. The layout ended with 1,535.
* Trial M let the macro clocks move up three levels of the tree, with
  1 ps of slowdown allowed at the latest core register, so that the SRAM
  inputs would need less hold. Only four of the 15 macro gates moved
  further, the tree stage added 1,040 cells and the global route 184, and
  the routed design missed setup by 2.5 ps of its 20 ps margin before
  the routed stage. The run was stopped there.

The RTL change is therefore not made, and the release keeps trial D's
sources (specification section 13.2).

With synthesis at 833 ps and high effort, ``make grade_trial`` on the
stitched placement of the release build finds 22 ends below 0 ps, the
worst the records' ready path at -61.5 ps, and none after the
placement's repair (+33.9 ps).

Not run in R031: the sign-off command's other checks, the own checks and
the standard grade. The sign-off command did not time trials E to M,
since their hold cells already break the limit. The release layout is
trial D's, rebuilt by make (run R032).
