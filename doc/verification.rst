==========================================================
Eye-Mask and Jitter Trigger Engine: Verification
==========================================================

1 Approach
==========

The block is checked against a bit-exact Python reference model of the
specification (``model/``), which was written before the RTL. The
self-checking SystemVerilog testbench (``tb/``) was written from the
specification by an author other than the RTL's. It plays per-cycle
stimulus and APB transfers from case files that ``tests/gen_cases.py``
derives from the model, and checks ``trg_out`` in every cycle, the hit
records in order, the record port rule and every APB read and error.
The generator runs each scenario three times with every APB transfer
executing early, in the middle and late in the window that the
handshake allows, and keeps only expected values that all three agree
on. The model's own self-test (``python3 -m model.selftest``) checks it
against the design review's cases. A second bench at the ports, the
handshake bench (``tests/handshake``), counts the wait states of APB
transfers around each reset (section 12).

2 Bench runs
============

The bench has eleven runs, selected by ``+test``. Together they take
about 1 s in the simulator, the longest (``spectrum``) about 0.2 s.

.. table:: Bench runs

   ================= ======================================================================= ===========
   Run               What it checks                                                          Review
   ================= ======================================================================= ===========
   ``workload``      4 Gb/s PRBS with every unit on; prints the throughput and trigger       R11
                     latency figures and the load window for power; then measures the loop
                     latency (section 2.4)
   ``idle``          clocks running and valid low in the workload's configuration            R8
   ``mask_alone``    mask and clock recovery alone on a 2 Gb/s pattern, a lost word every    R3, R8
                     500, no trigger on a passing mask
   ``cdr_lock``      0.1 UI phase steps early and late, +200 ppm, lost words; histogram      R1, R3
                     peak in bins 63 and 64, mean TIE 0
   ``spectrum``      one tone and eight tones at a ratio of 100, two records back to back,   R4, R7,
                     then a record with windows without crossings and a frame readout        R19, R20
                     across its swap
   ``apb_reset``     APB reset alone during a frame read held behind the finish unit; a      R4, R5, R10,
                     histogram read in the first cycle after record end; a write after an    R17
                     APB reset that dropped a read waiting behind the state copy
   ``core_reset``    core reset pulses of 3, 8 and 40 cycles at eight phases inside a        R5, R18
                     control write; access in the first cycle after each reset; pulses
                     that the APB side misses after an executed write
   ``reset_trigger`` ``rst_n`` 1 to 6 cycles before a trigger; reset in the mask-alone load  R6, R13
                     and then full load
   ``mask_bounds``   steep bounds with vertices on and off the breakpoints, every MASK_CTRL  R14, R16
                     value, hold-off values; bounds of 16 vertices and a six-vertex eye
                     armed over them (section 12); point 15 before a lost word; flat
                     bounds with an eye, upper and lower hit at each point index alone,
                     each decided by the range pre-test
   ``record_burst``  300 hit words with ready high (all delivered) and low (257 kept, 43     R9, R15
                     dropped and counted); bursts that meet a held record path
   ``registers``     reset values, every error case, interrupts, a short record, crossings
                     at a threshold point with no hysteresis
   ================= ======================================================================= ===========

2.1 Phases of the second review
-------------------------------

Each case of the second review has a directed phase at the end of an
existing run, with its expected values from the model. The table lists
them.

.. table:: Directed phases

   ===== ================= ==========================================================================
   Row   Run               Phase and checks
   ===== ================= ==========================================================================
   R15   ``record_burst``  Ready rises with the output register full and 10 records behind it, as 100
                           more hit words arrive one a cycle. All 111 records leave in order, with no
                           loss bit and REC_DROPPED 0. A burst of 400 from the same start fills the
                           path to 257 records, after which about one arrival in two is dropped. The
                           drop count and loss bits follow the port schedule of the specification
                           (section 4.6).
   R16   ``mask_bounds``   At 4 Gb/s with no crossing since ``trg_sync``, word 1 ends in a rising edge
                           (-300, 40), so point 15 lies at 0.294 UI inside an eye of +/-150 and reads
                           61 when the next word is lost. No trigger, no record and no crossing at a
                           threshold of 50 may follow, and POINTS_TESTED adds 31 for the two words.
                           The same words before a valid word give a record whose first hit point is
                           point 15 at 61.
   R17   ``apb_reset``     A frame read reaches the core about 9 cycles into the state copy of a third
                           record and waits for the frame memory. An APB reset of one cycle, asserted
                           with the access phase, drops the request, and a THRESHOLD write starts in
                           the first cycle after the reset. The write ends OKAY and reads back.
   R18   ``core_reset``    Writes of CTRL and of CMD with START execute, and then ``rst_n`` is low for
                           3 or 4 cycles placed between two ``apb_pclk`` edges, while the request is
                           still raised. CTRL then reads 0x20 and the record state stays IDLE. The
                           testbench fails the run if a pulse reaches an ``apb_pclk`` edge.
   R19   ``spectrum``      A one-tone record of 128 windows holds a constant stretch and then a lost
                           stretch of 100 words each, so windows 11 to 15 have no crossing. The frame
                           bins and the results match the model with x = 0 for those windows, and the
                           tone is still the only periodic jitter bin.
   R20   ``spectrum``      FRAME_SEQ is read before and after a readout of the front frame that
                           straddles the swap of the third record, and again around a readout with no
                           swap. The values match the model, differ across the swap and are equal
                           without it.
   ===== ================= ==========================================================================

The model's self-test has a case for each change of the model: the record
path schedule with a held and a full path, point 15 before a lost word,
and FRAME_SEQ.

2.2 Bad-input probes
--------------------

The phases of R15, R17, R18 and R19 pass on the RTL. Each was run on a
copy of the RTL with the weakness put back, and failed there. The checks
of the workload's ``points_untested`` and ``loop_latency_cycles``
(section 2.4) were probed the same way, on the RTL of commit ``0829e11``
and on a copy with one more register in the loop. The table lists the
probes.

