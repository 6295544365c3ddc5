========================================================
Eye-Mask and Jitter Trigger Engine: Design Review Record
========================================================

1 Scope
=======

The plan was reviewed against the customer's requirements before any
design work, by three reviews that took no part in it: ordinary
operation, limits with errors and mode changes, and the budgets. Each
review worked concrete cases through the plan and reported only faults
that it could show with a failing case. Every fault below was checked
and the plan changed. A row of high severity has a bench run or flow run
that covers it.

2 Findings
==========

The table lists each finding with its failing case, its fix and the run
that covers it. Bench runs are named by their ``+test`` argument.

.. table:: Review findings

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R1   high     The loop added the TIE to the phase: with the oscillator     TIE is the crossing phase minus the nearest edge, positive   ``cdr_lock``; model self-test
                 0.1 UI ahead and two crossings a word at kp = 3 the error    when late; phi0 += 16 f - (S >>> kp), f -= S >>> ki.
                 grew by a quarter each word and the loop settled half a UI
                 off, every TIE in bins 0 and 127 and every word a mask hit.
   R2   high     The notch as blockages in a rectangular die gives a 183 x    The hand-off LEF carries the L as an OVERLAP outline with    ``make check_handoff``, ``make trial_top``
                 122 um hand-off LEF with obstructions over the notch, so     no obstruction in the notch; utilization is taken on the L.
                 the capture block overlaps it and cannot reach the sample
                 pins.
   R3   high     Holding the oscillator through a valid-low word left the     A valid-low word is lost signal time: phi0 advances by 16 f  ``mask_alone``, ``cdr_lock``
                 edges 0.235 UI off at 4 Gb/s: false triggers on a clean eye  with f held and no correction; no crossing across a gap;
                 and a false TIE cluster.                                     hysteresis restarts disarmed.
   R4   high     Each spectrum unit reads its state memory every cycle of a   The first two passes of a record read no states; the ended   ``spectrum``, ``apb_reset``
                 record, so the finish found no read slot for the ended bank  bank is copied into the back frame in those 64 cycles and
                 with records back to back.                                   finished in place.
   R5   high     A level handshake with one side reset: a core reset after    Four-phase levels; the core executes only after seeing the   ``core_reset``, ``apb_reset``
                 the core's acknowledge repeated a write; after an APB reset  request low since its reset; the APB side refuses while the
                 a cleared acknowledge synchronizer let a transfer complete   synchronized core reset is high and after its own reset
                 with an old read's data.                                     waits for its acknowledge synchronizer to refill.
   R6   high     With synchronous resets only, flip-flops behind a clock      Every clock-gate enable, unit-level and inferred, is ORed    ``reset_trigger``; reset simulation
                 gate that is closed during reset are never reset: unknown    with its domain's reset.
                 ``apb_irq`` or ``trg_out`` after reset.
   R7   high     The floor was the mean of all 64 powers, so no bin could     The floor is the mean of the 56 smallest powers, with the 8  ``spectrum``; model self-test
                 exceed 64 times it: at a ratio of 100 a tone 38 dB over the  largest held in a sorted register during the pass.
                 noise counted as random jitter.
   R8   high     Mask-alone power: interpolator, crossings and recovery must  Each evaluator pre-tests the amplitude against its bound's   ``make power``: idle met, mask alone open
                 run for the phases and the array is clocked in both loads;   minimum and maximum and loads its wide registers only when
                 an estimate put mask-alone near 66% of full load against     that cannot decide; dividers load only with a crossing;
                 55%.                                                         per-unit power from the first placed netlist.
   R9   medium   The record FIFO was written on every hit word and read only  A record passes the FIFO into the output register while the  ``record_burst``
                 in other cycles: 300 back-to-back hit words with the         FIFO is empty; otherwise the FIFO is written first (R15).
                 controller ready delivered nothing during the burst and
                 dropped 44 records.
   R10  medium   Histograms were never cleared between records, read all      A 128-cycle clear sweep before every record; histogram       ``apb_reset``; gate simulation
                 ones from a gate-level start, and could be read while the    reads only once the last update is written.
                 last updates of a record were in flight.
   R11  medium   ``cycles_per_bin_update`` as record cycles over samples      Defined as 2048 x windows / bin updates from the block's     ``workload``; mutants
                 read 32.05 for a correct record and 32 for a block whose     own counter: exactly 32 when correct.
                 second unit never writes.
   R12  medium   The outline was fixed from the first synthesis and S chosen  The outline is fixed from the synthesis at the chosen S.     floorplan check, run R003
                 after it: S = 16 adds about 1,000 um2 and puts the starting
                 utilization near 60%.
   R13  medium   "A core reset takes effect within three cycles" is one or    The reset acts from the fourth edge after ``rst_n`` falls    ``reset_trigger``
                 two edges short of a three-stage synchronizer.               (fifth at worst); a trigger in flight may still pulse.
   R14  medium   The bound's fixed ``>>> 7`` did not match the phase bits     The point phase is 12 bits and the 7 bits under the segment  ``mask_bounds``; model self-test
                 left below the segment select for S of 4, 8 and 16.          select are ``frac``; lower bits are dropped.
   ==== ======== ============================================================ ============================================================ ==========================

