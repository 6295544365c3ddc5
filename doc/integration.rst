=====================================================
Eye-Mask and Jitter Trigger Engine: Integration Notes
=====================================================

1 Block
=======

The trigger engine is delivered as the hard block ``trigger_engine``,
one instance per input channel, four on the ASIC. Each instance sits
beside its channel's ADC capture block, which fills the upper-right
notch of the block's L-shaped outline, and faces the acquisition
controller across the die with its left edge. The block is closed flat
on ASAP7 at 1.0625 GHz, and from release 1.5 also at 1.2 GHz. Figures in
these notes come from the runs that they name, which ``runs/`` records.
The layout figures of sections 2 to 10 come from the closure run R015
on commit ``dfe032f``, which the release run R016 of release 1.0 (commit
``15a5a2c``) repeated with the same layout and figures, except the power
note of section 8, which gives release 1.2. Sections 11 to 15 give what
releases 1.1 to 1.5 change against them.

2 Outline and pins
==================

The bounding box of the L is 196.83 x 131.22 um (25,828 um2). The notch
takes 40% of the width and 45% of the height at the upper right, 78.73 x
59.05 um. Inside the block's own flow the die is the bounding box and the
notch carries placement and routing blockages on every layer. The
hand-off LEF gives the L itself as the outline (an OVERLAP polygon) with
no obstruction in the notch, so the capture block can be placed there and
reach the sample pins on the notch's lower edge.

Those pins stand 0.16 um inside the L, clear of the notch's routing
blockage in the block's own flow, and the abstract leaves each of them
open with a corridor on its own M5 track up to the notch edge. Pins and
corridors are opened by 0.072 um on each side, the kit's spacing to wide
metal, because a router takes every obstruction as wide metal. The
table gives the edge of each port group.

.. table:: Pin sides

   ===================================================== ======================
   Ports                                                 Edge
   ===================================================== ======================
   ``smp_data``, ``smp_valid``, ``clk``                  lower edge of the notch
   ``trg_out``, ``trg_sync``, ``trg_rec_*``              left edge
   ``apb_*``, ``rst_n``, ``scan_en``, ``scan_in``,       bottom edge
   ``scan_out``
   ===================================================== ======================

Signals use M1 to M7 inside the block, which is closed to a top level's
routing on those layers outside the notch corridors. The supply pins are
the M9 straps of VDD and VSS. M8 and M9 carry only the block's power
grid.

3 Clocks and resets
===================

The block has two clocks, asynchronous to each other, and two modes.
Every crossing between the clocks inside the block is synchronized.

.. table:: Clocks

   ============ ============== =================== ======================================
   Clock        Port           Period              Use
   ============ ============== =================== ======================================
   ``clk``      ``clk``        941 ps (1.0625 GHz) everything except the APB slave
   ``apb_pclk`` ``apb_pclk``   8.0 ns (125 MHz)    APB slave and interrupt output
   shift mode   both           10 ns each          scan shift, ``scan_en`` at 1
   ============ ============== =================== ======================================

``clk`` enters on the notch edge, where the tree is rooted. The routed
tree has a mean insertion delay of 216 ps at SS and 126 ps at FF, with
25 ps of skew (run R015), which the top level's clock
must allow for when it balances the block against its neighbours.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``apb_presetn`` for ``apb_pclk``. Both are asynchronous at the ports and
pass through synchronizers of three and two stages, so the core reset
acts from the fourth ``clk`` edge after ``rst_n`` falls (the fifth at
worst). A reset clears only its own domain's registers, and either can
be applied alone. An APB reset must hold ``apb_presetn`` low for at
least three ``apb_pclk`` cycles. At power-on, with both clocks running,
``rst_n`` must be low from the start, and ``apb_presetn`` must be low
for at least three ``apb_pclk`` cycles before ``rst_n`` rises
(interface section 6). The table gives what the ports do while one
domain is in reset; the interface document, section 6, gives the full
rules.

.. table:: Ports while one domain is in reset

   ======================================== ============================================== ==============================================
   Ports                                    Core reset alone (``rst_n`` low)               APB reset alone (``apb_presetn`` low)
   ======================================== ============================================== ==============================================
   ``trg_out``, ``trg_rec_valid``           low from the edge at which the reset acts; a   keep running
                                            trigger already in flight may still pulse
   ``trg_rec_data``                         not valid, records in the FIFO are lost        keep running
   ``smp_valid``, ``trg_sync``              ignored                                        taken as usual
   ``trg_rec_ready``                        no effect, ``trg_rec_valid`` is low            taken as usual
   ``apb_pready``, ``apb_pslverr``          every transfer to the core ends with           low; after the reset ``apb_pready`` stays low
                                            ``apb_pslverr``                                until the acknowledge synchronizer refills
   ``apb_prdata``                           not valid                                      not valid
   ``apb_irq``                              falls within 4 ``apb_pclk`` cycles, since      low
                                            IRQ_STATUS and IRQ_ENABLE are cleared
   ======================================== ============================================== ==============================================