.. table:: Probes

   ====== ================================================== ================= ====================================================
   Case   Weakness                                           Run               Result
   ====== ================================================== ================= ====================================================
   R15    reads of the FIFO macro take priority over writes  ``record_burst``  fails: records of the held burst go missing from the
                                                                               third on, and REC_WRITTEN and REC_DROPPED of the
                                                                               long burst differ
   R15    reads and writes alternate, so a record that       ``record_burst``  fails: records of the held burst go missing from the
          arrives in a read cycle is lost                                      fourth on, and REC_WRITTEN and REC_DROPPED of the
                                                                               long burst differ
   R17    the core answers a request whose synchronized      ``apb_reset``     fails: the write ends OKAY, and THRESHOLD reads back
          level fell (no abandon condition)                                    its old value 0x003C0019
   R18    the request synchronizer's reset value counts as   ``core_reset``    fails: CTRL reads 0x07 after both pulses, and the
          a low request (no refill condition)                                  record state reads CLEAR and then RUN
   R19    an empty window's mean taken from the divider      ``spectrum``      fails: FLOOR, RJ and frame bins 0, 11 and 40 of the
          instead of 0                                                         third record differ
   2.4    point 15 before a lost word tested (RTL of         ``workload``      fails: prints ``points_per_cycle 16.0004`` and
          commit ``0829e11``)                                                  ``points_untested -1``, and POINTS_TESTED reads
                                                                               0x8340 where 0x833F is expected
   2.4    the loop applies each word's TIE sum one edge      ``workload``      fails: prints ``loop_latency_cycles 12`` (expected
          late (``tie_sum`` registered once more in                            11); the loop phase's first trigger and record come
          ``clock_recovery.sv`` before the loop update)                        one word late, and TIE_SUM, NCO_FREQ_NOW, RJ and
                                                                               histogram and frame bins of the load differ
   ====== ================================================== ================= ====================================================

The existing phases of ``record_burst`` and ``core_reset`` also fail on
their probes. The record path probes were therefore also run on a case
file with the two new phases alone, where both fail as listed.

2.3 Runs on the RTL before and after the change
-----------------------------------------------

The RTL of commit ``0829e11`` did not leave point 15 before a lost word
unused (R16) and had no FRAME_SEQ register (R20). Seven runs failed on
it for these two reasons alone, as the table lists. With the point 15
rule left out of the model, every run except ``spectrum`` passed on that
RTL. On the RTL of commit ``1b5da0e``, which follows both rows, all
eleven runs pass.

.. table:: Runs that failed on the RTL before the change

   ================= ===== ===============================================================================
   Run               Row   Failing checks
   ================= ===== ===============================================================================
   ``workload``      R16   POINTS_TESTED one higher, from the last load word before the idle words, so
                           ``points_untested`` reads -1 (section 2.4); the other figures are unchanged
   ``mask_alone``    R16   POINTS_TESTED 6 higher, one for each word before a lost word
   ``cdr_lock``      R16   POINTS_TESTED 6 higher
   ``reset_trigger`` R16   POINTS_TESTED one higher
   ``mask_bounds``   R16   the point 15 phase (a trigger and a record where none is due, POINTS_TESTED,
                           CROSSINGS, HIT_WORDS, TRIGGERS and REC_WRITTEN), the hit count of three
                           records of words before a lost stretch, and POINTS_TESTED
   ``record_burst``  R16   the hit count of the last record of three bursts (16, not 15), and
                           POINTS_TESTED
   ``spectrum``      R20   the four FRAME_SEQ reads, which return 0
   ================= ===== ===============================================================================

The workload's ``points_per_cycle`` was at first POINTS_TESTED over
every valid word that the bench drove, 33,599 points over 2,100 words,
which is 15.9995 and was printed with three decimals as 16.000. The
point short is point 15 of the load's last word, which the idle words
after it leave unused. The figure now counts only the words with a valid
successor, as the specification defines it (section 8), and the run on
the RTL of commit ``1b5da0e`` prints 16 with no point untested.

2.4 Throughput and loop latency figures
---------------------------------------

The workload's figure lines are defined in the specification (section
8). Two of them are derived here from what the bench sees at the ports.

**Points per cycle.** POINTS_TESTED adds, for each tested word, 16
points when the next word is valid and 15 when it is invalid
(specification, section 4.5). From the counter clear before the load,
the bench counts the valid words that it drives and that are followed
by a valid word (N16) and by an invalid word (N15). With P the
POINTS_TESTED read after the load and its idle words, the points tested
in words with a valid successor are P - 15 N15, so ::

    points_per_cycle = (P - 15 N15) / N16
    points_untested  = 16 N16 - (P - 15 N15)

The subtraction assumes that every word before an invalid word was
tested. One that was not makes P 15 lower and shows as 15 untested
points, and one that counted 16 points shows as -1, so the run fails on
either. The quotient is printed as an integer when it is one, and
otherwise truncated to as many decimals as N16 has digits, which never
rounds a shortfall up to 16. The load gives P = 33,599, N16 = 2,099 and
N15 = 1, so the workload prints ``points_per_cycle 16`` and
``points_untested 0``.

**Loop latency.** ``loop_latency_cycles`` is the number of ``clk`` edges
from the edge that captures a word holding a crossing (edge 0) to the
first edge at which the recovered edge phase includes that crossing's
TIE. After the load and the reads of its figures, so that the power
window and the other figures stay as they are, the workload clears the
counters and arms a loop phase with these settings:

* NCO_FREQ is 0x400000, four UI a word, so that without a correction
  phi0 stays 0 and every point phase is a multiple of 1/4 UI.
* The upper band is 2047 at the phases 0 to 3072 and -2048 at 4096, and
  MASK_CTRL enables the upper condition alone. A point at a multiple of
  1/4 UI sees 2047, while a point at a 12-bit phase of 3512 or more sees
  a bound below 300.
* LOOP_GAIN has kp = 2 and ki = 31, so that a late crossing moves phi0
  and leaves f as it is.

The stimulus is a ``trg_sync`` word and 20 words at -300, one word that
rises to 300 with a crossing 1/4 UI late (TIE 1024), and 24 words at
300. The crossing's correction moves phi0 back by 1/16 UI, so that
point 0 of every word from then on lies at phase 3840, where the band is
at -1025. No word hits before the correction, and every word hits from
the first corrected one on, each with its trigger and record. NCO_PHASE
then reads 0xF00000.

