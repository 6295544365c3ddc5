==============================
R044: Release 1.7, release run
==============================

Run R044 was ``make signoff THREADS=8`` on a clean checkout of commit
``0126253``, which holds the run table recorded by runs R036 and R043,
76 minutes in all. It synthesized release 1.6's sources, built release
1.6's layout and then the wide-notch derivative's from the same netlist,
and ran the sign-off command for the three configurations. Release
1.6's synthesized netlist, final DEF and hand-off abstract came out byte
for byte as in run R036, and the derivative's final DEF, netlist,
abstract and timing views byte for byte as in run R043. Each
configuration gave SIGNOFF PASS with its figures within the recorded
ones:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trigger_engine_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trigger_engine_wide_notch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed but the mask-alone power of each of the three,
which the pending list names, so the make ended with an error from
those lines alone:

::

   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS compare_lef: 304 pins on the release's edges in its order (82 on the notch edge, 68 on the left edge, 154 on the bottom edge)
   PASS hold_buffers: 1326 hold-buffer cells, limit 1500                              (release 1.6)
   PASS hold_buffers: 1163 hold-buffer cells, limit 1500                              (derivative)
   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.12 ps   (derivative)
   FAIL power_mask_alone: 11.505 mW, 60.8% of full load (18.936 mW), limit 55%        (1.6, 1.2 GHz)
   FAIL power_mask_alone: 11.004 mW, 62.9% of full load (17.491 mW), limit 55%        (1.6, 1.0625 GHz)
   FAIL power_mask_alone: 10.746 mW, 62.7% of full load (17.126 mW), limit 55%        (derivative)
   PASS power_target_workload: 17.13 mW, target 18.01 mW, release 1.6 17.49 mW        (derivative)

The derivative's core clock skew read 24.7 ps again. Not run in R044:
the lock check, which is not applicable outside the main checkout, and
CI, which ran on the same commit beside it (7 passed, 0 failed, in about
12 minutes). The DRC deck ran on 56 of release 1.6's 280 windows and
on 59 of the derivative's 294.