A transfer that overlaps a core reset ends with OKAY or
``apb_pslverr``, and a write in it may or may not take effect. The first
word captured after the core reset ends is processed normally.

4 Timing at the boundary
========================

4.1 Port budgets
----------------

The table gives the budget of each port group. The budgets count from
the arrival of the port's clock at the block's registers, and every port
is characterized with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. table:: Port budgets (``func`` mode)

   ================================ ============ ============= ========================================
   Ports                            Clock        Budget        Reason
   ================================ ============ ============= ========================================
   ``smp_data``, ``smp_valid``      ``clk``      input 330 ps  the capture block sits in the notch
   ``trg_sync``, ``trg_rec_ready``  ``clk``      input 470 ps  the controller is across the die
   ``trg_out``, ``trg_rec_*``       ``clk``      output 470 ps the controller is across the die
   ``apb_*``                        ``apb_pclk`` 4.0 ns        half the APB period
   ``scan_*`` (``shift`` mode)      both clocks  4.0 ns        scan shift at 100 MHz
   ================================ ============ ============= ========================================

The hand-off SDC of each mode names the reference of the budgets as the
clock pin of one register per clock, which the layout flow timed its
budgets against, so that one file serves both corners. The register's
arrival lies within a few picoseconds of the mean register arrival at
SS and at FF, and the SDC lists both figures. The SDC holds the clocks
with propagated latency, the uncertainty (28 ps setup, 8 ps hold), the
derates (5% on cells and wires, 10% on the SRAM macros, which have a
typical view only), each mode's case analysis, and the reset and
crossing exceptions with their reasons. It sources no other file.
``make check_handoff_sdc`` reads each SDC alone with the hand-off
netlist, its SPEF and the kit's Liberty, one corner a session, and
requires no unmatched object, no unconstrained endpoint and the flow's
worst slack within 1 ps.

Six inputs drive nothing inside the block, because transfers are whole
words and no register uses write data bits 31:28: ``apb_paddr[1:0]`` and
``apb_pwdata[31:28]``. A timer lists them as unconstrained endpoints,
and the check names them and accepts only them.

``rst_n`` and ``apb_presetn`` are bounded to one core period from the
port to the first synchronizer stage, without a hold check. Every path
between ``clk`` and ``apb_pclk`` is bounded to one core period, without a
hold check.

4.2 Trial top
-------------

A trial top places the block with a 73 x 55 um capture block in the
notch, whose 81 output registers drive the sample pins, and a register
at the left edge that takes ``trg_out``, all on a small clock tree from
the top's ``clk`` port. The router connects all 83 nets at the block with
no violation. The paths across the boundary are timed at SS and FF with
the block's netlist and SPEF, and again with its Liberty view of that
corner. The table gives the worst slack of each path group in run R015.

.. table:: Boundary paths at the trial top, worst slack in ps

   ====== ================================ ===== ======= ====== ===========
   Corner Group                            Check Flat    View   View - flat
   ====== ================================ ===== ======= ====== ===========
   SS     capture registers to ``smp_*``   setup 518.6   518.9  +0.3
   SS     capture registers to ``smp_*``   hold  132.4   132.1  -0.3
   SS     ``trg_out`` to its register      setup 664.7   664.1  -0.6
   SS     ``trg_out`` to its register      hold  131.4   131.6  +0.2
   FF     capture registers to ``smp_*``   setup 698.9   698.8  -0.1
   FF     capture registers to ``smp_*``   hold  55.2    55.4   +0.2
   FF     ``trg_out`` to its register      setup 779.0   778.9  -0.1
   FF     ``trg_out`` to its register      hold  70.9    70.8   -0.1
   ====== ================================ ===== ======= ====== ===========

The views agree with flat timing within 0.6 ps (limit 5 ps). The
fast view gives ``trg_out`` its fast clock-to-output, because each view
is written in a session of its own corner.

5 Trigger and synchronization
=============================

``trg_out`` rises exactly 10 ``clk`` edges after the edge that captures
the hit word, in every instance, so the controller's pretrigger offset is
a fixed count. The record of a hit word is on ``trg_rec_data`` from the
same edge when the record path is empty, and waits in the record FIFO
while the controller holds ``trg_rec_ready`` low.

``trg_sync`` zeroes the word timestamps, restarts the 32-word windows and,
with SYNC_NCO set, restarts each oscillator. The controller must drive it
to all four instances so that each captures the pulse at the same
``clk`` edge. Each instance takes it into its input register with the
470 ps budget of section 4.1, so the top level must balance the four
``trg_sync`` wires and the four instances' clock arrivals to within that
budget less the wire delay, and the four instances' ``clk`` must come
from one tree with the samples aligned to it. A pulse that one instance
misses leaves its timestamps one word apart from the others.