The bench notes the edge E_c that captures the crossing's word. For the
first trigger after it, it takes the capture edge E_h of the hit word
from its record's timestamp, as it does for ``trigger_latency_cycles``.
That word is the first whose point phases include the correction, since
the words between it and the crossing's word were tested on the same
samples and did not hit. The oscillator holds a word's phase at its
edge 3 (specification, section 3), so the corrected phase is first held
at edge E_h + 3, and the phase held at the edge before it, that of the
preceding word, lacks the correction. Hence ::

    loop_latency_cycles = E_h - E_c + 3

On the RTL the first corrected word is the eighth after the crossing's,
since S[n-7] enters phi0[n+1], and the workload prints
``loop_latency_cycles 11``. The bench fails the run when the figure
differs from the value that the case generator derives from the model
for this phase, which is the specification's, or when no word hits.

3 Own checks
============

The sign-off command checks the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout, power, drop and the
decks. The project's own scripts cover what it does not measure.

.. table:: Own checks

   ========================== ==================================================== ===========================================
   Check                      Target                                               Seen to fail on
   ========================== ==================================================== ===========================================
   ``make check_floorplan``   utilization on the L, keep-outs, pin sides, macro    ``tests/cases/check_floorplan_bad``
                              orientation, chains, layers, SLVT share
   ``make power``             idle at most 15%, mask alone at most 55% of full     a missing activity file; the figures of
                              load, standard cells at TT, at each grade's clock    release 1.5 (run R032), which fail the
                              with its loads; release 1.6's targets at 1.0625 GHz  targets of release 1.6
                              (at most 17.90, 2.42 and 11.51 mW), each load below
                              release 1.5's at 1.2 GHz, and idle and mask-alone
                              shares no higher than release 1.5's at each grade
   ``make clock_gating``      at least 90% of flops behind clock gates             ``tests/cases/clock_gating_bad``
   ``make hold_buffers``      at most 1,500 hold-buffer cells, reported by class;  ``tests/cases/hold_buffers_bad``, five hold
                              in release 1.2 also at most 60,936 placed cells      buffers against a limit of four (in CI)
                              other than hold buffers
   ``make compare_lef``       the hand-off abstract's pins and outline equal       a copy of an abstract with one pin moved
                              release 1.5's (release 1.1's up to release 1.4,      (in CI)
                              release 1.4's in release 1.5)
   ``make scan_sim``          a pattern shifted through every chain                a netlist with one chain cut
   ``make reset_sim``         no control output unknown after each reset, four     an output register without reset
                              states
   ``make check_handoff``     the hand-off LEF's L outline, an open notch, every   ``tests/cases/check_handoff_bad``; the
                              pin open and reachable from the edge it faces, with  clearance rule on the abstract of run R009
                              0.072 um of clearance
   ``make trial_top``         registers in the notch and at the left edge routed   an abstract obstructed over the notch
                              to the block's sample pins, ``clk`` and ``trg_out``
                              with no router violation
   ``make trial_top_timing``  the paths across the block's boundary at the trial   the fast timing view in place of the slow
                              top, timed at SS and FF with the block's netlist     one at SS
                              and SPEF and with its Liberty view, within 5 ps of
                              each other. This is the project's own flat timing
                              across a hierarchy.
   ``make flat_timing``       every endpoint inside the block in flat timing at    a copy of the trial top's functional SDC
                              the trial top, both modes, setup at SS and hold at   with 30 ps of hold uncertainty
                              SS and FF: no negative slack, and the loss against
                              the block alone on the same paths reported
   ``make check_handoff_sdc`` each hand-off SDC read alone with the hand-off       a copy of the functional SDC with one port
                              netlist, SPEF and the kit's views, one corner a      misspelt
                              session: no unmatched object, no unconstrained
                              endpoint, worst slack within 1 ps of the flow's
                              report
   ``make equivalence``       the stitched netlist equal to the RTL                one AND gate turned into an OR gate
                                                                                   (``make test_equivalence``, about 15
                                                                                   minutes, outside CI)
   ========================== ==================================================== ===========================================

Each check has a ``test_`` target that runs it on its bad input and
passes only when the check fails there. The checks that time the block
(``check_handoff_sdc``, ``trial_top_timing``, ``flat_timing`` and
``power``) run once for each speed grade from release 1.5 on
(``GRADE=fast`` or ``GRADE=standard``). The change stages of releases 1.3 and 1.4 and
their checks (``make hold_change_checks``, ``make metal_change_checks``
with ``make test_metal_change``) stand at those releases' commits.

4 Mutants
=========

The sign-off mutant run draws 30 mutants over all modules and 20 in the
control logic. On the RTL of commit ``1b5da0e`` its first draw left
five survivors. One of them, an evaluator's pre-test result stuck at 0
(point 1, eye top), showed that no run had a hit that the pre-test
decided, and ``mask_bounds`` gained the phase that catches it. The
benches then caught 27 of 30 (90.0%) and 19 of 20 (95.0%).

The macro and point clock gates (runs P007 and P008) changed the RTL and
with it the draw. On the RTL of commit ``11d1aec`` the benches caught 26
of 30 (86.7%) and 17 of 20 (85.0%) in the full sign-off run R014, and a
run of the bench, coverage and mutant checks alone drew the same mutants
and left the same seven survivors. The packed point registers of commit
``2da8634`` moved the draw again, and in run R015 on commit ``dfe032f``
the benches catch 27 of 30 (90.0%) and 19 of 20 (95.0%), with four
survivors that R014 had too. The sign-off command tried none of the
survivors for equivalence, because its prover cannot model the memory
cells of the macro models. None of them can change a port or a
register, so no test can catch them. The table lists each survivor of
the two draws with the reason.

