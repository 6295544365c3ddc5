================================
R009: Full sign-off of the block
================================

The sign-off command ran in full (``signoff run
signoff/trigger_engine.toml --record``) on the layout of commit
``5b8c522``, which a clean checkout rebuilds to the identical DEF. Every
check passed; five had nothing to judge.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trigger_engine: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

.. table:: Main figures

   ================================== =================
   Figure                             Value
   ================================== =================
   Setup slack, SS / TT / FF          +34.1 / +179.5 / +234.1 ps
   Hold slack, SS / TT / FF           +19.1 / +11.4 / +4.6 ps
   Setup slack in shift, SS           +661.4 ps
   Clock latency (SS), skew           214 ps, 19.1 ps
   Port skew                          10.2 ps
   Static IR drop                     2.54% (17.8 mV)
   Router violations, deck markers    0, 0
   Line and branch coverage           98.7%, 98.4%
   Mutants caught, all / control      86.7% / 95.0%
   Wire length                        380,697 um
   ================================== =================

The command's notes name what it left out or estimated: paths through
the SRAMs use their typical-only timing views, one set of RC rules serves
both corners, the deck ran on 56 of the die's 280 windows, LVS traced
metal to the cells' pins since the kit has no LVS deck, and the
crossings check reads structure only. The block is still not signed off,
because the project's own power check misses the mask-alone target
(``signoff/pending``).