6 Test
======

All flip-flops are scan flip-flops on 32 chains of at most 700, stitched
by location, and no chain mixes the two clock domains. Chain 0 holds the
91 flip-flops of ``apb_pclk``, chains 1 to 31 those of ``clk``. In the
``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. Every clock
gate's test enable is ``scan_en``, macro gates included, so shift clocks
every flip-flop and macro. ``scan_out`` is 0 while ``scan_en`` is 0, so
it is constant in ``func``. ``make scan_sim`` shifts a pattern through
every chain of the final netlist.

7 Power grid and static drop
============================

The specification's static drop limit of 3% per rail (21 mV at 0.7 V)
covers the whole path from the chip's bumps to a cell, so the drops of
the chip's grid and of the block add and share it. Sign-off measures the
block's own drop from its M9 straps, fed along their whole length, at
full load with the macro powers of the specification's section 5 added
to the macros' own: 12.9 mV (1.85%) in run R015. The drop sits at the
Goertzel state macros, in the via stack and along the macro's M4 pin
from its centre to the strap that feeds it (specification, section 7.3).

The block's share is therefore 2.0% (14 mV), which leaves 1.0%, 7 mV on
each rail, to the chip's grid from the bumps to every point of each
instance's M9 straps. Each instance draws about 75 mA on each rail at
full load (52.6 mW in run R015), so the four instances draw 0.30 A, and
the chip's path to any point of one instance's straps must stay below
about 93 mohm for that instance's current. The drop along a strap
between two of the chip's feed points counts in the chip's share. The
block draws on average about 27 uA for each micrometre of its M9 straps
of one net, which have 0.50 ohm/um, so feed points 50 um apart on every
strap would by estimate take 4.2 mV of the 7 mV.

8 Power note
============

The table gives the power of the three loads at TT from the testbench's
own activity on the routed layout of release 1.2 (run R021, power run
P013). The targets count standard cells only. The macro figures rest on
the kit's single library view of each SRAM and are estimates. Each macro
clock pin is gated, so macro power follows the accesses of each load.

.. table:: Power of the three loads

   ================================= ============== ============= ============ ==============
   Load                              Standard cells Share of full Target       Macros
   ================================= ============== ============= ============ ==============
   full load, 4 Gb/s PRBS, all on    18.59 mW       100%                       20.7 mW
   idle, clocks running, valid low   2.37 mW        12.8%         at most 15%  2.3 mW
   mask test alone, 2 Gb/s pattern   11.94 mW       64.2%         at most 55%  1.2 mW
   ================================= ============== ============= ============ ==============

The mask-alone figure misses its target, and the block is not signed off
for it. The front end and the mask array, which the mask test needs as
much at 2 Gb/s as at 4 Gb/s, are about two thirds of full load with
their share of the clock tree. Four attempts are recorded in the power
record. Release 1.0 gave 18.68 mW, 12.1% and 64.8% (run R015).

9 Hand-off views
================

``make handoff`` builds every view of release 1.5 under
``build/handoff`` from a clean checkout. The views of earlier releases
come from their commits (``make release``). The table lists them.

.. table:: Hand-off views

   =================================== ==========================================================
   View                                Content
   =================================== ==========================================================
   ``trigger_engine.gds``              layout, with the SRAM macros empty (the kit has no layout)
   ``trigger_engine.lef``              abstract with the L outline and an open notch
   ``trigger_engine.v``                final netlist, without fillers and taps
   ``trigger_engine_{slow,fast}.lib``  timing views at SS and FF, each from a session of its own
   ``trigger_engine_{slow,fast}.spef`` parasitics, one set of RC rules for both corners
   ``trigger_engine_{func,shift}.sdc`` constraints of each mode at 1.0625 GHz, standing alone
   ``trigger_engine_1200_*.sdc``       constraints of each mode at 1.2 GHz, standing alone
   =================================== ==========================================================

10 Estimates and unchecked items
================================

The following rest on estimates or were not checked:

* SRAM timing and power come from the kit's typical-only views. Paths
  through the macros carry a 10% derate, and the macro powers are
  estimates.
* One set of RC rules serves both corners.
* The DRC deck ran on the part of the die that the sign-off command
  draws, 56 of the die's 280 windows, and found no marker outside the
  rule classes that stock blocks break too.
* The mask-alone power target is missed (section 8).
* The trial top has no power grid and no typical corner, and its capture
  registers are placeholders for the real capture block.

11 Release 1.1
==============

Release 1.1 adds the hit counters (interface section 3) to the routed
layout of release 1.0 as a functional change, so the chip team
integrates it in the place of release 1.0 with the same floorplan.
Release 1.1 is commit ``82d20b3``. The figures of this section come
from the change's run R017, which its release run R018 repeated, and
the release 1.0 run R016.