.. table:: Surviving mutants

   ======================================== ===================================================================
   Mutant                                   Why no port shows it
   ======================================== ===================================================================
   crossing path clock-gate enable stuck    It only adds clock edges. The registers they reach either take
   at 1                                     zeros from idle valid bits or have a load enable that is 0 while
                                            the gate would be closed.
   mask array clock-gate enable with its    It only adds clock edges. Outside a tested word and arming, every
   busy term stuck at 1                     load enable in the array is 0, and the valid and hit registers
                                            that load on every edge take zeros that they already hold.
   lane 3 histogram read clock gate with    The gate then passes every edge. The macro reads only at an edge
   its test enable inverted                 with its read enable set, which the gate's own enable already
                                            passes, so the added edges change neither the memory nor its read
                                            data. Only the macro's clock power rises.
   mask array phase bit 1 of point 3        The record takes the phase of the first hit point alone, so a
   inverted at edges where the point does   point's phase register is read only while its hit bit is set. The
   not hit                                  hit bit and the phase load at the same edge from the same
                                            condition, so the phase read is always the one loaded, and the
                                            inverted bit is overwritten before any read.
   Goertzel unit 1 difference of the        The sum stage reads the difference only at an edge where the
   product stage loaded at every edge       product stage holds work. That stage's work bit was set at the
   (control)                                previous edge, which also loaded the difference in the RTL, so the
                                            value read is the same and the other loads are never read.
   crossing unit level of point 14 loaded   The level gives the direction of a crossing in interval 14 and is
   at every crossing clock edge (control)   read only for a lane that holds that crossing. The crossing bit of
                                            interval 14 and the level load at the same edge, at which the RTL
                                            also loads the level, so the value read is the same.
   Goertzel state bank kept at 0 when a     The ended bank is copied in the 66 cycles after DONE. A following
   record starts (control)                  record's START is accepted in DONE at the earliest, and its first
                                            window, after which its first states are written, begins at least
                                            160 cycles after that. The copy is therefore always over before
                                            the same bank is written again, and the bank bit only decides
                                            which half of each state memory holds the states.
   ======================================== ===================================================================


5 Release 1.1
=============

The patch of release 1.1 changes the model, its self-test, the case
generator and the bench, written from the specification by an author
other than the RTL's. The bench keeps its eleven runs, which read the
cases from the case folder that a define names, so that the patched
bench reads the cases that the patched generator writes into the copy.
Every hit counter read follows a POINTS_TESTED read in the same burst.
The bench also fails when a hit counter is above POINTS_TESTED, and
when a counter that a case lists as equal to POINTS_TESTED differs from
it, whenever the burst executes. The table lists what each run adds.

.. table:: Release 1.1 additions to the bench runs

   ====================================== ======================================================================================
   Run                                    What release 1.1 adds
   ====================================== ======================================================================================
   ``workload``                           a burst of POINTS_TESTED and the three hit counters after the load, which must be
                                          coherent, and reads after the loop section with the upper condition alone
   ``idle``, ``mask_alone``, ``cdr_lock`` hit counters that stay 0, and STATUS bit 8 in every STATUS read
   ``core_reset``                         counters that are not 0 during traffic, then a core reset, after which the hit
                                          counters read 0 before any POINTS_TESTED read, so the copies are cleared too
   ``reset_trigger``                      the hit counters in the final reads
   ``mask_bounds``                        counts after each MASK_CTRL setting, with disabled conditions held; exactly 16 points
                                          of each condition in the section of decided hits; bounds that overlap, so that a point
                                          counts as eye and as upper or lower hit, with all conditions on, the eye off and the
                                          bands off; reads without a new POINTS_TESTED read, which return the old copy; two
                                          bursts during hit traffic, each followed by CLEAR; bands crossed inside the eye, so
                                          that every point meets all three conditions, with three bursts in that traffic
                                          (section 5.1)
   ``record_burst``                       the counters before and after a CLEAR
   ``registers``                          reset values, ignored writes, START that keeps and CLEAR that clears counters and
                                          copies, the undefined word now probed at 0x0A8, and reads at the offset of
                                          POINTS_TESTED in other regions and register pages, which take no copy (section 5.1)
   ====================================== ======================================================================================

The new checks were seen to fail. On the release 1.0 RTL the 1.1 cases
fail in every run, on STATUS bit 8 and on the hit counter reads. The
check that no counter exceeds POINTS_TESTED cannot fail on release 1.0,
so it was shown to fail on a copy of the 1.1 RTL whose hit counter
addresses returned the live counters instead of the copies, where
``mask_bounds`` failed 14 times, and on a case edited through the case
folder. The model's self-test gained a test of the counters (overlap,
the edge at which a word counts, disabled conditions, START, CLEAR,
copies, wrap and the core reset), which fails on a model with the
counters broken on purpose.

The edge at which a word is counted and the reads that end with
``apb_pslverr`` are covered as section 5.1 describes.

On the patched RTL the sign-off mutant run catches 28 of 30 mutants
(93.3%) over all modules and 19 of 20 (95.0%) in control logic, and
coverage is 98.8% of lines and 98.5% of branches (run R017). The draw
holds one mutant in the hit counters, an input of the eye count stuck
at 0, which ``mask_bounds`` catches. The three survivors are the crossing
path gate enable, the mask array gate's busy term and the Goertzel state
bank of the table in section 4, for the reasons given there.

5.1 Counting edge and refused reads
-----------------------------------

A tested word is counted by POINTS_TESTED and by the three hit counters
in a read that executes at its edge 11 or later (interface section 3).
The bench cannot place a transfer at a chosen edge inside the
handshake's window, so it checks the rule as it shows at the ports. The
copies are taken at the edge of the POINTS_TESTED read, so in traffic in
which every used point meets every enabled condition, each copy equals
POINTS_TESTED whichever edge the read or a CLEAR executes at. A counter
or copy that takes a word one edge late or early differs from it by the
16 or 15 points of one word.

After its two bursts, ``mask_bounds`` writes the upper band at -50 and
the lower band at 50 inside the eye of +/-100, so that a point at 0
meets all three conditions, and drives words at 0 with a lost word every
47 steps. Three bursts of POINTS_TESTED and the hit counters run in that
traffic, and the testbench fails the run unless every copy equals
POINTS_TESTED. The first burst follows a CLEAR with no word in flight.
The others follow a CLEAR that lands on the traffic, which checks the
CLEAR rule of interface section 5 for all four counters. A counter that
is one edge late matches POINTS_TESTED again after a CLEAR on the
traffic, since it loses one word and gains another, so only the first
burst catches it. The edge of POINTS_TESTED itself is checked in the
model's self-test only.

