=========================================
R033: Release 1.4 rebuilt from its commit
=========================================

Run R033 was ``make release RELEASE=1.4 THREADS=6`` from a clean clone
of commit ``0e3d2f9``, which checked out release 1.4's commit
``32df4a4`` as a work tree under ``build/releases/1.4`` and ran that
commit's own ``make signoff`` there, 114 minutes in all beside other
runs. It rebuilt release 1.2 from synthesis, the hold change of release
1.3 on it and the metal change of release 1.4 on that. The final DEFs of
releases 1.3 and 1.4 and release 1.4's abstract came out byte for byte
as in release run R030, and the three configurations gave SIGNOFF PASS:

::

   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_engine_1_3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_engine_1_4: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check of the three releases passed but the power items that
the pending list names, as in R030:

::

   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS test_metal_change: the stage stops on a database that it has changed
   PASS hold_buffers: 1489 hold-buffer cells, limit 1500
   FAIL power_mask_alone: 11.952 mW, 64.2% of full load (18.605 mW), limit 55%
   FAIL power_release_idle: 12.8% of full load, release 1.1 12.5%

The make of the work tree therefore ends with an error, from those power
items alone. The lock check is not applicable in a work tree outside
the main checkout, and the record check compared with that commit's own
run table. Release 1.4's abstract from this run is the pin and outline
reference of release 1.5 (``make release_pins``).