3 Second review
===============

A second review read the plan as changed against the requirements and
worked six cases through it. Each case held for the plan as written.
Where the design had already gone further than the plan, the row says
so, and the directed test was still added and seen to fail on a design
without the fix.

.. table:: Second review findings

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R15  medium   With the output register full, 10 records in the FIFO and a  Writes take the FIFO macro first, and it is read only at an  ``record_burst``
                 hit every word, strictly alternating writes and reads keep   edge without a write, so a burst fills the macro and only
                 10 records held and lose every record that arrives in a read records beyond 257 held are dropped. The RTL already did
                 cycle, uncounted.                                            this; the plan and the model alternated.
   R16  high     Point 15 before an invalid word is extrapolated from s6 and  Point 15 of a word whose next word is invalid is not used.   ``mask_bounds``
                 s7 alone: a rising edge (-300, 40) gives 61 at 0.285 UI      It is not tested or counted in POINTS_TESTED, and interval
                 where the signal is near 280, so a clean eye triggers and a  15 of that word is not examined.
                 crossing can be mistimed.
   R17  high     An APB reset while a frame read waits behind the state copy  The core answers only a request whose synchronized level     ``apb_reset``
                 lets the new transfer's request meet the old read's late     stayed high from arrival to answer, and a dropped request
                 acknowledge: a register write ends OKAY without effect.      ends without an acknowledge. The RTL already did this.
   R18  high     A core reset of about 4 cycles after an executed write       The request synchronizer's output counts only once both      ``core_reset``
                 clears the request synchronizer, whose reset value reads as  stages have refilled after the reset. The RTL already did
                 a low request, so the still-raised request executes again.   this.
   R19  medium   A window without crossings has a 0/0 mean. Taken from a      Such a window updates every bin with x = 0, and the          ``spectrum``
                 restoring divider it is 4095 and buries a tone under an      divider's output is not used. The RTL already did this.
                 impulse of 16.8 million in every bin.
   R20  medium   The frames swap while software reads the front one, so a     FRAME_SEQ adds 1 at the edge of each swap. Software reads it ``spectrum``
                 bin's two words or the results can come from two records,    before and after a readout and repeats the readout when it
                 with no indication.                                          changed.
   ==== ======== ============================================================ ============================================================ ==========================


4 Review of the macro clock gates
=================================

The macro clock gates of the specification's section 5 change the clock
structure, so the change was worked through the same way before its
layout was judged. Two faults were found, one of them in the first
layout with the gates.

.. table:: Findings on the macro clock gates

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R21  high     One ICGx1 in front of both clock pins of a two-port register Each port's clock has a gate of its own, opened by that      sign-off ``electrical``
                 file drives 50 fF: 613 ps of slew at SS against the 320 ps   port's enable, and the clock tree stage sizes every macro    and ``clocks``; stage
                 limit in the first layout with the gates, and a macro clock  gate to ICGx5.                                               reports
                 far slower than its registers'.
   R22  medium   The clock tree stage picks the unit gates by the name        A gate that drives only macro clock pins is a macro gate,    clock tree log: 15 macro
                 pattern ``*_gate.u_icg`` and moves them to a row at the      whatever its name. It stays out of the root row and takes    gates, 8 unit gates;
                 clock root. A macro gate named like a unit gate would clock  the place of the macro's leaf buffer.                        hold into the macros at
                 its macro from the root, over 150 ps before the registers                                                                 FF in the stage reports
                 that feed it, and hold into the macro would fail.
   ==== ======== ============================================================ ============================================================ ==========================


