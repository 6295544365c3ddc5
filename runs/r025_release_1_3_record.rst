========================================
R025: Release 1.3, record run
========================================

Run R025 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of commit ``3a964ae``, 49 minutes in all. It rebuilt release 1.2
from synthesis, and its final DEF and abstract came out byte for byte as
in release run R022. It then ran the hold change on that database, whose
final DEF equals that of the last trial of run R024, and signed off both
layouts with their own checks. Both configurations gave SIGNOFF PASS and
wrote their figures to the run table.

::

   SIGNOFF PASS trigger_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed
   PASS  goals        17 of 17 items passed
   SIGNOFF PASS trigger_engine_1_3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.06 ps
   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS hold_buffers: 1489 hold-buffer cells, limit 1500
   PASS check_handoff_sdc trigger_engine_func.sdc at fast   (and at slow, and shift at both)
   PASS trial_top_timing: 8 slacks, view within 0.3 ps of flat timing, limit 5 ps
   PASS scan_sim: 32 chains of 91 to 299 flops, 9334 flops in all, each passed at least 64 bits
   FAIL power_mask_alone: 11.951 mW, 64.2% of full load (18.604 mW), limit 55%

The own checks of both layouts passed but the power items that
``tb/pending`` lists: the mask-alone share of both releases and release
1.2's idle share against release 1.1. Release 1.3's power is reported
against release 1.2, not judged against it. The table compares the two
releases.

.. table:: Release 1.3 against release 1.2

   ================================== ================ ================ ================
   Figure                             Release 1.2      Release 1.3      Target
   ================================== ================ ================ ================
   hold at FF / SS, both modes        +1.1 / +15.6 ps  +5.7 / +19.1 ps  at least 5 ps
   flat timing, every endpoint        none negative    none negative    none negative
   flat timing, worst hold at FF      +3.1 ps          +8.1 ps
   setup at SS                        +42.4 ps         +38.1 ps         at least 20 ps
   core clock skew                    23.8 ps          24.0 ps          at most 25 ps
   hold-buffer cells                  1,093            1,489            at most 1,500
   cells added / resized              n/a              396 / 2          450 / 11
   cells moved / removed              n/a              0 / 0            0 / 0
   nets routed again                  n/a              810              at most 2,000
   placed cells, utilization on L     61,931, 59.8%    62,327, 59.9%
   power full / idle / mask alone     18.59 / 2.37 /   18.60 / 2.37 /   shares 15% and
                                      11.94 mW         11.95 mW         55%
   static drop                        1.85%            1.85%            3%
   ================================== ================ ================ ================

The worst paths of release 1.3 in sign-off are these. Hold at FF ends on
the output buffer's valid flag, from the controller's ``trg_rec_ready``
port, with its budget of 0 ps of early delay. The worst internal end is
a scan input at +6.5 ps. Setup at SS ends in a mask evaluator, through
a hold buffer that the change added in front of the compare register
(``hold4446``, 28.6 ps). Release 1.2's worst setup path, in another
evaluator, keeps its +42.4 ps.

::

   hold FF  +5.7 ps  trg_rec_ready -> u_trigger.u_fifo.out_valid$_SDFFE_PP0P_/D
   hold FF  +6.5 ps  u_jitter.u_goertzel0.total[0]$_DFFE_PP_/QN -> u_trigger.u_fifo.staged_data[63]$_DFFE_PP_/SI
   hold SS +19.1 ps  u_mask.u_array.amplitude_5[10]$_DFF_P_/QN -> u_mask.u_array.amplitude_6[10]$_DFF_P_/D
   setup SS +38.1 ps u_mask.u_array.g_point[15].g_bound[0].u_evaluator.segment_6[0]$_DFFE_PP_/QN
                     -> u_mask.u_array.g_point[15].g_bound[0].u_evaluator.compare_7$_DFFE_PP_/D

Sign-off reads 64 hold ends below 8 ps at FF (25 data, 39 scan inputs)
and none below 5 ps, where it read 78 below 5 ps on release 1.2. The
final stage's own report, which times a gate's inputs as switching
together, reads the ``trg_rec_ready`` end at +3.7 ps at FF, and the
hand-off constraints check agrees with it to 0.05 ps.

Not run in R025: ``make release`` of an earlier release, and the
functional change stage. ``make release RELEASE=1.2 RELEASE_GOALS="all
handoff"`` rebuilt release 1.2's layout in a work tree of commit
``5a32ef7``, its DEF and abstract byte for byte as in R022, but not its
sign-off. The lock check was not applicable outside the main checkout,
where ``signoff lock`` passes. CI (``.ci/run`` on a clean clone with an
empty home) passed its four checks on ``3a964ae``.
