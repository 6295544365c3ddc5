=========================================
P001 to P004: Power of the three loads
=========================================

The targets are idle at most 15% and mask alone at most 55% of full
load, standard cells at TT from the bench's activity. The first
measurements on the placed and the routed netlist missed both.

.. table:: Before the gating changes, routed netlist (P002), mW

   ============ ===== ===== ==========
   Unit         Full  Idle  Mask alone
   ============ ===== ===== ==========
   front end    6.85  0.48  5.51
   mask         10.08 0.49  9.68
   jitter unit  4.23  2.11  0.31
   clock tree   3.86  3.78  2.78
   ============ ===== ===== ==========

Idle kept its clock tree running, 3.6 mW of clock buffers against 3.7 in
full load, because every unit-level gate was enabled by its unit enable
alone, and the two Goertzel units updated all-zero states on empty
windows. In mask alone the mask array drew 96% of its full-load power:
the evaluator pre-test saved little, since the amplitude and phase of
every point were carried through all five stages whether an evaluator
needed them or not.

The fix (commit 0829e11) opens each unit-level gate only for valid words
in flight, puts the input and interpolator data registers behind a gate
of their own, keeps a point's phase, amplitude and evaluator registers
when every pre-test has decided it, loads the record's amplitude and
phase only for hit points, and skips a Goertzel pass with x = 0 over an
all-zero bank while still counting its updates.

.. table:: After the gating changes, routed netlist (P004), mW

   ============ ===== ===== ==========
   Unit         Full  Idle  Mask alone
   ============ ===== ===== ==========
   front end    6.47  0.27  5.05
   mask         4.27  0.10  4.18
   jitter unit  4.25  0.38  0.19
   clock tree   4.18  1.53  3.29
   total        19.70 2.47  12.97
   ============ ===== ===== ==========

Idle now passes at 12.5%. Mask alone stays at 65.9%: the front end and
mask array, which mask alone needs as much as full load does, are 55% of
full load's standard-cell power before their share of the clock tree,
so savings that act on both loads alike cannot bring the ratio to 55%.
A further attempt has to save power that full load spends and mask
alone does not, or make the shared units cheaper at 2 Gb/s than at
4 Gb/s. The macros (estimates from their single library view) add 35.2,
15.5 and 4.0 mW to the three loads and are not part of the target.
