=========================================
R017: Release 1.1, the hit counter change
=========================================

Run R017 made release 1.1 as a functional change on the routed database
of release 1.0 (commit ``15a5a2c``, run R016) and signed it off with
``signoff run signoff/trigger_engine_1_1.toml --record`` on commit
``2a089b2``, in a build folder that held the release 1.0 stages of that
commit. The sign-off command gave SIGNOFF PASS in 29 checks, with the
frozen check and every goal of the change passing. The own checks of
the changed layout (``make eco_checks``) passed but for the mask-alone
power, as in release 1.0.

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 555 changes
           note: clock_tree: frozen.except allows 227 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS trigger_engine_1_1: 29 passed; not applicable: lock, antenna, levels, faults, record

   PASS compare_lef: outline 196.83 x 131.22 um and 304 pins equal the release's
   PASS check_handoff_sdc trigger_engine_func.sdc at slow  (and at fast, and shift at both)
   PASS trial_top_timing: 8 slacks, view within 0.6 ps of flat timing, limit 5 ps
   PASS clock_gating: 9075 of 9334 flops (97.2%) behind clock gates, target 90%
   PASS scan_sim: 32 chains of 91 to 411 flops, 9334 flops in all, each passed at least 64 bits
   PASS reset_sim: control outputs known at 1435 core and 165 APB edges over three resets
   PASS power_idle: 2.362 mW, 12.5% of full load (18.827 mW), limit 15%
   FAIL power_mask_alone: 12.244 mW, 65.0% of full load (18.827 mW), limit 55%

1 Targets of the change
=======================

The targets were derived from the size of the change before the run and
stand as goals in the sign-off configuration. The comparison of the two
syntheses gave 1,337 cells to add for the 32 read data registers, whose
next state the patch changes, and the new unit: 207 flip-flops, 7 clock
gates and 1,123 gates of logic. Thirteen spare groups of 12 cells add
156. A fifth of the new logic again was allowed for repair and hold
buffers. The removed cells are the gates of the release read multiplexer
that the new one does not reuse, which the sweep of the stage counted.

.. table:: Targets and results of the change

   ============================ ======== ============================================
   Figure                       Target   R017
   ============================ ======== ============================================
   Cells added                  <= 1,800 1,694 (156 spare cells, 63 hold buffers)
   Cells removed                <= 600   555
   Cells moved                  0        0
   Cells resized                0        0
   Nets routed again            <= 4,000 3,810
   ============================ ======== ============================================

The 207 flip-flops went into chains 14 to 17 (73, 119, 4 and 11 of
them), ahead of the nearest release flip-flop, which leaves every chain
end in place. The longest chain has 411 flip-flops (limit 700). Each of
the seven new clock gates took the input of a leaf buffer of its own and
drives at most 32 flip-flops. The spare groups stand on a 6 x 4 grid over
the core, of which 13 points lie outside the notch and the macros: a
group within about 30 um of every point of the logic, which is as far as
a metal-only fix should have to reach.

The change added 63 hold buffers, against the 4,399 of release 1.0.
Eight are on the scan inputs of the new flip-flops. The other 55 are on
release paths whose hold the rerouted clock branches moved by a few
picoseconds: 43 on scan inputs and 12 on data pins, one of them a
write data pin of the frame memory. The change adds to the class of
hold buffers that the release already holds too many of, and the next
release's look at the scan order and the clock skew should count them.

2 Against release 1.0
=====================

The table compares the main figures with run R016.

