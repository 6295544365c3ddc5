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
against the design review's cases.

2 Bench runs
============

The bench has eleven runs, selected by ``+test``. Together they take
about 1.5 s in Verilator.

.. table:: Bench runs

   ================= ======================================================================= ==========
   Run               What it checks                                                          Review
   ================= ======================================================================= ==========
   ``workload``      4 Gb/s PRBS with every unit on; prints the four throughput and latency  R11
                     figures and the load window for power
   ``idle``          clocks running and valid low in the workload's configuration            R8
   ``mask_alone``    mask and clock recovery alone on a 2 Gb/s pattern, a lost word every    R3, R8
                     500, no trigger on a passing mask
   ``cdr_lock``      0.1 UI phase steps early and late, +200 ppm, lost words; histogram      R1, R3
                     peak in bins 63 and 64, mean TIE 0
   ``spectrum``      one tone and eight tones at a ratio of 100, two records back to back    R4, R7
   ``apb_reset``     APB reset alone during a frame read held behind the finish unit; a      R4, R5, R10
                     histogram read in the first cycle after record end
   ``core_reset``    core reset pulses of 3, 8 and 40 cycles at eight phases inside a        R5
                     control write; access in the first cycle after each reset
   ``reset_trigger`` ``rst_n`` 1 to 6 cycles before a trigger; reset in the mask-alone load  R6, R13
                     and then full load
   ``mask_bounds``   steep bounds with vertices on and off the breakpoints, every MASK_CTRL  R14
                     value, hold-off values
   ``record_burst``  300 hit words with ready high (all delivered) and low (257 kept, 43     R9
                     dropped and counted)
   ``registers``     reset values, every error case, interrupts, a short record, crossings
                     at a threshold point with no hysteresis
   ================= ======================================================================= ==========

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
   ``make power``             idle at most 15%, mask alone at most 55% of full     a missing activity file
                              load, standard cells at TT
   ``make clock_gating``      at least 90% of flops behind clock gates             ``tests/cases/clock_gating_bad``
   ``make scan_sim``          a pattern shifted through every chain                a netlist with one chain cut
   ``make reset_sim``         no control output unknown after each reset, four     an output register without reset
                              states
   ``make check_handoff``     the hand-off LEF's L outline, an open notch, every   ``tests/cases/check_handoff_bad``
                              pin open and reachable from the edge it faces
   ``make eqcheck``           the stitched netlist equal to the RTL                one AND gate turned into an OR gate
                                                                                   (``make test_eqcheck``, about 15 minutes,
                                                                                   outside CI)
   ========================== ==================================================== ===========================================

Each check has a ``test_`` target that runs it on its bad input and
passes only when the check fails there.

4 Mutants
=========

The sign-off mutant run draws 50 mutants. The benches catch all but
three, none of which can change a port. They are listed here with the
reason.

.. table:: Surviving mutants

   ======================================== ===================================================================
   Mutant                                   Why no port shows it
   ======================================== ===================================================================
   mask array clock-gate enable with the    Outside reset the gate stays open, and the extra edges load
   reset term inverted                      nothing because every load enable in the array is 0 while the mask
                                            is off. In reset the gate closes only when the array is idle, and
                                            then the registers that the reset clears already hold their reset
                                            values.
   crossing path clock-gate enable stuck    It only adds clock edges. The registers they reach either take
   at 1                                     zeros from idle valid bits or have a load enable that is 0 while
                                            the gate would be closed.
   vertex memory clock inverted             The memory's inputs come from registers, so each access still
                                            happens once a cycle, half a cycle early, and its read data is
                                            first used a full cycle later. Only setup and hold in silicon
                                            would differ.
   ======================================== ===================================================================