.. table:: What release 1.1 changes for the chip

   ============================== ==================================================================
   Item                           Release 1.1 against release 1.0
   ============================== ==================================================================
   Registers                      HITS_EYE, HITS_UPPER and HITS_LOWER at 0x09C to 0x0A4, copied on a
                                  POINTS_TESTED read; STATUS bit 8 reads 1, so STATUS resets to
                                  0x100
   Cells                          1,694 added (156 of them spare cells, 63 hold buffers), 555
                                  removed, none moved or resized
   Scan chains                    207 flip-flops added to chains 14 to 17, longest chain 411
   Internal timing, SS            setup +26.6 ps against +37.4 ps, hold at FF +8.7 ps against +8.5
   Boundary at the trial top      ``trg_out`` 6 ps later (setup slack 658.4 against 664.7 ps at SS),
                                  sample paths within 0.7 ps, views within 0.6 ps of flat timing
   Power, full / idle / mask      18.83 / 2.36 / 12.24 mW against 18.68 / 2.25 / 12.11 mW
   alone (standard cells, TT)
   ============================== ==================================================================

The pins, their order and the outline are those of release 1.0, which
a comparison of the two abstracts confirms (``make eco_checks``). The
port budgets, the clocks, the reset and scan ports and the latencies
are unchanged: the trigger fires 10 cycles after the hit word and the
loop latency is 11 cycles. The hand-off constraints of release 1.1
count the core clock's budgets from a register of the changed tree,
which is within 4 ps of the mean arrival, as release 1.0's was. The
spare cells (13 groups of 12, specification section 9.3) serve
metal-only changes after the hand-off.

12 Release 1.2
==============

Release 1.2 is a full-layer re-spin with the function of release 1.1,
built from the sources, so the chip team integrates it in the place of
release 1.1. Release 1.2 is commit ``5a32ef7``, and the figures of this
section come from its record run R021, which its release run R022
repeated byte for byte.

The pins, their order and the outline equal release 1.1's, which a
comparison of the two abstracts confirms (``make compare_lef``). The
port budgets, the clocks, the reset and scan ports, the registers and
the latencies are unchanged: the trigger fires 10 cycles after the hit
word and the loop latency is 11 cycles. The hand-off views are built and
checked as before. The table lists what changes for the chip.

.. table:: What release 1.2 changes for the chip

   ============================== ==================================================================
   Item                           Release 1.2 against release 1.1
   ============================== ==================================================================
   Cells                          61,931 placed against 65,399, of them 1,093 hold buffers against
                                  4,462; 13 spare groups as before, now part of the base layout
   Scan chains                    the same 32 ports, chains ordered anew by clock leaf, 91 to 299
                                  flip-flops against 91 to 411
   Internal timing                setup at SS +42.4 ps against +26.6 ps, hold at FF +1.1 ps against
                                  +8.7 ps, core clock skew 23.8 ps against 45.2 ps
   Liberty view, SS               ``smp_data[0]`` setup -68.3 ps against -24.6 ps and hold 129.3 ps
                                  against 89.5 ps; ``trg_rec_ready`` setup 142.1 ps against
                                  152.8 ps; ``trg_out`` from ``clk`` 327.9 ps against 336.6 ps
   Liberty view, FF               ``smp_data[0]`` hold 79.2 ps against 64.8 ps; ``trg_out`` from
                                  ``clk`` 188.0 ps against 191.3 ps
   Boundary at the trial top      ``trg_out`` setup slack 665.7 ps against 658.4 ps at SS, sample
                                  hold 100.6 ps at SS and 41.9 ps at FF, views within 0.3 ps of
                                  flat timing
   Power, full / idle / mask      18.59 / 2.37 / 11.94 mW against 18.81 / 2.35 / 12.23 mW in the
   alone (standard cells, TT)     same analysis of release 1.1
   ============================== ==================================================================

The Liberty figures are the first entries of each table, at the
smallest slew and load. The sample inputs need more hold at the pin than
in release 1.1, because the repair no longer pads input paths that meet
hold with some picoseconds to spare; the capture block in the notch of
the trial top still meets it by 100.6 ps at SS and 41.9 ps at FF. Inside
the block, hold is held to 3 ps on extracted wires, where release 1.1
kept about 10 ps, and the block's sign-off reads +1.1 ps at FF. Flat
timing of every endpoint at the trial top reads release 1.2 as the
block alone does (run R023, section 13), and release 1.3 restores a
margin of 5 ps.


13 Release 1.3
==============

Release 1.3 is release 1.2 with its hold margin restored by a timing
change on the routed release 1.2 database, so the chip team integrates
it in the place of release 1.2. Release 1.3 is commit ``bb06a55``, and
the figures of this section come from its record run R025, which its
release run R026 repeated byte for byte.