.. table:: Main figures, R016 and R017

   ================================== =========================== ===========================
   Figure                             R016 (release 1.0)          R017 (release 1.1)
   ================================== =========================== ===========================
   Synthesized cells                  57,411                      58,617
   Placed cells                       64,260                      65,399
   Setup slack, SS / TT / FF          +37.4 / +161.2 / +223.7 ps  +26.6 / +160.7 / +222.9 ps
   Hold slack, SS / TT / FF           +21.1 / +12.9 / +8.5 ps     +21.0 / +13.2 / +8.7 ps
   Setup slack in shift, SS           +658.5 ps                   +653.9 ps
   Clock latency (SS), skew           216 ps, 24.9 ps             217 ps, 45.2 ps
   Port skew                          9.4 ps                      9.5 ps
   Worst clock slew                   (within 60 ps)              55.5 ps
   Static IR drop                     1.85% (12.9 mV)             1.85% (12.9 mV)
   Power at TT in sign-off            52.6 mW                     52.8 mW
   Full, idle, mask-alone power       18.68, 2.25, 12.11 mW       18.83, 2.36, 12.24 mW
   Router violations, deck markers    0, 0                        0, 0
   Line and branch coverage           98.8%, 98.5%                98.8%, 98.5%
   Mutants caught, all / control      90.0% / 95.0%               93.3% / 95.0%
   Wire length                        377,390 um                  401,539 um
   ================================== =========================== ===========================

The worst setup path is a release path in the clock recovery,
``u_front.u_recovery.frequency[0]`` to ``base[4][22]`` at +26.6 ps.
It had +72 ps on release 1.0's layout in the flow's own timer. Its
launch clock now arrives 17 ps later, because the branch that feeds it
was routed again with a new gate on its trunk, and the repair added a
buffer on its first net. The paths that the change made read as
follows in the flow's timer at SS: into the read data registers +58.3
ps (``u_regs.hs_rdata[16]``), into the counters +43.4 ps
(``u_hits.counter[28]``), from the condition register into the counts
+64.8 ps, and hold into the new flip-flops at least +34 ps on their scan
inputs. The clock skew rose to 45 ps, because the new gates add a gate
delay to their own flip-flops. Sign-off limits the skew at the port
registers alone, where it is 9.5 ps (limit 47 ps). The boundary at the trial top moved by at most
6 ps, on ``trg_out`` (integration notes, section 11).

3 What failed on the way
========================

The stage was developed on copies of the release database before this
run. Each failure below was seen there and fixed in the stage.

.. table:: Failures before the run

   ============================================ ==================================================
   Failure                                      Fix
   ============================================ ==================================================
   Matching the whole new netlist to the old    The new registers and the registers that the
   one by structure gave 44,824 cells to add,   patch's list names are the changed ones, and only
   because synthesis of the flat design         their cones are copied, reusing what matches
   restructures logic everywhere                exactly; the equivalence check proves the rest
   Seven gates on one feed net slowed that      One feed a gate, each the input of a leaf buffer
   branch, and a release path fell from +72 to
   -4 ps
   Hold repair on placement estimates put 786   Repair on extracted wires after the first route,
   buffers on release paths                     with setup alone repaired before it
   336 router violations where the new cells    A free site on each side of every new cell
   packed around the register file
   Spare flip-flops with a tied clock were      Their clock pin is on the nearest clock leaf
   unclocked endpoints
   407 ps of slew on scan enable, with 119 new  Each new flop takes the enable of a distinct
   loads on one net                             nearby flop, and the repair sees scan_en free
   Port budgets picked on the release tree, so  The stage reads the constraints again on the
   the hand-off constraints read 1.8 ps off     changed tree, and its reports come from a session
                                                of their own
   75 ps of clock slew at TT on ICGx5 gates     ICGx8DC gates
   The frozen check failed on the 555 removed   The stage writes the exceptions, which are
   gates and on the spare flops                 committed and compared with the built list
   ============================================ ==================================================

A sign-off run on an intermediate layout of this session failed the
frozen, clocks, electrical and record checks for the last four of these.

4 Not checked
=============

The change stage trusts the patch's list of changed registers, and the
equivalence check of the sign-off command proves the final netlist
equal to the synthesized patched RTL, so a register missing from the
list would fail there. The own checks of release 1.1 ran on commit
``a80d61b``, the layout's commit, and the reset check once more on
``c4aefdf``, whose fix of the nested make it needed. The lock check is
not applicable outside the main checkout, where no locked limits lie
beside it. The duplicate finder lists three pairs between the change
stage and release 1.0 scripts (the miss report, a clock net query and
the router call), which stay because the release scripts are not edited.
