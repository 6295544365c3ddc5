=====================================
R018: Release 1.1
=====================================

Release 1.1 of the trigger engine is commit ``82d20b3``. Run R018 is its
release run: ``make signoff`` from a clean checkout of that commit, with
eight threads and without ``--record``. The run rebuilt the release 1.0
layout, applied the release 1.1 change to it, and ran the sign-off
command and every own check on both layouts. The release 1.1 DEF equals
run R017's byte for byte, so the change repeats exactly from committed
files. The release 1.0 DEF equals that of another build of the same
commits in this session, and its figures equal run R016's.

::

   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                levels, faults
   SIGNOFF PASS trigger_engine_1_1: 30 passed; not applicable: lock, antenna, levels, faults

Each configuration's record check compared its figures with
``runs/signoff.csv``: release 1.0 with the figures that run R015 wrote,
and release 1.1 with those of run R017. The release 1.1 run passed the
frozen check against the release 1.0 layout, its goals, and the rebuilt
check of its committed exception list.

The own checks on the release 1.1 layout:

::

   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASSED: 0 of the floorplan and scan targets missed
   PASSED: 0 of the hand-off targets missed
   PASS check_handoff_sdc trigger_engine_func.sdc at slow  (and at fast, and shift at both)
   PASS trial_top: 83 of 83 nets routed, 0 violations
   PASS trial_top_timing: 8 slacks, view within 0.6 ps of flat timing, limit 5 ps
   PASS clock_gating: 9075 of 9334 flops (97.2%) behind clock gates, target 90%
   PASS scan_sim: 32 chains of 91 to 411 flops, 9334 flops in all, each passed at least 64 bits
   PASS reset_sim: control outputs known at 1435 core and 165 APB edges over three resets
   PASS power_idle: 2.362 mW, 12.5% of full load (18.827 mW), limit 15%
   FAIL power_mask_alone: 12.244 mW, 65.0% of full load (18.827 mW), limit 55%

The release 1.0 own checks gave the figures of run R016, with the
mask-alone power at 64.8%. ``make signoff`` therefore ended with an
error for the mask-alone power of both releases alone, and neither
release is signed off for it, as ``signoff/pending`` records.

Every figure of release 1.1 equals run R017's: setup +26.6 ps at SS,
hold +21.0 ps at SS and +8.7 ps at FF, 58,617 synthesized and 65,399
placed cells, 1,694 cells added and 555 removed with none moved or
resized, 3,810 nets routed again, a static drop of 12.9 mV (1.85%), 0
router violations and deck markers, mutants 93.3% and 95.0%, coverage
98.8% and 98.5%, and the bench's figures of release 1.0. CI
(``.ci/run``) passed on the same commit from a clean checkout with an
empty home folder: 5 checks passed, 0 failed, the release 1.1 bench
among them, in about 9.5 minutes.