Every endpoint inside the engine was timed flat at the trial top, with
the engine's hand-off netlist and parasitics under the top's clock, in
both modes, setup at SS and hold at SS and FF. No endpoint of release
1.2 or 1.3 has negative slack, and no endpoint reads more than 0.06 ps
worse than in the block alone (runs R023 and R025). The top's clock
reaches every register 33 to 37 ps later, and the pessimism removal of
the shared clock path takes it back. Two readings can still differ at
the chip level:

* A timer that takes the inputs of a gate carrying one signal as
  switching together reads early edges faster. The layout tool's timer
  does so by default and read up to 14 ps less hold on some paths of
  the flat view than of the block alone. The block's sign-off and the
  flat check time inputs one by one, and the chip's timing should too.
* The hand-off SPEF is the layout tool's extraction. The block's
  sign-off extracts anew and reads the ends near the margin up to 2.5 ps
  worse (3.7 ps at SRAM pins). A chip that re-extracts the block may so
  read up to that much less hold than the hand-off SPEF gives.

The block keeps at least 5 ps of hold at FF and SS on the sign-off
command's own extraction, so a chip that extracts the block as sign-off
does keeps that margin. The margin does not cover a timer that takes
inputs as switching together. The pins, pin order and outline equal
release 1.2's
(``make compare_lef``), and the port budgets, clocks, reset and scan
ports, registers, scan chains and latencies are unchanged. The spare
cells stay in place, tied and unused. The table lists what changes.

.. table:: What release 1.3 changes for the chip

   ============================== ==================================================================
   Item                           Release 1.3 against release 1.2
   ============================== ==================================================================
   Cells                          62,327 placed against 61,931: 396 hold buffers added (1,489 in
                                  all, against 1,093), two macro clock gates made ICGx8DC in place;
                                  no cell moved or removed, spare cells unchanged
   Internal timing                hold at FF +5.7 ps against +1.1 ps and at SS +19.1 ps against
                                  +15.6 ps, setup at SS +38.1 ps against +42.4 ps, core clock skew
                                  24.0 ps against 23.8 ps
   Liberty view, SS               APB write, address and data inputs need up to 27 ps less hold and
                                  32 ps more setup at the pin, ``trg_sync`` 20 ps less hold and 23 ps
                                  more setup, against budgets of 4.0 ns and 470 ps (about half as
                                  much at FF); outputs move by 2.9 ps at most (``trg_out`` 1.7 ps
                                  later); the sample pins change by under 0.5 ps
   Power, full / idle / mask      18.60 / 2.37 / 11.95 mW against 18.59 / 2.37 / 11.94 mW
   alone (standard cells, TT)
   ============================== ==================================================================

14 Release 1.4
==============

Release 1.4 is release 1.3 with a trigger interrupt, made by metal alone
on the routed release 1.3 database. Its base layers are those of release
1.3: every cell, fill included, keeps its master and its place, so a
chip built on release 1.3's base layers takes release 1.4 by a change of
the metal masks. Release 1.4 is commit ``32df4a4``, and the figures of
this section come from its record run R029, which its release run R030
repeated byte for byte.

Software sees IRQ_STATUS bit 4 (TRIGGER) and IRQ_ENABLE bit 4, described
in interface sections 3, 5 and 6, and ``apb_irq`` rises for an enabled
trigger as for the other interrupt bits. Earlier releases read the bits
as 0 and ignore writes to them, so a driver that writes IRQ_ENABLE bit 4
and reads it back after the core reset tells the releases apart. Pins,
pin order, outline, port budgets, clocks, reset and scan ports,
latencies, scan chains and the power grid are unchanged. The table lists
what changes.

.. table:: What release 1.4 changes for the chip

   ============================== ==================================================================
   Item                           Release 1.4 against release 1.3
   ============================== ==================================================================
   Registers                      TRIGGER in bit 4 of IRQ_STATUS and of IRQ_ENABLE
   Cells                          none added, moved, resized or removed. 14 spare cells of groups 0
                                  and 1 take part in the function, the other 129 stay tied
   Metal                          wires and vias of 27 nets on M1 to M7 (26 of the change and one
                                  neighbour). M8, M9 and the vias V7 and V8 are unchanged
   Scan and gating                the two new flip-flops are in no chain and behind no clock gate:
                                  9,334 of 9,336 flip-flops in chains, 97.20% behind gates
   Liberty view                   ``trg_out`` 7.4 ps later at SS and 3.5 ps later at FF, because
                                  its wire now also feeds the interrupt logic. Every other arc
                                  within 0.3 ps, the view's minimum period 1.4 ps longer at SS
   Internal timing                hold at FF +6.5 ps against +5.7 ps and at SS +19.1 ps as before,
                                  setup at SS +37.3 ps against +38.1 ps, core clock skew 24.0 ps
   Power, full / idle / mask      18.60 / 2.37 / 11.95 mW, as release 1.3
   alone (standard cells, TT)
   ============================== ==================================================================

