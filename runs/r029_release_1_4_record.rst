================================
R029: Release 1.4, record run
================================

Run R029 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of commit ``1d1219b``, 82 minutes in all. It rebuilt release
1.2 from synthesis and release 1.3's hold change on it, both final DEFs
byte for byte as in release run R026 and run R028. It then applied the
patches of release 1.4 to a copy of the sources, synthesized the patched
RTL and ran the metal change on release 1.3's final database (7 s). The
final DEF of release 1.4 equals that of the second route of run R027.
The three configurations gave SIGNOFF PASS and wrote their figures to
the run table:

::

   SIGNOFF PASS trigger_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trigger_engine_1_3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        17 of 17 items passed
   SIGNOFF PASS trigger_engine_1_4: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 27

The frozen check held ports, pins, pin order, outline and base layers to
release 1.3's DEF, and the wires, vias and fill of V7, M8, V8 and M9.
The 27 rerouted nets are the 26 of the mapping and one neighbour. The
patched bench's twelve runs passed on the patched RTL, on its synthesis
and on the final netlist, and the mutant check drew no mutant in the
new logic. Its three survivors lie outside the change, in the crossing
path's gate enable, the array gate's busy term and the Goertzel state
bank, which section 4 of the verification document explains.

Every own check of the three layouts passed but the power items of the
pending list. Those of release 1.4 read:

::

   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS test_metal_change: the stage stops on a database that it has changed
   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.06 ps
   PASS clock_gating: 9075 of 9336 flops (97.2%) behind clock gates, target 90%
   PASS scan_sim: 32 chains of 91 to 299 flops, 9334 flops in all, each passed at least 64 bits
   PASS reset_sim: control outputs known at 1435 core and 165 APB edges over three resets
   FAIL power_mask_alone: 11.952 mW, 64.2% of full load (18.605 mW), limit 55%
   NOTE power_release_full: 18.60 mW at full load, release 1.3 18.60 mW

The table compares release 1.4 with release 1.3.

.. table:: Release 1.4 against release 1.3

   ================================== ================ ================ ================
   Figure                             Release 1.3      Release 1.4      Target
   ================================== ================ ================ ================
   cells added / removed / moved /    396 / 0 / 0 / 2  0 / 0 / 0 / 0    0 / 0 / 0 / 0
   resized                            against 1.2      against 1.3
   nets routed again                  810              27               at most 40
   hold at FF / SS, both modes        +5.7 / +19.1 ps  +6.5 / +19.1 ps  at least 5 ps
   flat timing, every endpoint        none negative    none negative    none negative
   setup at SS                        +38.1 ps         +37.3 ps         at least 20 ps
   core clock skew                    24.0 ps          24.0 ps          at most 25 ps
   flip-flops in chains, gated        9,334, 97.2%     9,334 of 9,336,
                                                       97.2%
   power full / idle / mask alone     18.60 / 2.37 /   18.60 / 2.37 /   shares 15% and
                                      11.95 mW         11.95 mW         55%
   static drop                        1.85%            1.85%            3%
   wire length                        395,217 um       395,605 um
   ================================== ================ ================ ================

Hold at FF rose by 0.8 ps because the worst end of release 1.3, the
``trg_rec_ready`` port path into the record buffer's valid flag, now
reads +7.5 ps: the ``trg_out`` wire beside it was routed again. The
worst hold end is now a scan input at +6.5 ps, as in release 1.3.
Setup at SS lost 0.9 ps on the same mask evaluator path as release 1.3,
which the change does not touch; the sign-off command's extraction of
the routed neighbourhood moves it. The new paths themselves keep over
40 ps of hold at FF and 92 ps of setup at SS.

Not run in R029: ``make release`` of an earlier release (run R028 rebuilt
release 1.3), and the functional change stage. The lock check was not
applicable outside the main checkout. The floorplan check of this
commit counted release 1.4's flip-flops as 9,334 of 9,334, before it
learned to count the spares in use (commit ``c12614d``).