A read of POINTS_TESTED ends with ``apb_pslverr`` only around a core
reset (interface sections 4 and 6). That reset clears the counters and
the copies, and the first word captured after it is counted from its
edge 11, so a copy that such a read took would be 0, the value that the
copies already hold. No run makes such a read, because no port could
show its copy. The one exception is a read that the APB side refuses
after the core has resumed, and its window depends on the delay of the
APB side's reset synchronizer, which the interface description does not
give. The rule that a refused read is without effect is checked instead
in ``registers`` on reads outside the regions at POINTS_TESTED's offset
in address bits 7:0 (0x0540, 0x0840, 0x2240, 0x4040 and 0xC040). The
same offset in the register pages without registers (0x0140, 0x0240 and
0x0340) is read as well, and those reads end OKAY but are no
POINTS_TESTED reads. Between a POINTS_TESTED read and these reads 24 more
words are counted, and HITS_UPPER and HITS_LOWER must still return the
earlier copies, which are not 0, until the next POINTS_TESTED read.

Each of these checks was run on a copy of the RTL with one fault, with
the cases of commit ``5e8c500`` and with the new cases. The table lists
the probes. The faults that act on all three counters were already
caught by the earlier bursts of ``mask_bounds``, with the eye and upper
conditions.

.. table:: Probes of the counting edge and refused reads

   ===================================================== =========== ==================================================
   Fault                                                 Old cases   New cases
   ===================================================== =========== ==================================================
   the three counters add a word at edge 11              fail        fail: HITS_LOWER is 608 in the first crossed burst
                                                                     with POINTS_TESTED 624, eye and upper too
   the lower counter alone adds a word at edge 11        pass        fail: HITS_LOWER is 608 with POINTS_TESTED 624
   the three copies taken one edge after the read        fail        fail: every copy is 640 with POINTS_TESTED 624
   the lower copy alone taken one edge after the read    pass        fail: HITS_LOWER is 16 above POINTS_TESTED in all
                                                                     three crossed bursts
   CLEAR keeps the count added at its own edge, in the   fail        fail: every copy is 3340 with POINTS_TESTED 3324
   three counters                                                    after the first CLEAR on the traffic
   CLEAR keeps the count added at its own edge, in the   pass        fail: HITS_LOWER is 16 above POINTS_TESTED after
   lower counter alone                                               both CLEARs on the traffic
   copy also on a refused read at POINTS_TESTED's        pass        fail: HITS_UPPER reads 0x232 and HITS_LOWER 0xC0,
   offset                                                            where the copies 0x119 and 0x060 are due
   copy on any read at the offset, in every region       pass        fail: the same two reads
   copy on a read at the offset in any register page     pass        fail: the same two reads
   ===================================================== =========== ==================================================

6 Release 1.2
=============

Release 1.2 carries the function of release 1.1 in its sources, and the
bench under ``tb/`` is the locked copy of release 1.1's bench, which the
sign-off command's lock check compares. Cases that the locked bench
cannot express stand in ``tb/pending`` with their reasons: the fixed
edge 11 of the counters and a POINTS_TESTED read that ends with
``apb_pslverr`` (section 5.1). The bench, mutant and coverage checks run
on the new sources in CI, and the record run R020 runs every check of
this document on the layout of release 1.2.

The flow's new steps are held by checks that exist for them: the scan
order by the scan shift simulation through every chain, which reads the
chain lengths and ends that the clock tree stage writes, and by the
floorplan check's chain rules; the macro lead and the clock trim by the
sign-off command's hold, setup and clock checks; the shared tie cells by
the equivalence check and the sign-off command's extraction, which found
their first names clashing (run R019). The hold-buffer check and the
pin comparison are new own checks with bad inputs of their own.


7 Release 1.3
=============

Release 1.3 keeps the sources, the bench and the cases of release 1.2,
so the bench, mutant, coverage and equivalence checks judge the same
function. The change of release 1.3 adds buffers and resizes two clock
gates, which the sign-off command's frozen check holds to buffers and
sizes on the release 1.2 placement, and its equivalence check proves the
changed netlist against release 1.2's synthesis.

The flat check is new with this release. It was run on release 1.2
before any change (run R023) and fails on a bad input
(``make test_flat_timing``, section 3). It compares each endpoint only
where the worst path starts on the same register or macro in both views,
since the sample registers of the trial top drive ports that the block
alone leaves unconstrained. It judges the layout tool's extraction, the
one that the hand-off SPEF carries, and not the sign-off command's.

The functional change stage shares its release-cell procedures with the
hold change. It was run once after that move, through ``make change``,
on a scratch change that inverts one bit of the request write data and
was not committed. The stage stopped on the placement padding of an
empty list of new cells, since the change rewires one pin and adds no
cell. With that mended, it removed one cell, routed one net again and
moved no release cell. Its sign-off was not run.

8 Release 1.4
=============

Release 1.4 adds the TRIGGER bit by a metal change, whose RTL, model and
bench changes stand as patches in ``eco/release_1_4`` and are applied to
a copy of the sources under ``build/metal_change/src``. The locked bench
stays the bench of releases 1.2 and 1.3. The patched bench adds one run,
``trigger_irq``, and changes no existing check. Its cases are generated
from the patched model, so five existing runs (``workload``,
``reset_trigger``, ``mask_bounds``, ``record_burst`` and ``registers``)
now expect bit 4 of IRQ_STATUS after their triggers and of IRQ_ENABLE
after their all-ones writes. The model's self-test gains a test of every
row of specification section 12.2 but the consecutive triggers, and it
fails on models with the enable mask at 0x0F, with the clear winning and
with a pending trigger kept through the reset.

The table lists what ``trigger_irq`` checks. A monitor on the ports
follows every edge at which an access can execute, 2 to 4 ``clk`` edges
after the first edge that follows the setup phase, and keeps the bits
and TRIGGERS for each. A latency is dropped at its first wrong read, and
exactly one must remain at the end of the run. This rests on every
register access having one latency, which holds for the RTL but which
the interface does not promise.

