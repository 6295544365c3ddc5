=================================================================
R045: Sign-off with the handshake bench and bounds of 16 vertices
=================================================================

Run R045 was ``make signoff THREADS=8`` on a clean checkout of commit
``b8d69e0``. That commit adds the handshake bench as an extra bench of
every configuration, and a phase with bounds of 16 vertices to the
``mask_bounds`` cases (verification document, section 12). The RTL,
constraints and layout scripts are release 1.7's. The run took about
130 minutes, with CI on the same commit beside it for the first
seventeen.

Each configuration gave SIGNOFF PASS with its record check matching.
The new ``mask_bounds`` phase passed at both grades on the RTL and on
the synthesized and final netlists. The extra benches, the handshake
bench among them, passed in the mutant and coverage checks:

::

   PASS  gatesim      24 of 24 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 1696 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS trigger_engine_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_engine_wide_notch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table compares the figures with release 1.7's runs. They are equal.

.. table:: Figures against release 1.7

   ==================================== ================= ==========
   Figure                               R036, R043, R044  R045
   ==================================== ================= ==========
   setup slack at SS, 833 / 941 ps      +27.6 / +135.6 ps the same
   derivative setup slack at SS         +64.3 ps          the same
   hold slack at FF, 1.6 / derivative   +6.6 / +6.2 ps    the same
   core clock skew, 1.6 / derivative    24.0 / 24.7 ps    the same
   cells after synthesis                58,700            the same
   ==================================== ================= ==========

Every own check passed except the mask-alone power of each of the
three, which the pending list names. The make therefore ended with an
error from those lines alone:

::

   FAIL power_mask_alone: 11.505 mW, 60.8% of full load (18.936 mW), limit 55%
   FAIL power_mask_alone: 11.004 mW, 62.9% of full load (17.491 mW), limit 55%
   FAIL power_mask_alone: 10.746 mW, 62.7% of full load (17.126 mW), limit 55%

Not run in R045: the lock check, which is not applicable outside the
main checkout. The layout files were not compared byte for byte with
R044's, whose build was not kept. The DRC deck ran on 56 of release
1.6's 280 windows and on 59 of the derivative's 294.
