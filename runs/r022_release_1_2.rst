================================
R022: Release 1.2, release run
================================

Run R022 was ``make signoff`` on a clean checkout of commit ``5a32ef7``,
without ``--record``. It rebuilt release 1.2 from synthesis to the
hand-off views, and the final DEF came out byte for byte as in run R021.
The sign-off command gave SIGNOFF PASS in 28 checks, the record check
among them, with every figure of R021 but the bench's run time. Every
own check passed but the two power items that ``tb/pending`` lists.

::

   PASS  goals        8 of 8 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS check_handoff_sdc trigger_engine_func.sdc at fast   (and at slow, and shift at both)
   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS trial_top_timing: 8 slacks, view within 0.3 ps of flat timing, limit 5 ps
   PASS clock_gating: 9075 of 9334 flops (97.2%) behind clock gates, target 90%
   PASS hold_buffers: 1093 hold-buffer cells, limit 1500
   PASS scan_sim: 32 chains of 91 to 299 flops, 9334 flops in all, each passed at least 64 bits
   PASS reset_sim: control outputs known at 1435 core and 165 APB edges over three resets
   PASS power_idle: 2.370 mW, 12.8% of full load (18.588 mW), limit 15%
   FAIL power_mask_alone: 11.941 mW, 64.2% of full load (18.588 mW), limit 55%
   PASS power_release_full: 18.59 mW at full load, release 1.1 18.83 mW
   FAIL power_release_idle: 12.8% of full load, release 1.1 12.5%

The hand-off constraints check, which failed at FF in R021, read each
SDC within 0.05 ps of the final stage's report:

::

   trigger_engine_func.sdc at fast  setup   239.386 ps, flow's report   239.4 ps
   trigger_engine_func.sdc at fast  hold      3.075 ps, flow's report     3.1 ps

The lock check was not applicable outside the main checkout, where
``signoff lock`` passes. CI (``.ci/run`` on a clean clone with an empty
home) passed its four checks on the same commit. Release 1.2 is not
signed off, since the mask-alone power misses the specification's
limit.