.. table:: The run trigger_irq

   ================================= ===================================================================
   Case                              Check
   ================================= ===================================================================
   set in mid-traffic                a hit word in PRBS traffic sets TRIGGER and counts in TRIGGERS; a
                                     read at edge n+2 returns 1 and one at edge n+1 returns 0
   clear                             a write of 0x0F leaves the bit, a write of 0x10 clears it
   clear against a trigger           34 clears swept across a trigger's phases: at edge n+1 the bit
                                     stays, at edge n it is set again, at edge n+2 it clears; the run
                                     fails if any of the three has no case
   ``apb_irq``                       equal to TRIGGER and its enable once both held 4 ``apb_pclk``
                                     cycles, rising 2 to 4 ``apb_pclk`` edges after edge n+1; the
                                     enable cleared with the bit set, a trigger with the enable off and
                                     enable writes beside a trigger
   core reset alone                  four pulses of 8 to 100 cycles in traffic with both bits set, two
                                     of them just before a trigger; both bits and ``apb_irq`` 0 after
                                     each, the first access after each answered or refused as the
                                     interface gives, a read during the reset refused
   APB reset alone                   one with a trigger inside the reset and one with both bits set;
                                     the first access after it reads IRQ_STATUS 0x14 and IRQ_ENABLE
                                     0x10, ``apb_irq`` low in the reset and following within 4 cycles
   release probe                     IRQ_ENABLE written 0x18 reads 0x18, and 0x08 is restored
   ================================= ===================================================================

On the patched RTL the twelve runs take 1.3 s together, the new run
0.25 s. In four states the new run passes as well. On release 1.3's RTL
the new run fails with 38 errors, the first at 981 ns, where the
IRQ_ENABLE read after the write of 0x18 returns 0x08. Nine changes of
the new logic made by hand were each caught: the clear winning, the
status taken one edge early, the enable or the status ignoring the
reset, either register's bit 4 reading the other's, the level ignoring
the enable, any write clearing and no write clearing. The first two are
caught only by the monitor.

Not covered by a bench case: triggers of consecutive words with HOLDOFF
at 0, reads of the vertex, histogram and frame regions and of register
pages 1 to 3 at offsets 0x10 and 0x14 with TRIGGER set, an enable write
at exactly edge n+1, the asynchronous timing of ``rst_n``, and the
state before the first reset. The sign-off command's equivalence check
proves the gates of the change against the patched RTL, which states
these cases.

The metal change stage checks the paths of its tapped nets and that its
spares are unused, and ``make test_metal_change`` runs it on its own
result, which it refuses. The clock gating check counts a spare
flip-flop as a register once its D input is off its tie cell, and it
still fails on its bad input.

9 Release 1.5
=============

Release 1.5 holds release 1.4's function in its sources, and its locked
bench is release 1.4's patched bench, with ``trigger_irq`` among the
twelve runs of every bench and netlist run. The cases are generated from
the model with the TRIGGER bit, so the runs expect exactly what they
expected of release 1.4. The RTL states the bit as a fifth bit of the
interrupt registers, and the sign-off command's equivalence check proves
the synthesized and final netlists against it.

The fast grade changes no rule of the interface that counts cycles, so
the twelve runs serve both grades at the standard grade's sample rate.
Six of them also have cases of the fast grade, which
``tests/gen_cases.py --grade fast`` writes into ``tests/cases/fast``.
They are generated at 9.6 GS/s with that grade's NCO_FREQ and at the bit
rates of the standard cases, and the locked bench runs them from that
folder at 0.833 ns. The three power loads give the fast grade's power
figures. The other three are the runs whose checks rest on the ratio of
the bit rate to the sample rate, that is the loop's lock, the place of
the TIE histogram, the tone frequencies of the spectrum and the phases
at which points meet steep bounds.

The fast grade's cases are listed in the table, with what each checks
at 9.6 GS/s. The figures in parentheses are those of the standard cases.

.. table:: Cases of the fast grade

   ================= ========== ===============================================================
   Run               NCO_FREQ   Check at 9.6 GS/s
   ================= ========== ===============================================================
   ``workload``      0x355555   4 Gb/s full load with 16 points a cycle, no dropped crossing,
                                32 cycles a bin update, trigger and loop latencies of 10 and
                                11 cycles, and the load window for power
   ``idle``          0x355555   clocks running and valid low, the idle load for power
   ``mask_alone``    0x1AAAAB   2 Gb/s mask test and clock recovery alone, no trigger on a
                                passing mask, the mask-alone load for power
   ``cdr_lock``      0x355555   4 Gb/s at +200 ppm with 0.1 UI phase steps and lost words, no
                                trigger on the eye mask, histogram peak in bin 63, mean TIE
                                0.20 (0.33)
   ``spectrum``      0x355555   one tone and eight tones at the bin frequencies of the 1.2 GHz
                                clock (bin 10 at 3.076 MHz against 2.724 MHz), each counted as
                                periodic jitter, also across windows without crossings
   ``mask_bounds``   0x355555   steep bounds on 4 Gb/s PRBS at every MASK_CTRL and hold-off
                                value, 2,373 records (2,393) and 2,905 triggers (2,906)
   ================= ========== ===============================================================

The section of ``mask_bounds`` on point 15 before a lost word writes the
standard grade's NCO_FREQ (0x3C3C3C) at the fast grade as well. Its
fixed words were drawn at that value's point phases, and at 0x355555
point 14 of the rising word lies on the eye's edge at 0.25 UI and hits
ahead of point 15. The generator checks each case against the model
before it writes it. With 0x3C3C3C in place of 0x355555, ``cdr_lock``
triggers on its passing mask and misses its histogram and TIE checks,
and ``spectrum`` counts none of its tones. On the RTL the fast
``cdr_lock`` case with its NCO_FREQ write changed to 0x3C3C3C fails with
1,334 errors, the first a trigger after step 99.

The other six runs have no fast cases, because their outcome does not
depend on the sample rate. The table gives the reason for each.