5 Review of release 1.1
=======================

The plan of release 1.1 (specification section 9) was reviewed before its
RTL was written, by a review that took no part in it and had the
customer's requirements, the specification and the plan. It worked cases
through the counters' coherence with POINTS_TESTED, the resets, the load
on the array's hit nets, scan and clock gating of the new flip-flops and
the exceptions of the frozen check. The edges of the plan, CLEAR and the
core reset at every edge of a hit word, overlapping conditions, MASK_CTRL
changes in flight, point 15 before an invalid word, ARM during a test,
the gating share (97.2% after the change) and the chain lengths (at most
403) were found sound. The table lists the faults and their fixes.

.. table:: Findings on release 1.1

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R23  high     Two reads execute at least 37 edges apart, so under traffic  A read of POINTS_TESTED copies the three counters at its     ``mask_bounds`` (bursts
                 with every point in the eye HITS_EYE read after              edge, and the hit counter addresses return the copies. CLEAR under traffic), model
                 POINTS_TESTED came back 592 points higher, a ratio of 1.037. and the core reset clear the copies too.                     self-test
   R24  high     The 96 counter flip-flops on one ICGx1 load it with 44 fF,   One gate for each group of at most 32 flip-flops, each       sign-off ``electrical``
                 at its 46 fF limit, with 533 ps of slew at SS, and the       taking the place of a leaf buffer of the clock and sized to  and ``slack`` of release
                 change builds no tree.                                       ICGx5, so that no tree is needed.                            1.1
   R25  medium   Spare flip-flops and the added chain members break the scan  The change writes its own chain lengths, and spare cells are ``make eco_checks`` (scan
                 shift check: the chains hold 9,238 flip-flops and the        named ``spare_`` and counted out of the scan shift, the      shift, floorplan check)
                 netlist more, and a chain that gains an odd number changes   chain cover and the gating share.
                 parity.
   R26  medium   Removing the fill and sweeping the old read multiplexer      The frozen table lists the fill, the new unit's cells and    sign-off ``frozen`` of
                 fails the frozen placement check, and the new flip-flops     the removed gates, with the reason.                          release 1.1
                 fail its clock tree check.
   R27  medium   Release 1.0 reads 0 at the new addresses without an error,   STATUS bit 8 (HIT_COUNTERS) reads 1 from release 1.1.        ``registers`` and every
                 so a clean eye on 1.1 reads like a block without counters.                                                                run that reads STATUS
   R28  low      The plan repaired hold at FF only, while sign-off also       The change's repair works at SS and FF.                      sign-off ``slack`` of
                 judges hold at SS.                                                                                                        release 1.1
   R29  low      The interface gave no edge for the counters, so a read at    The interface states that a word is counted in a read that   model self-test
                 edge 10 of a hit word could be taken either way.             executes at its edge 11 or later.
   R30  low      POINTS_TESTED wraps after 2^28 tested words (253 ms), after  The ratio is given as differences modulo 2^32 between two    none, a rule of the
                 which the stated ratio of counter over POINTS_TESTED is      bursts fewer than 2^28 tested words apart.                   interface
                 wrong.
   R31  low      The plan's frozen list left out the pin order.               The frozen table keeps ports, pins, pin order, outline,      sign-off ``frozen`` of
                                                                              placement and clock tree.                                    release 1.1
   ==== ======== ============================================================ ============================================================ ==========================


6 Review of release 1.2
=======================

