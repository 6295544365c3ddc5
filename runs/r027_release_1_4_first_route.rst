==============================================
R027: Release 1.4, first routes of the mapping
==============================================

Run R027 is the first two runs of the metal change stage
(``flow/metal_change.tcl``) on the final database of release 1.3 as
release run R026 built it, each followed by the release stages (fill,
GDS, picture, hand-off views) and a partial sign-off. The stage took
7 s, of which the router took 1 s, and its report of the router held no
violation in either run.

The first run mapped the function of specification section 12.3 with
the trigger taken as its inverse from the QN output of
``u_trigger.trg_out``. It changed the 27 nets of the mapping, and the
router moved five neighbours. Sign-off on that layout, with the patched
RTL resynthesized and without the patched bench, passed every check of
the logic, timing and layout groups but those that need the bench:

::

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 32
   setup_slack_func_SS_ns 0.037193  hold_slack_func_FF_ns 0.005705  clock_skew_ns 0.024066
   ERROR power  the workload test=workload fails on the final netlist: BENCH FAIL 4509.300 ns:
                operation 48 (code 2, address 0010): read 00000017, expected 00000007

The power and drop checks run the bench's workload on the final netlist,
and release 1.1's bench, whose cases come from the unpatched model,
expects IRQ_STATUS at 0x07 where the netlist returns the new TRIGGER bit
as well. The sign-off run of release 1.4 uses the patched bench.

The hand-off views of the first run showed the cost of that tap. The
register's QN, an SDFHx1 output, took a 30 um branch to group 0 (7.1 fF,
97.9 ps of slew at SS), and ``trg_out``'s clock-to-output rose by 49.0 ps
at SS against release 1.3. The second run takes ``trg_out`` itself from
the inverter that drives the port buffer. That wire already runs past
group 0 to the left edge. The status gate becomes an AO22 that takes
``trg_out`` and the inverted reset directly, with a NOR2 for the kept
status, so the mapping needs no inverted trigger and no longer taps the
reset itself. The gate count stays at 12.

.. table:: The two routes of the mapping

   ====================================== =============== ===============
   Figure                                 First route     Second route
   ====================================== =============== ===============
   tapped nets                            11              10
   nets of the mapping                    27              26
   neighbours moved by the router         5               1
   router violations                      0               0
   ``trg_out`` clock-to-output, SS        +49.0 ps        +7.4 ps
   ``trg_out`` clock-to-output, FF                        +3.5 ps
   worst hold of the new paths, FF        +38.3 ps        +42.3 ps
   worst hold of the new paths, SS        +92.6 ps        +95.6 ps
   worst setup of the new paths, SS       +92.2 ps        +92.2 ps
   ====================================== =============== ===============

The new paths' slacks are the stage's own, on its extraction. The worst
setup path of the new logic is the read path of ``hs_rdata[4]``, which
passes the existing read multiplexer before the new XOR2. The worst hold
path at FF runs from ``trg_out`` through the status AO22 into the spare
flip-flop of group 0. No spare buffer or inverter was needed for hold.

The wires of the changed nets use M1 to M7. Cells, special nets and pins
of the DEF are unchanged against release 1.3, byte for byte.

Not run in R027: the bench, gate simulation, coverage and mutants with
the patched bench, DRC, LVS and the own checks. The second route's
sign-off is the record run R028.