.. table:: Runs without fast cases

   ================= ===================================================================
   Run               Reason
   ================= ===================================================================
   ``apb_reset``     Its PRBS only fills the histograms and frames that its reads meet,
                     and the APB reset cases that it checks are counted in ``clk`` and
                     ``apb_pclk`` cycles.
   ``core_reset``    It plays one fixed word, which stands for no bit rate, and checks
                     writes under reset pulses, the first access after each reset and
                     the reset of the hit counters.
   ``reset_trigger`` Its checks count cycles from the fall of ``rst_n`` to the trigger
                     of a glitch word, and the locked 2 Gb/s mask test that carries the
                     glitches is that of ``mask_alone``, which has fast cases.
   ``record_burst``  Its words are fixed and hit flat bands, so the records, their order
                     and the rule of the record port follow from the words alone.
   ``registers``     It checks register fields, errors, interrupts and a short record on
                     idle words, and its oscillator and crossing cases play fixed words
                     at fixed NCO_FREQ values.
   ``trigger_irq``   Only the flat bands at +/-420 are on, so only its glitch words hit,
                     at any phase, and it checks the interrupt bits against triggers,
                     resets and APB edges.
   ================= ===================================================================

The sign-off command takes at most twelve bench runs from a design
description, so each grade has its own. The standard grade's
(``design.json``) runs the twelve runs on the standard cases at 0.941 ns.
The fast grade's (``design_1200.json``) runs the six runs of the first
table on the fast cases at 0.833 ns and the other six on the standard
cases at 0.941 ns, so its bench, netlist and mutant checks see the fast
grade's sample rate wherever an outcome depends on it. Each sign-off
configuration also runs the other grade's cases of ``cdr_lock``,
``spectrum`` and ``mask_bounds`` as a second bench, which the command
counts in its mutant and coverage checks but not in its bench and netlist
checks. In the simulator the twelve standard runs take 2.14 s and the
three added fast runs 0.60 s, so all fifteen take 2.82 s, far below the
40 s that the design description allows for its runs. ``make bench`` runs
all fifteen, and the handshake bench at both clocks (section 12).

The model's self-test adds a lock test at the fast grade: a 4 Gb/s PRBS
at 9.6 GS/s settles with 0x355555 (mean TIE 0.11, histogram peak in bin
64), and the standard grade's reset value 0x3C3C3C does not settle there
(mean TIE 12.7, peak in bin 94). The test fails with either value in the
other's place and with the stimulus at the standard grade's sample rate.

Not run:

- the six runs without fast cases at 0.833 ns, so that their APB and
  reset cases are not seen where an ``apb_pclk`` cycle spans 9.6 core
  cycles instead of 8.5 (the transfers of the six fast runs see that
  ratio)
- any bench run at 0.833 ns on the standard cases, which would stand for
  a higher bit rate
- the netlist check of either configuration on the other grade's cases

10 Release 1.6
==============

Release 1.6 keeps release 1.5's sources, bench and cases, so every run
expects what it expected of release 1.5. Its netlist differs in its clock
gates: synthesis puts up to 32 flip-flops of one enable behind one gate,
which gives 372 inferred gates where release 1.5 had 1,166, and the
layout bars the DC gate cells. The sign-off command's equivalence check
proves the synthesized and final netlists against the RTL, its clock
gating proof covers the new gates, and its netlist runs take each grade's
design description as in section 9. The share of flip-flops behind
gates stays 97.2%, since the same registers are gated.

The power check holds release 1.6's targets: at most 17.90, 2.42 and
11.51 mW at 1.0625 GHz, each load below release 1.5's at 1.2 GHz, and
idle and mask-alone shares no higher than release 1.5's at each grade.
On release 1.5's own power files (run R032) it fails the full-load and
mask-alone targets at 1.0625 GHz and all three loads at 1.2 GHz, which is
its bad input for these lines. The LEF comparison now takes release
1.5's abstract, written by ``make release_pins`` from the build of
``make release RELEASE=1.5`` (run R037). Its pins and outline equal
release 1.4's, so the pin table of the layout is unchanged.

Not run for release 1.6: a bench or netlist run of its own beyond those
of the sign-off command and the own checks, since the function is
unchanged.

11 Wide-notch derivative
========================

The derivative is release 1.6's synthesized netlist in another outline,
so its sources, bench, cases and model are release 1.6's, and every run
expects what it expected of release 1.6. Its sign-off configuration runs
the twelve runs of the standard grade's design description on the RTL
and on its own netlists, with the fast grade's three cases as extra runs
for mutants and coverage, as the standard grade's configuration does.
The equivalence check proves the synthesized netlist and the
derivative's final netlist against the RTL, and CI proves its stitched
netlist with the equivalence checker.

The own checks run on the derivative's layout as on release 1.6's, with
three that change for its outline. The table gives each with the bad
input that it is seen to fail on.

.. table:: Checks of the derivative's outline

   ======================== ================================================ ==================================================
   Check                    What it holds                                    Bad input
   ======================== ================================================ ==================================================
   floorplan check          notch 50% x 50% of the width and height, with    release 1.6's stitched placement with the
                            every other floorplan and scan target            derivative's targets (``make test_check_floorplan
                                                                             VARIANT=wide_notch``), which fails on the notch
   hand-off check           the abstract's L with a 50% x 50% notch, open    release 1.5's abstract with the derivative's
                            and with every pin reachable                     targets (``make test_check_handoff``)
   pin order check          every pin on release 1.6's edge, in release      release 1.6's abstract with ``smp_data[0]`` and
                            1.6's order along it                             ``smp_data[1]`` swapped (``make test_compare_lef``)
   power check              each load at most 3% above release 1.6's,        release 1.5's power files of run R032, which fail
                            idle at most 15%, shares reported                all three loads
   ======================== ================================================ ==================================================

The pin order check compares the derivative's abstract with release
1.6's, written by ``make release_pins PINS_RELEASE=1.6`` from the build
of ``make release RELEASE=1.6`` (run R040), whose pins equal release
1.5's. The power check of the derivative reports the idle and
mask-alone shares without holding them to release 1.6's, since the
derivative's targets are its loads against release 1.6's.