The plan of release 1.2 (specification section 10) was reviewed before
its first layout run, by a review that took no part in it and had the
customer's requirements, the specification and the plan, with the kit's
timing views and the reports of a trial layout for figures. It worked
cases through a chain that crosses a gate domain, a shift path between
two leaves of one gate at FF (11 ps to spare, no hold cell), a data path
between two point gates (+4.1 ps of hold at FF, +34 ps of setup at SS in
the trial), shift mode at SS and FF with both clocks at 10 ns, the spare
cells' clocks and ties (free-running sinks of under 1% of idle power,
out of the chains and the gating share), the macro lead and the budgets.
The table lists the faults and their fixes.

.. table:: Findings on release 1.2

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R32  high     The skew target had no definition. With 5% derates and no    The target is the sign-off command's core clock skew figure, goal ``clock_skew_ns`` of
                 credit for the shared path, two registers of equal delay at  the spread of the registers' clock latencies at SS without   the sign-off configuration
                 the mean of 214 ps read 21 ps apart, and the trial read 64   derates, held by a goal. Routing adds about 5 ps that the
                 to 207 ps by other measures.                                 tree builder cannot see, so the routed stage resizes clock
                                                                              drivers to narrow the spread.
   R33  high     The power shares were to be no higher than release 1.1's     The locked 15% and 55% stay in force, and the comparison     ``make power``, lines
                 12.5% and 65.0%, a bound above the locked 55% for mask       with release 1.1 is an added check, with full load in mW.    ``power_release_*``;
                 alone. Full load falls as hold buffers go, so an unchanged   The idle share against release 1.1 is listed as a miss where ``tb/pending``
                 idle power reads as a higher share (12.6%).                  it fails for that cause.
   R34  medium   "Placed cells below 65,399 less the hold buffers removed"    Placed cells are the standard cells of the final netlist     hold-buffer check, bound
                 had no counting base: the trial failed by 365 cells with tie without taps and fill, as the sign-off command counts them,  on the cells other than
                 cells and passed by 139 without them. Chains "balanced" was  so at most 60,936 other than hold buffers. One tie cell for  hold buffers; floorplan
                 not defined.                                                 each macro and value replaces 480. Core chains stay within   check, chain lengths
                                                                              one flip-flop of each other.
   R35  medium   The macro lead of one tree level was not what the trial      The feed moves up by arrival until the macro is 20 ps ahead  clock tree log, lead of
                 built: the ICGx5 in front of the frame memory takes 28 to 30 of the mean core register at FF, by two levels at most, and  each macro; macro class of
                 ps at FF into its 25 fF, so the SRAM was clocked 6.3 ps      a move that makes the latest core register later by over 0.5 the hold-buffer check
                 after its driver, and nothing reported the lead.             ps is taken back. The stage log gives each macro's lead.
   R36  medium   The plan let a later metal-only change use the spares, but   The specification states that the change stage is a full-    none, listed as open
                 the change stage adds and places cells, and it placed spares layer stage that keeps the spares, which it no longer adds,
                 of its own under the names of the base spares.               and that a metal-only stage is not written.
   R37  low      The scan order compared arrivals at SS with 6 ps of          The order compares arrivals at FF with 3 ps of allowance;    sign-off ``slack``,
                 allowance. Branches of unlike cells scale apart between the  links that it accepts and that miss by a few picoseconds are hold/shift/FF; scan class
                 corners: 4.0 ps at SS was 6.2 ps at FF, 0.7 ps of slack.     padded.                                                      of the hold-buffer check
   R38  low      Setup was held 10 ps in hand while the target is +20 ps, and The routed stage repairs every end below 20 ps of setup on   goal
                 the routed stage repaired only misses below 0.               extracted wires.                                             ``setup_slack_func_SS_ns``
   R39  low      SRAM figures rested on typical-only views without being      They are marked as estimates, and the hold is 50 ps on every none, a document change
                 marked as estimates, and the plan gave 4 to 50 ps of hold.   input.
   R40  low      Two lines of the hold-buffer budget were not derived, and    Every line is derived in section 10.7, and the check has a   hold-buffer check
                 series that end on scan enables or logic fell in no class.   fourth class for scan enables, logic and ports.
   ==== ======== ============================================================ ============================================================ ==========================

7 Review of release 1.4
=======================

