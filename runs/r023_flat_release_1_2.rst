========================================
R023: Flat timing of release 1.2
========================================

Run R023 timed every endpoint of the engine in flat timing at the trial
top, on the hand-off netlist and parasitics of release 1.2 (the build of
release run R022, commit ``5a32ef7``), before any change. The trial top
took the APB clock from a port of its own for this run, so that the APB
registers are clocked as the core ones are. ``make flat_timing`` ran
eight sessions, the flat view and the block alone, in the functional and
the scan shift mode, at SS and FF. The block alone is the same netlist
and parasitics under the engine's own constraints, without the port
budgets, which the trial top does not drive. An endpoint is compared
where its worst path starts on the same register or macro in both views.

::

   Session           Flat (ps) Alone (ps)    < 0    < 2    < 5   < 10    Ends    Same  Loss (ps)
   func slow setup       +32.6      +32.6      0      0      0      0   20387   20295      -0.05
   func slow hold        +16.5      +16.5      0      0      0      0   20344   20250      -0.06
   func fast hold         +3.1       +3.1      0      0     47    659   20344   20251      -0.00
   shift slow setup     +799.6     +799.6      0      0      0      0   20387   20295      -0.05
   shift slow hold       +16.5      +16.5      0      0      0      0   20344   20250      -0.06
   shift fast hold        +3.1       +3.1      0      0     47    659   20344   20251      -0.00
   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.06 ps

No endpoint has negative slack in flat timing, and the largest loss
against the block alone is 0.06 ps. The clock paths give the cause. The
trial top's root buffer and wire put the core clock 33 to 37 ps later at
every register, and pessimism removal takes the shared part back (4.28 ps
at SS, 2.78 ps at FF). The top's root drives the engine's first clock
buffer with a slew of 22.7 ps at SS and 15.5 ps at FF, against 30.0 and
15.3 ps from the port driver of the engine's constraints, which the
first buffer absorbs. Parasitics at the boundary touch only the sample
and trigger paths, which the boundary check of run R012 covers.

::

   func slow hold    largest loss -0.06 ps at u_mask.u_array_gate.u_icg/ENA (other):
                     launch +33.00, capture +37.31, data +0.00, check +0.03, pessimism removal +4.28 ps
   func_slow   clock slew at clkbuf_0_clk/A: 22.7 ps flat, 30.0 ps alone

The warning of the integration notes (section 12) is therefore not borne
out by the structure of the block: flat timing reads the engine's
endpoints as the block alone does. Two readings do differ.

* The layout tool's timer by default takes the inputs of a gate that
  carry one signal as switching together, which shortens early edges. On
  the same paths it read up to 14.1 ps less hold at SS (7.4 ps at FF) in
  one view than in the other, on ends with over 100 ps of slack. The
  sign-off command times inputs one by one, and so does the flat check
  from this run on. The setting is the tool's own and stands in
  ``tools/``.
* The hand-off parasitics are the layout tool's extraction, and the
  sign-off command extracts the block anew. On the ends of release 1.2
  that the flow reads within 15 ps of hold at FF, sign-off reads scan and
  data ends up to 2.5 ps worse (1.7 to 1.9 ps worse at one end in a
  hundred) and macro pins up to 3.7 ps worse. It reads 78 ends below 5 ps
  at FF where the block alone on the hand-off parasitics reads 47, and a
  worst hold slack of +1.1 ps where the flow reads +3.1 ps. Given
  sign-off's own parasitics, the same sessions read no end more than
  0.9 ps better than sign-off does.

.. table:: Hold ends of release 1.2 below 5 ps at FF, by class

   ===================================== ===== ===== ===== ===== =====
   Reading                               Scan  Macro Data  Other All
   ===================================== ===== ===== ===== ===== =====
   block alone, hand-off parasitics      28    2     17    0     47
   sign-off command (run R022)           43    5     30    0     78
   ===================================== ===== ===== ===== ===== =====

The specification derives release 1.3's margin from these figures
(section 11.2). The check was seen to fail once on a bad input:
``make test_flat_timing`` times the trial top with 30 ps of hold
uncertainty in place of 8 and fails with 7,872 endpoints below zero,
naming the first. Not run: a trial top with the chip's own clock tree,
which does not exist yet.