Not run for the derivative: a bench or netlist run of its own beyond
those of the sign-off command and the own checks, since the function is
release 1.6's, and the fast grade's timing, which the derivative does
not serve.


12 Handshake bench and bounds of 16 vertices
============================================

The handshake bench drives the APB port and the resets of the block
alone and counts the wait states of every transfer, which the main bench
does not. It was written from the interface description (sections 4 and
6). Each sign-off configuration runs its three runs at its own grade's
clock as a further bench, which the command counts in its mutant and
coverage checks, and ``make bench`` runs them at both clocks. The table
gives each run with what it checks.

.. table:: Handshake bench runs

   ====================== ======================================================================== ===========
   Run                    What it checks                                                           Transfers
   ====================== ======================================================================== ===========
   ``transfer_timing``    register reads and writes with idle cycles between them (3 or 4 wait     162
                          states) and with each setup phase in the cycle after the previous
                          completion (4 or 5), the setup edges in every eighth of the ``clk``
                          period
   ``apb_reset_timing``   APB resets of 3, 4 and 6 cycles on an idle bus and after 0 to 4 access   231
                          edges of a LOOP_GAIN read, then an ID read set up at the 1st to 7th
                          edge after the rise. Its request rises at the 5th edge, or at its
                          setup edge if that is later, and it completes 4 or 5 edges after the
                          request. ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` stay low
                          while the reset acts.
   ``core_reset_abandon`` a THRESHOLD write with ``rst_n`` low around its setup phase, which       263
                          ends with ``apb_pslverr``, then ID reads back to back and set up at
                          each edge from 0 to 8 after ``rst_n`` rises, with the rise at 8 phases
                          of an ``apb_pclk`` cycle. Each read is refused without wait states or
                          returns the ID with OKAY after 3 to 7 wait states. THRESHOLD keeps
                          its reset value, and a last write takes effect.
   ====================== ======================================================================== ===========

At 0.941 ns every spaced transfer has 3 wait states (66) and every
back-to-back one 4 (96). No fourth wait state occurs, since the core
answers within 5 ``clk`` cycles, well inside one ``apb_pclk`` cycle,
and the bench has no metastability. For the same reason the bench
reaches neither the sixth edge after an APB reset nor the longer first
transfers that a late synchronizer sample gives, so it checks the
interface description's timing only where every synchronizer takes a
level at the first edge after it changes. The ID reads after an APB reset
that are set up at edges 1 to 5 after the rise complete at edge 9, and
those at edges 6 and 7 at edges 10 and 11. Under the core reset, 48
writes end with ``apb_pslverr`` after wait states and 32 are refused,
45 ID reads are refused and 53 return OKAY. The figures at 0.833 ns are
the same, except 44 refused and 54 OKAY reads. The three runs take about
0.6 s at each clock in Verilator, and give the same figures in the
four-state simulator.

The bench's inputs reach the design 100 ps after it drives them. In
Verilator a clocked process can take a nonblocking assignment that the
bench makes at the same edge, so without the delay a setup phase driven
after an edge is sampled at that edge, one edge earlier than the bench
counts. The main bench, which is locked, drives its APB inputs in that
way, so in Verilator its transfers are sampled one ``apb_pclk`` edge
earlier than its comments give. Its twelve runs on the standard cases
also pass in the four-state simulator, which takes the assignments at
the next edge.

``mask_bounds`` has a phase with two bounds of 16 vertices, the most
that a bound holds. The eye top has the shape of the eye mask's top,
drawn with 16 vertices and no last flag, so vertex 15 ends it, and the
eye bottom is its mirror with vertex 15 flagged. A line from vertex 0
to vertex 15 of either bound closes the eye (-100 at the top and +100 at
the bottom), so every eye hit rests on the vertices between. 160 words
of 4 Gb/s traffic with an eye glitch in every fifth word give 10 hit
words with 14 eye hits at 1.0625 GHz (9 and 9 at 1.2 GHz). The
six-vertex eye is then armed over the same memory, where vertices 6 to
15 of the long bounds stay and must be ignored, and the same traffic
gives 10 hit words with 13 eye hits (9 and 9). Triggers, records and
counters are compared with the model.

On the RTL the bench, mutant and coverage step of CI (``signoff run
signoff/trigger_engine_1200.toml --only
lock,design,bench,mutants,coverage``) passes with the new runs. The
benches catch 28 of 30 mutants and 19 of 20 in the control logic, and
the three survivors are those of section 4. In run R045, ``make
signoff`` on commit ``b8d69e0`` gave SIGNOFF PASS for the three
configurations, with the new phase of ``mask_bounds`` passing on the
synthesized and final netlists of both grades. Both new checks were run on
copies of the RTL with one line changed, and fail there. With either
change the same CI step fails. The table lists the results.

.. table:: Faults that the new runs fail on

   ========================================== ========================== =====================================================
   Change in the copy                         Run                        Result
   ========================================== ========================== =====================================================
   arming reads vertex ``low_index - 1`` in   ``mask_bounds``, both      fails: HIT_WORDS, TRIGGERS and REC_WRITTEN read 0
   place of ``low_index + 1``                 grades                     where 10 are expected and HITS_EYE 0 where 14 and 13
   (``mask_arming.sv``)                                                  are, ``trg_out`` stays low at each expected trigger,
                                                                         and the point 15 phase that follows fails as well
                                                                         (56 and 54 errors)
   the APB side takes the handshake as idle   ``transfer_timing``        fails: every back-to-back transfer has 3 wait states
   whenever the acknowledge synchronizer                                 (96 errors)
   reads 0, whatever the request and the
   refill (``apb_slave.sv``,
   ``handshake_idle``)
   (the same)                                 ``apb_reset_timing``       fails: ID reads set up at edges 1 to 4 after the rise
                                                                         complete at edges 7 and 8 (72 errors)
   (the same)                                 ``core_reset_abandon``     fails: ID reads end with OKAY after 1 or 2 wait
                                                                         states or with ``apb_pslverr`` after 1, and THRESHOLD
                                                                         reads end with ``apb_pslverr`` (16 errors at
                                                                         0.941 ns, 17 at 0.833 ns)
   ========================================== ========================== =====================================================