The plan of release 1.4 (specification section 12) was reviewed after
the first run of the change stage and before sign-off, by a review that
took no part in it and had the customer's requirements, the plan and the
interface. It evaluated every gate of the mapping for a trigger alone, a
clear alone and both at one edge, enable writes of 1 and 0, the core
reset at each phase, a trigger during each reset, and reads and writes
of the two registers and of others. It also checked the counts of gates,
nets and flip-flops, the frozen layers and the crossings. The table
lists the faults and their fixes.

.. table:: Findings on release 1.4

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R41  high     The read strobes of bit 4 were justified by address alone.   The plan states each tapped net's function. Simulation of    sign-off ``equiv`` of
                 If they were the offset decode only, a vertex, histogram or  the cones shows the read selects are 1 only when a read of   release 1.4; no bench case
                 frame read at offset 0x10 or 0x14, a register page 1 read or exactly 0x0010 or 0x0014 executes, and equivalence of the
                 a write answer would take TRIGGER into bit 4 of the read     final netlist proves the change.
                 data, and the XOR would invert real data.
   R42  medium   The two new flip-flops stay out of the scan chains, so they  None in this change, as the change request sets the flip-    none, listed as open
                 are unknown in a scan capture, and the interrupt level's     flops outside the chains. The plan states the loss and that
                 path from bits 3:0 passes a gate that they control.          a stitch by metal alone is possible.
   R43  medium   The checks left out every flip-flop named spare, so they     A spare flip-flop counts once its D input is off its tie     clock gating check
                 would have counted 9,334 flip-flops after the change, and    cell, and the figures are 9,336 flip-flops, 97.20% against
                 97.22% was a rounding slip for 97.23%.                       97.23%.
   R44  medium   With HOLDOFF at 0, two consecutive hit words keep trg_out at TRIGGER is set at the edge after every edge at which trg_out sign-off ``equiv``; no
                 1, and a clear at the edge after the second trigger left     is 1, and the table has a row for consecutive triggers.      bench case
                 TRIGGER at 1, which "set at the edge after trg_out rises"
                 did not predict.
   R45  medium   The outcome of a read after the APB reset was "as before the A read returns the bits as the core holds them, which the    ``trigger_irq``, APB reset
                 reset", but a trigger during the reset sets TRIGGER.         APB reset does not change.                                   with a trigger
   R46  low      The function was counted as 14 gates, and the allowance on   12 gates and two flip-flops, and an allowance of the         goal ``nets_rerouted``
                 rerouted nets took two cells for hold where an inverter pair mapping's nets, four for hold cells and 10 for neighbours.
                 adds two nets.
   R47  low      The release probe with TRIGGER already set and its enable    The probe is made after the core reset and before CTRL is    ``trigger_irq`` release
                 clear raised apb_irq for about six APB cycles.               written, when no trigger can fire.                           probe
   R48  low      apb_irq was said to stay low after the core reset until a    apb_irq stays low until an enabled bit is set again, and the ``trigger_irq`` core reset
                 trigger, though bits 3:0 raise it too, and a trigger just    table gives the short level before the reset acts.
                 before the reset acts was not covered.
   ==== ======== ============================================================ ============================================================ ==========================

8 Review of release 1.5
=======================

The plan of release 1.5 (specification section 13) was reviewed by a
review that took no part in it and had the customer's requirements, the
plan, the interface, the constraints of both grades and the trial
databases of run R031. It recomputed the port budgets, the crossing
bound, the scaled macro powers and the drop, checked the trial figures
against the databases, and worked the hold budget, the register values
that stand for rates, the power loads, the worst trial path and the
interrupt bits through the plan. The table lists the faults and their
fixes. The review read the repair to 10 ps as the repair to 8 ps, and
row R49 gives the case as it stands.

