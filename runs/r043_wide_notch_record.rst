=======================================
R043: Wide-notch derivative, record run
=======================================

Run R043 built the derivative from release 1.6's synthesized netlist on
the scripts of commit ``f0ef660`` (``make VARIANT=wide_notch all handoff
THREADS=8``), with the derivative's clock trim of run R042, and then ran
``signoff run signoff/trigger_engine_wide_notch.toml --record`` and the
derivative's own checks. Release 1.6's netlist, final DEF and abstract,
rebuilt on the same scripts, were byte for byte those of run R036. The
sign-off command passed every check and wrote the derivative's figures
to the run table:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1085 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trigger_engine_wide_notch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The trim took the register clock spread from 33.2 to 26.5 ps at SS with
derates, and the sign-off command read a core clock skew of 24.7 ps,
0.3 ps inside the goal. The other figures are given in the table with
the first attempt's.

.. table:: Derivative against its targets

   ================================ =================== ================= =================
   Figure                           Target              R042              R043
   ================================ =================== ================= =================
   setup slack at SS, 941 ps        at least +20 ps     +64.7 ps          +64.3 ps
   hold slack at FF / SS, both      at least +5 ps      +6.2 / +17.2 ps   +6.2 / +17.2 ps
   modes
   core clock skew at SS            at most 25 ps       **26.0 ps**       24.7 ps
   die area                         at most 28,600 um2  28,550 um2        28,550 um2
   static drop per rail             at most 3%          1.85%             1.85%
   hold-buffer cells                at most 1,500       1,161             1,163
   SLVT share of cells              at most 28%         0.1%              0.1%
   power full / idle / mask alone   18.01 / 1.88 /      17.13 / 1.61 /    17.13 / 1.61 /
                                    11.33 mW            10.75 mW          10.75 mW
   mask-alone share                 listed above 55%    62.8%             62.7%
   ================================ =================== ================= =================

The hold cells are 407 at scan inputs, 490 at SRAM pins, 257 in data
paths and 9 others, against 431, 606, 269 and 20 in release 1.6, whose
layout was repaired at 833 ps. The ``clk`` tree has 749 buffers
against release 1.6's 846, with a latency of 232 to 255 ps at SS on
estimated wires.

Every own check passed but the mask-alone share, which the pending list
names. Power run P021 is the derivative's routed netlist with release
1.6's loads of the standard grade:

::

   PASS compare_lef: 304 pins on the release's edges in its order (82 on the notch edge, 68 on the left edge, 154 on the bottom edge)
   PASS clock_gating: 9076 of 9336 flops (97.2%) behind clock gates, target 90%
   PASS hold_buffers: 1163 hold-buffer cells, limit 1500
   PASS trial_top_timing: 8 slacks, view within 0.2 ps of flat timing, limit 5 ps
   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.12 ps
   FAIL power_mask_alone: 10.746 mW, 62.7% of full load (17.126 mW), limit 55%
   PASS power_target_workload: 17.13 mW, target 18.01 mW, release 1.6 17.49 mW
   PASS power_target_idle: 1.61 mW, target 1.88 mW, release 1.6 1.83 mW
   PASS power_target_mask_alone: 10.75 mW, target 11.33 mW, release 1.6 11.00 mW

The hand-off constraints of both modes, read alone at each corner, gave
the flow's slacks within 0.05 ps. The picture is the derivative's routed
layout, drawn by ``make layout_picture VARIANT=wide_notch`` and reduced
by ``make derivative_pictures``.

.. image:: images/wide_notch_routed.png

Not run in R043: ``make signoff`` as one command, which the release run
repeats from a clean checkout, and the record check, which ``--record``
replaces. The DRC deck ran on 59 of the die's 294 windows. The skew's
0.3 ps of room rests on the trim, and a layout that moves the tree can
lose it.