The two new flip-flops hold no scan state, so a scan test reaches the
interrupt logic of the new bit only through the function, after a core
reset has cleared it. The faults on it are covered by the block's own
bench and not by the chip's scan patterns.

15 Release 1.5
==============

Release 1.5 is a new layout of the block from its sources, with the
function of release 1.4, for two speed grades. One GDS, abstract,
netlist, parasitics and pair of timing views serve both, and the block
is signed off at 833 ps (1.2 GHz) and at 941 ps (1.0625 GHz), each with
its own constraints. Every cell is placed and routed anew, so a chip
takes release 1.5 as a new block with all its layers, not as a change of
release 1.4's masks. Release 1.5 is commit ``8c48b6b``, and the figures
of this section come from its record run R032, which its release run
R034 repeated byte for byte from a clean checkout.

Pins, pin order and outline are those of release 1.4, checked against
its abstract, so one chip floorplan takes both grades. Port budgets stay
in picoseconds (section 4.1), so at 833 ps the share left to the block
is 108 ps smaller than at 941 ps (specification section 13.3). Resets,
APB protocol, scan ports, latencies (trigger 10 cycles, loop 11) and the
power pins are unchanged. The table lists what changes.

.. table:: What release 1.5 changes for the chip

   ============================== ==================================================================
   Item                           Release 1.5 against release 1.4
   ============================== ==================================================================
   Clock                          ``clk`` at 833 ps in the 1.2 GHz grade or 941 ps in the 1.0625 GHz
                                  grade. ``apb_pclk`` (8 ns) and the shift clocks (10 ns) as before
   Constraints                    ``trigger_engine_1200_func.sdc`` and ``trigger_engine_1200_shift.sdc``
                                  for the 1.2 GHz grade, ``trigger_engine_func.sdc`` and
                                  ``trigger_engine_shift.sdc`` for the 1.0625 GHz grade
   Registers                      as release 1.4, TRIGGER in bit 4 of IRQ_STATUS and IRQ_ENABLE.
                                  NCO_FREQ stands for a rate at the grade's clock, so software of
                                  the 1.2 GHz grade writes it before a record (interface section 3)
   Scan                           all 9,336 flip-flops in the 32 chains of 91 to 299 flip-flops, the
                                  two TRIGGER bits included. 97.2% behind clock gates
   Spare cells                    13 groups placed anew, every cell free and tied
   Timing views                   new views at SS and FF. At SS, ``trg_out`` leaves 12.5 to 13.6 ps
                                  earlier than in release 1.4, and ``trg_rec_data`` up to 32.9 ps
                                  later (12.3 ps at FF). ``trg_rec_ready`` needs 88.6 ps less setup
   Internal timing                setup at SS +33.9 ps at 833 ps and +141.9 ps at 941 ps, hold
                                  +5.1 ps at FF and +18.6 ps at SS in both modes at both grades,
                                  core clock skew 23.1 ps
   Cells                          62,989 placed against 62,327, 8.6% of them SLVT against 3.3%, and
                                  1,375 hold cells against 1,489
   ============================== ==================================================================

The power of the three loads at TT from the testbench's own activity is
given in the table for both clocks. The loads of the 1.2 GHz grade are
generated at 9.6 GS/s with that grade's NCO_FREQ, so their bit rates are
those of the 1.0625 GHz grade's loads. Standard cells only, as the
targets count them. The macro figures rest on the kit's single library
view and are estimates.

.. table:: Power of the three loads in release 1.5

   ================================= ================= ============= ================= =============
   Load                              1.0625 GHz        Share         1.2 GHz           Share
   ================================= ================= ============= ================= =============
   full load, 4 Gb/s PRBS, all on    18.85 mW          100%          20.50 mW          100%
   idle, clocks running, valid low   2.42 mW           12.8%         2.79 mW           13.6%
   mask test alone, 2 Gb/s pattern   12.12 mW          64.3%         12.78 mW          62.3%
   ================================= ================= ============= ================= =============

The idle share meets its limit of 15% at both clocks, and the mask-alone
share misses its limit of 55% at both, as in every earlier release. The
sign-off command reads 1.29 mW of leakage at TT for the whole block,
macros included, of 57.6 mW at full load at 1.2 GHz (run R032).
The static drop is 2.09% per rail at 1.2 GHz, with the macro powers
scaled by 1.2 / 1.0625, and 1.85% at 1.0625 GHz, against the limit of
3%.

16 Release 1.6
==============

