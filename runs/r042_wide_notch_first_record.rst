=================================================
R042: Wide-notch derivative, first record attempt
=================================================

Run R042 was the derivative's first full layout with the notch corner of
the review (row R63), on the scripts of commit ``d3d1683``, followed by
``signoff run signoff/trigger_engine_wide_notch.toml --record`` and the
own checks of the derivative. The sign-off command failed one goal, the
core clock skew:

::

   FAIL  goals        11 of 12 items passed, 0 s
           fail clock_skew_ns: 0.026017 (at most 0.025)
   SIGNOFF FAIL trigger_engine_wide_notch (not signed off): 27 passed; failed: goals

Every other check passed, with setup at +64.7 ps at SS and 941 ps, hold
at +6.2 ps at FF and +17.2 ps at SS in both modes, a static drop of
1.85% and a die of 28,550 um2. The own checks passed but the mask-alone
share (62.8%, 10.75 of 17.13 mW), with 1,161 hold cells, the pin order
equal to release 1.6's, the view within 0.2 ps of flat timing at the
trial top and flat timing with no negative slack.

The tree stage had built the ``clk`` tree with 23.3 ps of skew on
estimated wires, and the routed stage's clock trim took the register
clock spread from 33.2 to 28.1 ps at SS with derates, where the first
placed trial of run R041 had ended at 23.5 ps. The trim stopped after
six drivers. Its earliest register, ``u_jitter.u_record.word_count[1]``,
is clocked by a BUFx4f leaf driver of 17 flip-flops behind an ICGx1
gate, both the smallest cells of the trim's ladders, so no step could
make it later. The latest, the spectrum window's ``issue_x`` registers
and a mask evaluator of point 15, lie five levels below their unit gate,
and the trim looked three levels up.

::

   u_jitter.u_window.issue_x[4]: ICGx4 (14 loads) <- BUFx6f (7) <- BUFx12f (6) <- BUFx16f (10) <- ICGx3 spectrum gate
   u_jitter.u_record.word_count[1]: BUFx4f (17 loads) <- ICGx1 (1) <- BUFx12f (5) <- BUFx4f (2) <- BUFx8 (2)

The routed stage was repeated from the same routed database with other
trim settings of the derivative alone, and the trim's own figure is
given in the table.

.. table:: Clock trim on the routed database of R042

   ======================================== ============ ================================
   Trim settings                            Drivers      Spread at SS with derates
   ======================================== ============ ================================
   release 1.6's (ladders from BUFx4f, 3    6            33.2 to 28.1 ps
   levels)
   5 levels                                 6            33.2 to 28.1 ps
   ladder from BUFx2, 3 levels              6            33.2 to 27.3 ps
   ladder from BUFx2 or BUFx3, 5 levels     8            33.2 to 26.5 ps
   ladder from BUFx3, 5 or 7 levels         8            33.2 to 26.5 ps
   ======================================== ============ ================================

The trim with its ladder from BUFx3 and five levels made the record
FIFO's leaf a BUFx3 and slowed the crossing branch's root and one leaf
of ``clk`` by a step. The spread without derates, the sign-off figure's
definition, read 25.3 ps in the layout tool against 26.8 ps on R042's
final layout, which sign-off read as 26.0 ps. Its slowest register clock
slew was 47.9 ps at SS, at the BUFx3 leaf, against the limit of 60 ps.
The derivative's settings take that trim, and the layout was built again
(run R043). Release 1.6's trim settings are unchanged.

Not run in R042: the record check, which ``--record`` replaces by writing
the figures, and ``make release``. The run table's rows that R042 wrote
were not kept.
