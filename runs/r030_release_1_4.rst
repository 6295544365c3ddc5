==============================
R030: Release 1.4, release run
==============================

Run R030 was ``make signoff THREADS=8`` on a clean checkout of commit
``32df4a4``, which holds the run table recorded by run R029, 78 minutes
in all. It rebuilt releases 1.2 and 1.3 and the metal change of release
1.4, and the three final DEFs came out byte for byte as in R029. The
three configurations gave SIGNOFF PASS, each with its figures within
the recorded ones:

::

   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_engine_1_3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_engine_1_4: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   setup_slack_ns 0.037268  hold_slack_ns 0.006528  clock_skew_ns 0.024019  nets_rerouted 27  cells_added 0

Every own check of the three layouts passed but the power items of the
pending list, the mask-alone share of each release and release 1.2's
idle share against release 1.1, so the make ends with an error from
those alone. The floorplan check of this commit counts release 1.4's
flip-flops with the spares in use:

::

   PASS chain cover: 9334 of 9336 scan flops in chains, 13 spare flops outside, 2 of them in use
   PASS test_metal_change: the stage stops on a database that it has changed
   FAIL power_mask_alone: 11.952 mW, 64.2% of full load (18.605 mW), limit 55%

Not run in R030: ``make release`` of an earlier release, which run R028
ran for release 1.3, and the functional change stage. The lock check was
not applicable outside the main checkout.