.. table:: Findings on release 1.5

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R49  medium   The routed repair to 8 ps ended at 7.3 ps with 1,375 hold    None within the limit: a repair to 10 ps took 1,674 cells,   goals ``hold_slack_*``,
                 cells, and the sign-off command read 5.1 ps at FF at a       and another layout took 1,554 at 8 ps (R031). The plan       hold-buffer check
                 write-data pin of the vertex memory, 0.1 ps above the        states the thin margins of both, and they stay listed as
                 margin of 5 ps.                                              open.
   R50  high     NCO_FREQ's reset value and the interface's values are those  The interface gives NCO_FREQ as 2^24 rate / (16 f_clk) with  model self-test at
                 of 1.0625 GHz. At 1.2 GHz 0x3C3C3C is 4.52 Gb/s, and the     the values of both grades, the bin frequencies and the       9.6 GS/s
                 model's loop never locked on a 4 Gb/s PRBS at 9.6 GS/s       ratio interval of both grades, and software of the fast
                 with it (mean TIE error 0.232 UI), where 0x355555 locked.    grade writes NCO_FREQ before a record.
                 Bin frequencies and the ratio interval also follow the
                 clock.
   R51  medium   The power at 1.2 GHz reran the 8.5 GS/s cases at 833 ps, so  The fast grade's three loads are generated at 9.6 GS/s with  power check, fast grade
                 its full load was a 4.52 Gb/s PRBS with 13% more crossings   that grade's NCO values, and the power note gives each
                 a cycle, and the idle share was read against it.             load's bit rate.
   R52  medium   The records' worst path (-92.1 ps) ran from trg_rec_ready    The plan names the path's cause. The RTL that sums the       R031; goal
                 through the carry chains of the FIFO's counts, not to the    counts for both values of the ready input was built and      ``setup_slack_func_SS_ns``
                 output buffer, and closed in the trial only with every       met timing, but its layout took 1,554 hold cells, over the
                 cell on it swapped to SLVT.                                  limit, so the path stays closed by SLVT (+49.5 ps).
   R53  low      The fast grade's setup goal of +10 ps gave away 10 ps of the The goal at 833 ps is +20 ps.                                goal
                 routed stage's 20 ps, which neither grade would then hold.
   R54  low      The plan put both interrupt flip-flops behind a clock gate   The plan states the structure as built: the status bit on    clock gating check
                 and said trg_out carried no tap, but the status bit is       every cycle, the enable bit gated, and trg_out's net
                 clocked every cycle and trg_out's net feeds it after the     feeding the status bit after its inverter.
                 port's inverter.
   ==== ======== ============================================================ ============================================================ ==========================

9 Review of release 1.6
=======================

The plan of release 1.6 (specification section 14, as first written) was
reviewed by a review that took no part in it and had only the customer's
requirements and the specification. It recomputed the power table, the
cost of a gate's clock pin and of a cluster driver, the gate counts, the
5% targets and the share arithmetic, and worked the enable timing, the
skew, the hold budget and the trials through the plan. The table lists
the faults and their fixes. The figures of the fixes come from the trials
of run R035.

