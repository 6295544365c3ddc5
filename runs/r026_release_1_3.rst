================================
R026: Release 1.3, release run
================================

Run R026 was ``make signoff THREADS=8`` on a clean checkout of commit
``bb06a55``, without ``--record``, 48 minutes in all. It rebuilt release
1.2 and the hold change of release 1.3, and both final DEFs came out
byte for byte as in run R025. The sign-off command gave SIGNOFF PASS for
both configurations, the record check among them, with every figure of
R025. Every own check of both layouts passed but the power items that
``tb/pending`` lists.

::

   PASS  record       23 of 23 items passed
   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        17 of 17 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS trigger_engine_1_3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.06 ps
   PASS hold_buffers: 1489 hold-buffer cells, limit 1500
   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   FAIL power_mask_alone: 11.951 mW, 64.2% of full load (18.604 mW), limit 55%
   FAIL power_release_idle: 12.8% of full load, release 1.1 12.5%   (release 1.2's own check)

The lock check was not applicable outside the main checkout, where
``signoff lock`` passes. CI (``.ci/run`` on a clean clone with an empty
home) passed its four checks on the same commit. Release 1.3 is not
signed off, since the mask-alone power misses the specification's
limit.

After the release run, ``make release RELEASE=1.2`` on commit ``a49f5ed``
rebuilt release 1.2 in a work tree of commit ``5a32ef7`` and ran its own
``make signoff`` there. It gave SIGNOFF PASS in 28 checks, the record
check among them, the DEF of run R022 byte for byte, and the own checks
of R022 with the same two power items failing.