Release 1.6 is a new layout of release 1.5's sources that draws less
power, for the same two speed grades. Synthesis puts up to 32 flip-flops
of one enable behind one clock gate, so the block has 450 clock gates
where release 1.5 had 1,244, and the clock tree picks its cells by load.
The function, register map, latencies (trigger 10 cycles, loop 11), pins,
pin order, outline, port budgets, resets, scan ports and power pins are
those of release 1.5, checked against its abstract. Every cell is placed
and routed anew, so a chip takes release 1.6 as a new block with all its
layers. Release 1.6 is commit ``4ff353c``, and the figures of this
section come from its record run R036, which its release run R039
repeated byte for byte from a clean checkout.

The power of the three loads at TT from the testbench's own activity is
given in the table for both clocks, with the loads of release 1.5.
Standard cells only, as the targets count them.

.. table:: Power of the three loads in release 1.6

   ================================= ================= ============= ================= =============
   Load                              1.0625 GHz        Share         1.2 GHz           Share
   ================================= ================= ============= ================= =============
   full load, 4 Gb/s PRBS, all on    17.49 mW          100%          18.94 mW          100%
   idle, clocks running, valid low   1.83 mW           10.4%         2.12 mW           11.2%
   mask test alone, 2 Gb/s pattern   11.00 mW          62.9%         11.51 mW          60.8%
   ================================= ================= ============= ================= =============

Against release 1.5 that is 7.2%, 24% and 9.2% less at 1.0625 GHz and
7.6%, 24% and 10% less at 1.2 GHz. For the four instances of a chip, full
load falls by 5.4 mW at 1.0625 GHz and 6.2 mW at 1.2 GHz. The macro
figures are unchanged, since the SRAMs see the same accesses, and rest on
the kit's single library view as estimates. The hand-off Liberty views
carry timing alone, with no power tables, in both releases, so the power
of a chip's budget comes from this section.

The table lists what changes for the chip beside the power.

.. table:: What release 1.6 changes for the chip

   ============================== ==================================================================
   Item                           Release 1.6 against release 1.5
   ============================== ==================================================================
   Timing views                   new views at SS and FF. At SS ``trg_out`` leaves 28.5 ps later
                                  than in release 1.5, ``trg_rec_valid`` 21 to 27 ps later and
                                  ``trg_rec_data`` from 17.0 ps earlier to 35.1 ps later.
                                  ``trg_sync`` needs 25 to 42 ps less setup and 26 to 41 ps more
                                  hold, ``trg_rec_ready`` up to 23 ps more hold. The APB outputs
                                  leave 11 to 39 ps later and the APB inputs need up to 26 ps more
                                  hold, since the ``apb_pclk`` tree is 21 to 26 ps longer. At FF
                                  the changes are about half as large
   Internal timing                setup at SS +27.6 ps at 833 ps and +135.6 ps at 941 ps, hold
                                  +6.6 ps at FF and +19.5 ps at SS in both modes at both grades,
                                  core clock skew 24.0 ps, flat timing at the trial top with no
                                  negative slack at either grade
   Clock                          the ``clk`` tree has 858 buffers against 500, most of them
                                  BUFx4f and BUFx6f behind the gates, with the same insertion
                                  delay (224 ps at SS against 223 ps). The ``apb_pclk`` tree is
                                  built of smaller cells
   Cells                          62,193 placed against 62,989, 5.0% of them SLVT against 8.6%,
                                  450 clock gates against 1,244, and 1,326 hold cells against 1,375
   Scan                           all 9,336 flip-flops in the 32 chains of 91 to 299 flip-flops,
                                  97.2% behind clock gates, as in release 1.5
   ============================== ==================================================================

Pins, outline, budgets, latencies and the register map do not change,
and neither do the constraints of either grade.

17 Wide-notch derivative
========================

The derivative is the engine for a second analyzer chip, whose ADC
capture block takes a notch of 50% of the width and 50% of the height.
It serves the 1.0625 GHz grade alone. Its function, register map,
latencies (trigger 10 cycles, loop 11), port budgets, resets, scan ports
and the edges and order of its pins are release 1.6's, and it is built
from release 1.6's synthesized netlist. Every cell is placed and routed
anew in the new outline, so the second chip takes it as a block of its
own, with its own views. Release 1.7 is release 1.6 and the derivative,
commit ``0126253``, and the figures of this section come from the
derivative's record run R043, which its release run R044 repeated byte
for byte.

17.1 Outline and pins
---------------------

The outline is an L whose bounding box is 206.928 x 137.970 um (28,550
um2), with the notch in its upper-right corner from (103.464, 68.850) um
to the box's corner, 103.464 x 69.120 um. The hand-off LEF carries the L
as its OVERLAP polygon and leaves the notch free on every layer, as in
release 1.6. The table gives the pins by edge. Each pin is 0.024 um wide
and 0.084 um deep, on M5 on the notch and bottom edges and on M4 on the
left edge.

