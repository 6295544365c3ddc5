==========================================
R040: Release 1.6, rebuilt by make release
==========================================

Run R040 was ``make release RELEASE=1.6 THREADS=8`` from commit
``a0c1d7d``. It checked release 1.6's commit ``4ff353c`` out in a work
tree under the build folder and ran that commit's own ``make signoff``
there, from synthesis to both sign-off configurations and the own
checks, in 68 minutes beside the derivative's first runs. The
synthesized netlist, the final DEF and the hand-off abstract came out
byte for byte as in record run R036 and release run R039, and both
configurations gave SIGNOFF PASS with their figures within the recorded
ones:

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trigger_engine_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed but the mask-alone power of each grade, the
pending item of release 1.6, so the make ended with an error from those
two lines alone:

::

   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS hold_buffers: 1326 hold-buffer cells, limit 1500
   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.06 ps
   FAIL power_mask_alone: 11.505 mW, 60.8% of full load (18.936 mW), limit 55%        (1.2 GHz)
   FAIL power_mask_alone: 11.004 mW, 62.9% of full load (17.491 mW), limit 55%        (1.0625 GHz)

The run's hand-off abstract gave the derivative's pin order reference,
``make release_pins PINS_RELEASE=1.6``, whose pins and outline equal
release 1.5's.

Not run in R040: the lock check, which is not applicable outside the
main checkout. The DRC deck ran on 56 of the die's 280 windows.
