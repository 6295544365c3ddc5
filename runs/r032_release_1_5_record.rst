====================================
R032: Release 1.5, the record run
====================================

Run R032 is the record run of release 1.5 on commit ``c74536c``
(the layout scripts of commit ``c74536c``, which the later commits
change only in documents and records). ``make all handoff`` built the
layout at 8 threads, and its final DEF is byte for byte that of trial D
of run R031. The sign-off command then ran once for each grade with
``--record``, and the own checks ran once, those that time the block
once for each grade. Both configurations passed:

::

   SIGNOFF PASS trigger_engine_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trigger_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first sign-off of the same layout at 1.2 GHz, before the record,
failed the ``power`` and ``ir`` checks, since the workload ran its clock
at 0.941 ns against the grade's 0.833 ns. The 1.2 GHz configuration now
names its own workload, the fast grade's case at 0.833 ns:

::

   fail period/clk: the workload test=workload runs clk at 0.941 ns, and the mode func signs
        it off at 0.833 ns; pass the bench that period in power.workload

The table gives the figures of each grade against release 1.4.

.. table:: Release 1.5 against release 1.4

   ==================================== ================= ================= =================
   Figure                               Release 1.4, R029 1.5 at 1.2 GHz    1.5 at 1.0625 GHz
   ==================================== ================= ================= =================
   setup slack at SS                    +37.3 ps          +33.9 ps          +141.9 ps
   hold slack at FF, both modes         +6.5 ps           +5.1 ps           +5.1 ps
   hold slack at SS, both modes         +19.1 ps          +18.6 ps          +18.6 ps
   core clock skew at SS                24.0 ps           23.1 ps           23.1 ps
   static drop per rail                 1.85%             2.09% (14.6 mV)   1.85% (12.9 mV)
   sign-off power at TT, macros in      52.57 mW          57.59 mW          52.82 mW
   leakage at TT, macros in             1.26 mW           1.29 mW           1.28 mW
   router violations, DRC markers       0, 0              0, 0              0, 0
   hold-buffer cells                    1,489             1,375             1,375
   SLVT share of cells                  3.3%              8.6%              8.6%
   placed cells                         62,327            62,989            62,989
   ==================================== ================= ================= =================

The worst hold end at FF is a write-data pin of the vertex memory
(``u_mask.u_arming.u_vertices.u_macro/wd_in[24]``), 0.1 ps above the
margin of 5 ps, and the worst setup end at 833 ps is a compare register
of a bound evaluator. The records' ready path ends at +49.5 ps at SS.

The own checks passed, but the mask-alone power:

::

   PASS threshold mix: 8.6 % SLVT of 62989 cells, limit 28 %
   PASS chain cover: 9336 of 9336 scan flops in chains, 13 spare flops outside, 0 of them in use
   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS clock_gating: 9076 of 9336 flops (97.2%) behind clock gates, target 90%
   PASS hold_buffers: 1375 hold-buffer cells, limit 1500
   PASS flat_timing: 6 checks, no negative slack; largest loss against the block alone -0.14 ps
   PASS power_idle: 2.788 mW, 13.6% of full load (20.501 mW), limit 15%          (1.2 GHz)
   FAIL power_mask_alone: 12.780 mW, 62.3% of full load (20.501 mW), limit 55%   (1.2 GHz)
   PASS power_idle: 2.416 mW, 12.8% of full load (18.847 mW), limit 15%          (1.0625 GHz)
   FAIL power_mask_alone: 12.120 mW, 64.3% of full load (18.847 mW), limit 55%   (1.0625 GHz)

The hand-off constraints of the four grades and modes, read alone, met
the session reports, and the boundary timing at the trial top stayed
within 0.4 ps of flat timing at both grades. The power is power runs
P016 (1.0625 GHz) and P017 (1.2 GHz).

Not run in R032: the release run from a clean checkout, which is run
R034, and CI on the record's commit, which passed on commit ``c74536c``.
The DRC deck ran on 56 of the die's 280 windows, as in earlier
releases.