.. table:: Pins of the derivative

   ==================== =========== ======================================== ============================
   Pins                 Edge        Place (um)                               Against release 1.6
   ==================== =========== ======================================== ============================
   ``clk``              notch lower x 109.452, y 68.65 (pin centre)          14.64 um left, 3.24 um lower
   ``smp_data[k]``      notch lower x 110.172 + 0.72 k, y 68.65              the same
   ``smp_valid``        notch lower x 167.772, y 68.65                       the same
   ``trg_*``            left        y 38.892 to 58.956                       unchanged
   ``apb_*``, ``rst_n`` bottom      x 6.06 to 62.1                           unchanged
   ``scan_*``           bottom      x 8.364 to 188.46, ``scan_en`` at 98.412 unchanged
   ==================== =========== ======================================== ============================

17.2 Power grid
---------------

The block's supply pins are its M9 straps, 0.80 um wide, which the chip
joins from above. The table gives the straps of both layers. The M9
straps over the upper-left arm run the full height of the die, and those
right of it end at the notch's lower edge.

.. table:: Supply straps of the derivative

   ===== === ================= =========================== =============================
   Layer Net Width and pitch   Places (um)                 Extent
   ===== === ================= =========================== =============================
   M9    VDD 0.80 um, 7.2 um   x = 6.68 + 7.2 k, k 0 to 27 14 full height, 14 to y 68.35
   M9    VSS 0.80 um, 7.2 um   x = 3.08 + 7.2 k, k 0 to 28 14 full height, 15 to y 68.35
   M8    VDD 0.064 um, 4.32 um y = 3.343 + 4.32 k          31 straps across the L
   M8    VSS 0.064 um, 4.32 um y = 1.183 + 4.32 k          32 straps across the L
   ===== === ================= =========================== =============================

The static drop at full load with the macro powers of the requirements
is 1.85% on the worst rail, as in release 1.6 at 1.0625 GHz. The drop of
the chip's own grid comes on top.

17.3 Timing at the boundary
---------------------------

The derivative's views were written one corner a session from its routed
layout, with the standard grade's constraints. Its layout was closed at
941 ps, where release 1.6's was closed at 833 ps, so its paths to and from
the ports have less repair, which shows most on ``trg_rec_ready`` and
``trg_rec_data``. The table gives the change of each group's arcs at SS
against release 1.6's views of the same grade. At FF the changes are
about half as large. Each port still meets its budget inside the block,
which the sign-off command checks at both corners.

.. table:: Timing views of the derivative against release 1.6 at SS

   ================= ================= =============== =================================
   Port              Arc               Change (ps)     Derivative at SS
   ================= ================= =============== =================================
   ``trg_out``       clock to output   +5.5 to +6.2    360.1 ps, 83 ps inside the budget
   ``trg_rec_valid`` clock to output   -6.2 to -0.8
   ``trg_rec_data``  clock to output   -36.7 to +62.4
   ``trg_rec_ready`` setup, hold       +83.5 to +84.8, setup 136.1 ps
                                       -9.2 to +7.9
   ``trg_sync``      setup, hold       -16.6 to -13.7,
                                       +10.0 to +11.8
   ``smp_data``      setup, hold       -22.6 to +31.2,
                                       -24.4 to +20.3
   ``smp_valid``     setup, hold       -2.6,
                                       -18.5 to -14.4
   APB outputs       clock to output   -9.4 to +9.9
   ``clk`` tree      insertion, latest -2.3 to -1.5,
                     and earliest      -4.2 to -3.5
   ``apb_pclk`` tree insertion         +2.8 to +6.6
   ================= ================= =============== =================================

A top level that timed against release 1.6's views must time the
derivative against its own. The trial top with the derivative in place
of the netlist read the boundary's slacks within 0.2 ps of flat timing,
and flat timing of every endpoint at the trial top had no negative slack.

17.4 Power
----------

The power of the three loads at TT from the testbench's own activity is
given in the table, standard cells only, with release 1.6's loads of the
1.0625 GHz grade.

.. table:: Power of the derivative at 1.0625 GHz

   ================================= ============ ============ ==================
   Load                              Derivative   Share        Release 1.6
   ================================= ============ ============ ==================
   full load, 4 Gb/s PRBS, all on    17.13 mW     100%         17.49 mW
   idle, clocks running, valid low   1.61 mW      9.4%         1.83 mW (10.4%)
   mask test alone, 2 Gb/s pattern   10.75 mW     62.7%        11.00 mW (62.9%)
   ================================= ============ ============ ==================

The derivative draws less than release 1.6 because its layout closes at
941 ps and its repair sizes fewer cells up. The macro power is unchanged
and rests on the typical-only SRAM views as an estimate.

17.5 What does not change
-------------------------

The function, the register map, the latencies in cycles, the constraints
of the 1.0625 GHz grade, the port budgets, the resets, the scan ports and
chains (32 chains of at most 299 flip-flops), the signal layers (M1 to
M7) and the supply layers (M8 and M9) are those of release 1.6. Software
and the acquisition controller's pretrigger offset need no change.
