=========================================
R028: Release 1.3 rebuilt from its commit
=========================================

Run R028 was ``make release RELEASE=1.3 THREADS=6``, with the release
target as commit ``7ce720f`` holds it, which checked out release 1.3's commit ``bb06a55`` as a
work tree under ``build/releases/1.3`` and ran that commit's own ``make
signoff`` there, 50 minutes in all. It rebuilt release 1.2 from
synthesis and the hold change on it. Both final DEFs came out byte for
byte as in release run R026, and both configurations gave SIGNOFF PASS:

::

   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_engine_1_3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   setup_slack_ns 0.038133  hold_slack_ns 0.005745  clock_skew_ns 0.024041  nets_rerouted 810  cells_added 396

Every own check of both releases passed but the power items that the
pending list names, as in R026:

::

   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.06 ps
   PASS hold_buffers: 1489 hold-buffer cells, limit 1500
   FAIL power_mask_alone: 11.951 mW, 64.2% of full load (18.604 mW), limit 55%
   FAIL power_release_idle: 12.8% of full load, release 1.1 12.5%

The make of the work tree therefore ends with an error, from those power
items alone. The lock check is not applicable in a work tree outside
the main checkout, and the record check compared with that commit's own
run table.
