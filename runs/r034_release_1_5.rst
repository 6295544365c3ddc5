==============================
R034: Release 1.5, release run
==============================

Run R034 was ``make signoff THREADS=8`` on a clean checkout of commit
``8c48b6b``, which holds the run table recorded by run R032, 62
minutes in all. It rebuilt release 1.5 from synthesis, and the
synthesized netlist, the final DEF and the hand-off abstract came out
byte for byte as in R032. Both configurations gave SIGNOFF PASS, each
with its figures within the recorded ones:

::

   SIGNOFF PASS trigger_engine_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   period_ns 0.833  setup_slack_ns 0.033872  hold_slack_ns 0.005081  power_mw 57.595

Every own check passed but the mask-alone power of each grade, which
the pending list names, so the make ends with an error from those
alone:

::

   PASS chain cover: 9336 of 9336 scan flops in chains, 13 spare flops outside, 0 of them in use
   PASS threshold mix: 8.6 % SLVT of 62989 cells, limit 28 %
   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS hold_buffers: 1375 hold-buffer cells, limit 1500
   PASS scan_sim: 32 chains of 91 to 299 flops, 9336 flops in all, each passed at least 64 bits
   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.14 ps
   FAIL power_mask_alone: 12.780 mW, 62.3% of full load (20.501 mW), limit 55%    (1.2 GHz)
   FAIL power_mask_alone: 12.120 mW, 64.3% of full load (18.847 mW), limit 55%    (1.0625 GHz)

Not run in R034: the lock check, which is not applicable outside the
main checkout, and CI, which ran on the same commit beside it (5 passed,
0 failed). The DRC deck ran on 56 of the die's 280 windows.
