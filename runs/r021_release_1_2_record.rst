==========================================
R021: Release 1.2, record run of the flow
==========================================

Run R021 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit ``f0d4336``, with the pins of release 1.1 placed from their
table. The sign-off command gave SIGNOFF PASS in 27 checks with both goals
of release 1.2 met, and wrote the figures of the run table
(``runs/signoff.csv``). The pins and outline now equal release 1.1's.
Two own checks failed besides the mask-alone power: the idle share
against release 1.1, and the hand-off constraints check at FF.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS trigger_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS hold_buffers: 1093 hold-buffer cells, limit 1500
   PASS scan_sim: 32 chains of 91 to 299 flops, 9334 flops in all, each passed at least 64 bits
   FAIL trigger_engine_func.sdc at fast: worst setup slack 239.386 ps differs from the flow's 237.2 ps
   PASS power_idle: 2.370 mW, 12.8% of full load (18.588 mW), limit 15%
   FAIL power_mask_alone: 11.941 mW, 64.2% of full load (18.588 mW), limit 55%
   PASS power_release_full: 18.59 mW at full load, release 1.1 18.83 mW
   FAIL power_release_idle: 12.8% of full load, release 1.1 12.5%
   PASS power_release_mask_alone: 64.2% of full load, release 1.1 65.0%

1 Hand-off constraints
======================

The check holds each hand-off SDC, read alone with the hand-off netlist
and parasitics, to the flow's last report, within 1 ps. That report came
from the routed stage after its extraction, which drops the router's
patches from the session, while the saved layout keeps them. A fresh
session on the saved layout read 239.39 ps at FF on the worst setup path
(``trg_rec_ready`` to ``u_trigger.u_fifo.stored[7]``), as the hand-off
check did, against the stage's 237.2 ps. The final stage now extracts and
reports the saved layout after writing it, and the check compares with
that report; on a copy of the same layout all four sessions then agreed within
0.05 ps.

2 Idle power
============

Idle power is 2.370 mW against release 1.1's 2.349 mW in the same
analysis, and full load 18.59 against 18.81 mW. The free-running tree
takes less in idle than in release 1.1 (0.913 against 0.954 mW), the
spectrum branch more (0.589 against 0.522 mW), and the hold buffers
that release 1.2 removed were part of full load, not of idle. The share
of 12.8% is listed as open in ``tb/pending``; the locked limit of 15% is
met.

3 Worst paths
=============

The worst setup path at SS is inside a bound evaluator of the mask
array, as in release 1.0. The worst hold path at FF ends on a histogram
memory's write address; that memory's gates rose one level but are still
clocked 3.7 to 4.8 ps after the mean register, since the macro gate's own
delay is larger than a level of the tree. The worst hold path at SS is a
scan link between two point gates of the array::

   setup/func/SS 0.042421 ns, u_mask.u_array.g_point[2].g_bound[1].u_evaluator.segment_6[0]$_DFFE_PP_/QN
                 to u_mask.u_array.g_point[2].g_bound[1].u_evaluator.compare_7$_DFFE_PP_/D
   hold/func/FF  0.00112 ns, u_jitter.g_lane[2].u_lane.bin_write[2]$_DFFE_PP_/QN
                 to u_jitter.g_lane[2].u_lane.u_counts.u_macro/waddr_in[2]
   hold/func/SS  0.01561 ns, u_mask.u_array.g_point[10].g_bound[1].u_evaluator.decided_6$_DFF_P_/QN
                 to u_mask.u_array.g_point[9].g_bound[1].u_evaluator.fraction_6[3]$_DFFE_PP_/SI

In release 1.1 the worst setup path was a release 1.0 path whose launch
clock the change had moved, and hold at FF had 8.7 ps, the margin that
the flow then kept.

4 Figures
=========

The table compares the run with release 1.1 (run R017) and with the
release 1.2 targets.

.. table:: R021 against release 1.1 and the targets

   ============================== ================= ================= ==================
   Figure                         R017              R021              Target
   ============================== ================= ================= ==================
   Hold-buffer cells              4,462             1,093             at most 1,500
   by class, scan / macro /       2,462 / 1,225 /   323 / 522 /
   data / other                   754 / 21          233 / 15
   Core clock skew at SS          45.2 ps           23.8 ps           at most 25 ps
   Setup at SS                    +26.6 ps          +42.4 ps          at least +20 ps
   Hold at FF / SS                +8.7 / +21.0 ps   +1.1 / +15.6 ps   at least 0
   Placed cells                   65,399            61,931            cells other than
                                                                      hold buffers at
                                                                      most 60,936 (60,838)
   Power, full load               18.83 mW          18.59 mW          below 18.83 mW
   Idle, mask-alone share         12.5%, 65.0%      12.8%, 64.2%      no higher
   Scan chains                    32, 91 to 411     32, 91 to 299     core chains within
                                                                      one flip-flop
   Trial top, trg_out setup at SS 658.4 ps          665.7 ps
   ============================== ================= ================= ==================

Every other own check passed: the floorplan check (utilization 59.8% of
the L core, 3.3% SLVT), the hand-off LEF check, the trial top and its
boundary timing (view within 0.3 ps of flat timing), clock gating
(97.2%), the scan shift and the reset simulation. Mutants (93.3% and
95.0%) and coverage (98.8% of lines, 98.5% of branches) are as in
release 1.1. The lock check was not applicable outside the main
checkout.