.. table:: Findings on release 1.6

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R55  medium   Power recovery kept the 10 ps setup margin that the stages   Recovery ran on the trial at a 30 ps margin, the routed      R035 trial C; goal
                 hold before routing, 10 ps under the routed goal of 20 ps,   goal and the 10 ps held before routing. It sized no cell,    ``setup_slack_func_SS_ns``
                 so the routed repair would size the same paths up again,     because the worst slack at global route was 16.2 ps, and it
                 and no trial before routing could show what it saved.        is dropped from the plan.
   R56  medium   The targets passed a saving made at full load alone:         A saving is kept only if it lowers mask alone by at least    power check
                 17.00, 11.51 and 2.42 mW meet them with the mask-alone share 0.55 times what it lowers full load, and the power check
                 at 67.7% against release 1.5's 64.3%.                        fails either share above release 1.5's at either grade.
   R57  medium   A merged gate stands ahead of its branch, so its enable      The trials time the enables with the tree in. The routed     R035 trial C; goal
                 loses the branch's delay, 20 to 40 ps at 833 ps, where the   trial kept 56.1 ps at the worst gate enable at SS and        ``setup_slack_func_SS_ns``
                 worst routed end of release 1.5 had 33.9 ps.                 833 ps, and 27.6 ps at its worst end by the sign-off
                                                                              command.
   R58  medium   The routed repair aims at 8 ps of hold on the layout tool's  The margin stays at 8 ps and the routed stage repairs ends   goals ``hold_slack_*``
                 extraction, which reads SRAM pins up to 3.7 ps better than   below it on extracted wires. The routed trial read 6.6 ps
                 sign-off, so a pin repaired to 8.0 ps can read 4.3 ps, and   at FF by the sign-off command, against 5.1 ps in release
                 the new tree moves each macro's lead.                        1.5.
   R59  medium   The hold-cell budget leaves 125 cells, about 0.8 ps of       The trials count hold cells by class. The routed trial took  hold-buffer check
                 repair near the margin, and smaller cluster drivers          1,333 (434 at scan inputs, 606 at SRAM pins, 273 in data
                 lengthen the leaves that hold links cross.                   paths, 20 others) against release 1.5's 1,375.
   R60  medium   Skew has 1.9 ps of room (23.1 against 25 ps), and a tree     Skew is judged on the routed trial by the sign-off clock     goal ``clock_skew_ns``
                 that meets 25 ps on estimated wires routes about 5 ps        check, not at the tree stage. Trial C read 26.9 ps, since
                 worse. The routed trim sizes up the late drivers, which      the routed trim made no step. Its steps now keep to the
                 gives back part of a cluster-driver saving.                  tree's own cells, which narrowed the register clock spread
                                                                              from 30.7 to 27.1 ps on the same design, and the power is
                                                                              taken after the trim.
   R61  low      The estimate left out the buffers that a merged gate's       Measured: with gates by enable alone the tree's buffers      R035 trials A and B1
                 branch needs, about 0.18 mW at full load.                    rose by 0.46 mW, most of it in 150 BUFx16f roots of the
                                                                              gates' branches. The second saving therefore sizes the
                                                                              roots by load as well.
   R62  low      The fast grade's target, each load below release 1.5's,      The target stays as the release asks. The routed trial       power check, fast grade
                 passes savings far smaller than the 13% more that the plan   drew 7.6%, 24% and 10% less than release 1.5 at 1.2 GHz,
                 expects there.                                               and the power note gives both grades' savings.
   ==== ======== ============================================================ ============================================================ ==========================

10 Review of the wide-notch derivative
======================================

The plan of the derivative (specification section 15, as first written)
was reviewed by a review that took no part in it and had only the
customer's requirements, the derivative's requirements and the
specification. It recomputed the outline and the utilization, the macro
row, the record FIFO's place and the column's gaps, the pin counts, the
drop at each register file's place, the clock distances, the port
budgets and the power targets, and found them sound. The table lists the
faults and their fixes.

.. table:: Findings on the derivative

   ==== ======== ============================================================ ============================================================ ==========================
   Row  Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ ==========================
   R63  medium   The notch corner was rounded to the nearest row, y 69.120    The floorplan script snaps the notch corner down to the      floorplan check
                 um, which leaves a notch 68.850 um high, 0.499 of the        sites and rows, so the notch is never smaller than its       ``notch``, hand-off check
                 137.970 um. A capture block of 50% of the height overlaps    share. The corner is now at y 68.850 um and the notch        ``notch``
                 the engine's top row under the notch by 0.135 um.            69.120 um high, 0.501 of the height. Release 1.6's corner
                                                                              is unchanged, since it fell on the grid both ways.
   R64  medium   The targets hold the hand-off constraints within 1 ps and    No margin changes. The 1 ps and 5 ps are the limits that     flat check; own checks
                 the boundary within 5 ps, against release 1.6's 0.05 and     the checks of release 1.6 already apply, and the table's     ``check_handoff_sdc``,
                 0.3 ps, so a 5 ps loss at the boundary could eat the 5 ps    first column gives that release's measured figures. Hold     ``trial_top_timing``
                 hold margin unseen.                                          at the top is held by the flat check, which times every
                                                                              endpoint of the block flat in the trial top and fails on
                                                                              any negative slack. Section 15.9 now says so.
   R65  medium   The scan pins are spread over release 1.0's width, a         The span is a setting of the pin script (release 1.6's       pin order check
                 setting that section 15.8 did not list, and a pin script     settings hold 196.83 um), and section 15.8 lists it. The
                 that spread them over the derivative's 206.928 um would      order check compares every edge with release 1.6's
                 move them past about four APB pins on the bottom edge.       abstract.
   ==== ======== ============================================================ ============================================================ ==========================
