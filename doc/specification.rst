=======================================================
Eye-Mask and Jitter Trigger Engine: Block Specification
=======================================================

1 Design
========

The trigger engine takes one channel's ADC word of 8 samples of 10 bits
per cycle at 1.0625 GHz (8.5 GS/s), interpolates it to 16 points, tests
every point against an eye mask and fires a trigger and writes a hit
record on a hit. In parallel it times up to four threshold crossings a
cycle, recovers the data clock with a second-order loop, builds a
histogram of each crossing's time interval error (TIE) and estimates the
TIE spectrum to separate periodic from random jitter. Control is APB3 on
its own 125 MHz clock.

The block is the level ``trigger_engine``. It is implemented flat on
ASAP7 with 57,411 standard cells after synthesis and nine SRAM macros.
This is the measured size that replaces the plan's estimate of about
50,000 cells: the 64 bound evaluators alone take about 37,000 cells at
S = 4, the smallest of the segment counts 4, 8 and 16 that the plan
allows (run R001). The ASIC
carries four instances, one per input channel. Ports, registers and the
rules at the boundary are given in the interface description (document
"Eye-Mask and Jitter Trigger Engine: Interface"). This document defines
the function bit-exactly, the pipeline, the memories, the floorplan and
the clock, power and test structure.

1.1 Notation
------------

A *word* is the content of ``smp_data`` and ``smp_valid`` captured at one
rising edge of ``clk``. Words are numbered n = 0, 1, 2, ... in the order
of capture, one a cycle, whether valid or not. Edge 0 of word n is the
edge that captures it into the input register, and edge k is the k-th
edge after that one. ``x >>> k`` is an arithmetic right shift (floor
division by 2^k), ``trunc(a / b)`` rounds toward zero and
``clamp(x, lo, hi)`` limits x to the closed range. All fields are two's
complement where they are called signed.

2 Clocks, resets and modes
==========================

The block has two clock domains and two modes.

.. table:: Clocks

   ============ ============== ================================ =====================================
   Name         Port           Period                           Use
   ============ ============== ================================ =====================================
   ``clk``      ``clk``        0.941 ns (1.0625 GHz)            every unit except the APB slave
   ``apb_pclk`` ``apb_pclk``   8.0 ns, asynchronous to ``clk``  APB slave and interrupt output
   ============ ============== ================================ =====================================

In the ``func`` mode both clocks run at their periods. In the ``shift``
mode ``scan_en`` is 1 and both clocks run at 10 ns. Clock uncertainty is
28 ps for setup and 8 ps for hold on every clock. Derates are 5% early
and late on cells and nets. Timing is signed off at SS 0.63 V 100 C for
setup and hold and at FF for hold.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``apb_presetn`` for ``apb_pclk``. No flip-flop has an asynchronous reset,
because the kit's only scan flip-flop has none. Each reset input passes
through a synchronizer (three stages in ``clk``, two in ``apb_pclk``)
whose output is the domain's synchronous reset. The core reset therefore
acts from the fourth ``clk`` edge after ``rst_n`` falls (the fifth at
worst) and is released from the fourth edge after ``rst_n`` rises. Every
clock-gate enable, unit-level, macro and inferred, is ORed with its
domain's reset, so every flip-flop and macro sees clock edges while its
domain is in reset.

3 Pipeline
==========

Every unit except the APB slave runs on ``clk``. The table gives each
unit's stages and the edge, counted from edge 0 of a word, at which its
result for that word is in a register.

.. table:: Units and latencies

   ===================== ========================================================== ======== ==============
   Unit                  Function                                                   Stages   Result at edge
   ===================== ========================================================== ======== ==============
   Input                 registers ``smp_data``, ``smp_valid`` and ``trg_sync``     1        0
   Interpolator          half-band midpoints, 16 points a word                      3        3
   Crossing              hysteresis crossings, first four compacted into lanes      2        5
   Crossing dividers     9-bit quotient per lane, 3 bits a stage                    3        8
   Clock recovery        oscillator (phase of word n at edge 3), TIE, loop update   3        TIE at 10, loop at 11
   Mask                  64 bound evaluators (16 points x 4 bounds)                 5        8
   Trigger and records   hit OR, hold-off, record assembly, ``trg_out``             2        10
   Hit counters (1.1)    hit points of each condition, three 32-bit counters        2        10
   Histogram             read, increment, write per lane, with forwarding           3        not bound
   Window                TIE sum and count per 32-word window, sequential divide    about 20 not bound
   Spectrum              two multiply-add units, 32 bins each                       5        not bound
   Spectrum finish       copy, power, floor, periodic and random jitter             serial   within 600 cycles
   Mask arming           expansion of the vertex lists into segment tables          serial   before use
   APB slave             APB3 with wait states and a four-phase handshake           5 to 10  APB cycles
   ===================== ========================================================== ======== ==============

An APB transfer refused during a core reset takes 2 cycles. One that
waits for a memory, or that follows an APB reset which abandoned a
transfer waiting for a memory, can take longer than 10 (interface
sections 4 and 6).

The trigger latency is exactly 10 edges for every hit word, because the
acquisition controller's pretrigger offset is a fixed count (limit: 12).
The loop latency, from edge 0 of a word that holds a crossing to the
first edge at which the oscillator's phase includes that crossing's TIE,
is 11 edges (limit: 14, which the loop's phase margin assumes).

4 Function
==========

4.1 Words, timestamps and windows
---------------------------------

A word is *valid* when ``smp_valid`` was 1 at its capture and the core
was not in reset. Sample i of a word (i = 0 to 7) is ``smp_data[10i+9:10i]``;
sample 0 is the earliest. An invalid word marks samples that were lost;
signal time still passes.

The timestamp of a word counts words. A word captured with ``trg_sync``
at 1 has timestamp 0, and every later word has its predecessor's
timestamp plus 1, modulo 2^32. The first word captured after the core
reset ends also has timestamp 0. ``trg_sync`` is honoured in every word,
valid or not, except while the core is in reset.

A *window* is a run of 32 words. A word whose timestamp is a multiple of
32 begins a window. A ``trg_sync`` therefore also ends the current window
early and begins a new one.

4.2 Interpolator
----------------

Each word gives 16 points. Point 2i is sample s[i] and point 2i+1 is the
midpoint between s[i] and s[i+1], i = 0 to 7: ::

    m[i] = clamp((9 (s[i] + s[i+1]) - s[i-1] - s[i+2] + 8) >>> 4, -512, 511)

Here s[-1] is sample 7 of the previous word, and s[8] and s[9] are
samples 0 and 1 of the next word. The expression is computed exactly, so
the result is rounded half up and then saturated to 10 bits.

Where a neighbour word is invalid, its samples are replaced by the
nearest sample of the word itself: s[-1] = s[0] when the previous word is
invalid, and s[8] = s[9] = s[7] when the next word is invalid. The points
of an invalid word are not used. Point 15 of a valid word whose next word
is invalid is not used either, because its right-hand sample was lost and
the filter would extrapolate from one side (a rising edge with s[6] =
-300 and s[7] = 40 gives 61 where the signal is near 280). Every other
point of a valid word is *used*.

4.3 Crossings
-------------

The crossing unit looks at 16 *intervals* a word. Interval k (k = 0 to
15) runs from point k-1 to point k, where point -1 is point 15 of the
previous word. An interval is examined only when both of its points are
used, so interval 0 is not examined when the previous word is invalid,
and interval 15 is not examined when the next word is invalid.

The threshold ``thr`` (10 bits, signed) and hysteresis ``hyst`` (9 bits,
unsigned) come from the THRESHOLD register. Comparisons use exact
integers.

* A point p is *low* when p <= thr - hyst and *high* when p >= thr + hyst.
* Interval k is a *rising candidate* when p[k-1] < thr <= p[k] and a
  *falling candidate* when p[k-1] >= thr > p[k].
* The rising arm is set by a low point and cleared by a rising candidate.
  A rising candidate whose arm was set is a rising crossing. The falling
  arm is set by a high point and cleared by a falling candidate, alike.
* Events are taken in order: interval k's candidate, then point k's
  level. Both arms are cleared at the first valid word after an invalid
  one, before its interval 0, and while the crossing unit is disabled.

The crossing unit is disabled while CDR_EN is 0. It then examines no
interval, so CROSSINGS and CROSS_DROPPED do not count.

The crossings of a word are numbered in interval order. The first four
go to lanes 0 to 3 in that order. Further crossings in the word are not
timed and add to the CROSS_DROPPED counter.

Each lane's crossing is timed by linear interpolation to 1/256 of a
point, truncated:

* rising: n = thr - p[k-1], d = p[k] - p[k-1]
* falling: n = p[k-1] - thr, d = p[k-1] - p[k]
* q = floor(256 n / d), so 0 <= q <= 256 and d is 1 to 1023.

The crossing lies q/256 of a point after point k-1.

4.4 Clock recovery
------------------

The recovered clock is a numerically controlled oscillator measured in
unit intervals (UI). Phases are 24-bit fractions of a UI (unit 2^-24 UI,
modulo 1 UI), and the frequency f is a 24-bit fraction of a UI per point.
A recovered edge lies at every whole UI. For word n the oscillator gives
phi0[n], the phase of point 0, and f[n]. Point k of word n has the phase ::

    phi[n, k] = (phi0[n] + k f[n]) mod 2^24

A crossing in interval k of word n with quotient q has the phase ::

    phic = (phi0[n] + (k-1) f[n] + floor(q f[n] / 256)) mod 2^24

and its TIE is phic read as a signed 24-bit value, shifted: ``TIE =
signed(phic) >>> 12``. The TIE is in units of 1/4096 UI, lies in
[-2048, 2047] (the wrap to [-1/2, 1/2) UI around the nearest edge) and is
positive when the crossing is late.

S[m] is the sum of the TIE values of the crossings timed in word m (0 for
a word with none, and for every invalid word). The loop is ::

    phi0[n+1] = (phi0[n] + 16 f[n] - ((S[n-7] * 2^12) >>> kp)) mod 2^24
    f[n+1]    = clamp(f[n] - ((S[n-7] * 2^12) >>> ki), 0, 2^24 - 1)

with kp and ki from the LOOP_GAIN register. An invalid word adds no
correction of its own, so through a gap phi0 advances by 16 f with f
held once the corrections of the valid words before it, which still
apply in its first seven words, have passed.

While CDR_EN is 0, phi0[n] = 0 and f[n] = NCO_FREQ for every word, and no
crossings are timed. A word captured with ``trg_sync`` at 1 while
SYNC_NCO is 1 takes phi0 = 0 and f = NCO_FREQ, and the sums S[m] of
earlier words are not applied to it or to later words. After the core
reset the oscillator starts with phi0 = 0 and f = NCO_FREQ.

4.5 Mask test and trigger
-------------------------

**Bounds.** The mask has four bounds: 0 the eye top, 1 the eye bottom,
2 the upper band and 3 the lower band. Each bound is a piecewise-linear
amplitude over phase, given by up to 16 vertices in the vertex memory
(phase 12 bits unsigned, amplitude 12 bits signed, flags 4 bits). Vertex
L is the first whose flag bit 0 (last) is set, or vertex 15. Vertices
after L are ignored. The phases of vertices 0 to L must not decrease;
otherwise that bound's values are not specified.

**Segments.** Arming expands each bound into S + 1 breakpoints at the
phases P[j] = j 4096 / S, j = 0 to S. The segment count S is a design
constant, 4 in this implementation. The breakpoint value is

* a[0] when P[j] <= p[0], otherwise a[L] when P[j] >= p[L];
* otherwise, with i the largest index below L with p[i] <= P[j]:
  ``bp[j] = a[i] + trunc((a[i+1] - a[i]) (P[j] - p[i]) / (p[i+1] - p[i]))``.

**Evaluation.** For a point of phase phi[n, k] let ph be its top 12 bits
(``phi[n, k] >>> 12``) and a its amplitude. With b = log2 S, the segment
is ``s = ph >> (12 - b)`` and ``frac = (ph >> (5 - b)) mod 128``. The
bound at the point is ::

    v = bp[s] + (((bp[s+1] - bp[s]) * frac) >>> 7)

The point hits when any enabled condition holds (MASK_CTRL):

========= ========================================= ============
Condition Holds when                                 Enable bit
========= ========================================= ============
eye       v1 < a < v0 (inside the eye)               EYE
upper     a > v2                                     UPPER
lower     a < v3                                     LOWER
========= ========================================= ============

A word is *tested* when it is valid, MASK_EN and CDR_EN are 1, and the
mask is armed. The used points of a tested word are tested, and only
they can hit. Each tested word adds the number of its used points to
POINTS_TESTED, 16, or 15 when the next word is invalid. A tested word
with at least one hit point is a *hit word* and adds 1 to HIT_WORDS.

From release 1.1 the hit points of each condition are counted. A tested
point at which the eye, upper or lower condition holds with its enable
bit set adds 1 to the eye, upper or lower hit counter, and a point at
which two conditions hold adds 1 to both. A word's hit points are added
at edge 10, the edge at which its points are added to POINTS_TESTED and
a hit word to HIT_WORDS. A read of POINTS_TESTED copies the three
counters, at the edge at which it executes, into the registers that
HITS_EYE, HITS_UPPER and HITS_LOWER return, so that a burst of the four
reads gives one edge's values.

Each evaluator first compares the amplitude with its bound's minimum and
maximum over all breakpoints and loads its segment, multiply and compare
registers only when that cannot decide the comparison. This saves power
and changes no result.

**Trigger.** ``trg_out`` is 1 for exactly one cycle, after edge 10 of a
hit word, when no trigger was fired for any of the HOLDOFF words before
it (HOLDOFF = 0 lets every hit word fire). Each trigger adds 1 to
TRIGGERS.

4.6 Hit records
---------------

While REC_EN is 1, every hit word writes one 64-bit record. The *first
hit point* is the hit point of lowest index.

.. table:: Hit record

   ======= ============================================================
   Bits    Field
   ======= ============================================================
   31:0    timestamp of the hit word
   35:32   index of the first hit point
   36      eye condition at the first hit point, 0 while EYE is 0
   37      upper condition at the first hit point, 0 while UPPER is 0
   38      lower condition at the first hit point, 0 while LOWER is 0
   39      loss: records were dropped since the previous written record
   44:40   number of hit points in the word (1 to 16)
   47:45   zero
   57:48   amplitude of the first hit point
   63:58   phase bits 11:6 (ph >> 6) of the first hit point
   ======= ============================================================

Records leave on ``trg_rec_data`` with a valid and ready handshake, in the
order of their words. When the record path is empty the record of word n
is on the port from edge 10 of word n, with its trigger.

The record path is a staging register, the FIFO macro (256 records) and
the output register, and a record read from the macro is on its way to
the output register for one edge. The path holds at most 257 records in
all. At each edge, with a record *taken* when the output register is
valid and ``trg_rec_ready`` is 1:

* A record that arrives while 257 are held, and none is taken, is
  dropped. It adds 1 to REC_DROPPED and sets the loss bit of the next
  record written. Any other arriving record is written and adds 1 to
  REC_WRITTEN.
* A written record passes straight into the output register when the
  staging register, the macro and the read path are empty and the output
  register is empty or taken. Otherwise it enters the staging register.
* The macro has one port, and writes come first. The staged record is
  written when the macro holds fewer than 256 records. The macro is read
  only at an edge without a write, with no read on its way, and with the
  output register empty or taken, and the record read enters the output
  register at the next edge.

A burst of one record a cycle therefore loses no record while the path
has room. It fills the macro while the output register waits, and the
macro drains at one record per two cycles once the burst ends. With the
macro full, the staged record waits and the macro is read, so a burst at
one record a cycle then keeps one record in two.

4.7 Records and histograms
--------------------------

A *record* is a measurement over a number of whole windows. The command
START (CMD register) is accepted in the IDLE and DONE states. It clears
BIN_UPDATES, TIE_SUM, TIE_COUNT and WINDOWS at the edge that executes it
(edge E below), and the block then clears all 512 histogram bins in a
sweep of 128 cycles. The state is CLEAR from edge E+1 and WAIT from edge
E+127. The record covers the first window that begins with a word whose
edge 0 is at E+160 or later and the following windows, RECORD_LEN
windows in all (values below 16 act as 16). The state is RUN from edge
12 of the record's first word.

The record ends (state DONE) once the histogram updates and the spectrum
pass of its last window are written. DONE is entered at edge 71 of the
record's last word at the earliest and at its edge 211 at the latest,
unless the record starts while the previous record's finish runs. Such a
record also waits for the edge after that finish ends, and enters DONE
by edge 211 of its last word or by edge E+400, whichever is later.
With SPEC_EN at 1, FINISH_BUSY rises at the edge at which the record
enters DONE and falls at the frame swap, 400 edges later. The state then
stays DONE until the next START.

Every crossing timed in a word of the record adds its TIE to TIE_SUM
(32 bits, wrapping) and 1 to TIE_COUNT. While HIST_EN is 1 it also adds 1
to bin ::

    bin = clamp(64 + (TIE >>> (5 - zoom)), 0, 127)

of its lane's histogram, where zoom is HIST_CFG.ZOOM (values above 5 act
as 5). A bin holds a 40-bit count that saturates at 2^40 - 1. Updates
to one bin in consecutive cycles are forwarded, so no count is lost.

4.8 Spectrum
------------

**Window mean.** For each window w of a record, the mean x[w] is
trunc(sum / count) over the TIE values of all crossings timed in its
words, and 0 when there are none. x[w] is 12 bits signed. A window
without crossings (a valid gap or a constant input) still updates every
bin, with x = 0, and the divider's output for a zero count is not used.

**Goertzel bins.** While SPEC_EN is 1, each x[w] updates 64 bins, bin b
with the coefficient ::

    c[b] = round(2^16 2 cos(2 pi (2b + 1) / 256))

(18 bits signed, rounded half away from zero). A bin holds two 32-bit
signed states s1 and s2, both 0 at the start of a record, and each update
computes ::

    p  = c[b] s1
    r  = sign(p) floor((|p| + 2^15) / 2^16)
    s0 = clamp(x[w] + r - s2, -2^31, 2^31 - 1)

and then s2 = s1, s1 = s0. Each update adds 1 to BIN_UPDATES. Unit 0
holds bins 0 to 31 and unit 1 bins 32 to 63. Each unit updates one bin a
cycle, in bin order, so a pass over the bins takes 32 cycles, the length
of a window. A record of W windows in which every window gets its pass
ends with 64 W.

Windows that ``trg_sync`` cuts short end faster than the passes run, so
their passes wait. Four ended windows can wait behind the one whose mean
is being formed and the one in its pass. A window that ends while four
wait gets no pass and is left out of the spectrum, and BIN_UPDATES then
stays below 64 W. WINDOWS still counts it.

**Finish.** After the last pass of a record with SPEC_EN at 1, the final
states are copied into the back frame of the frame memory, and each is
replaced by the bin power ::

    t1 = s1 >>> 4,  t2 = s2 >>> 4,  m = (c[b] t1) >>> 16
    P[b] = clamp(t1 t1 + t2 t2 - m t2, 0, 2^48 - 1)

The floor F is floor(sum of the 56 smallest P / 56). A bin with
P[b] > RATIO F is periodic jitter: its bit in PJ_BINS is set and P[b]
adds to PJ. Every other bin adds to RJ. Then, at one edge, the front
and back frames swap, FRAME_SEQ adds 1, FRAME_VALID is set, and FLOOR,
PJ, RJ, PJ_BINS and PJ_COUNT take the new values. All of this ends
within 600 cycles of the record's end. The next record may start while
the finish runs.

SPEC_EN decides at the edge at which the record enters DONE whether a
finish and a frame swap follow, and a CTRL write that executes at that
edge or later does not change it. A RATIO write that executes while
FINISH_BUSY is 1 leaves that finish's PJ_BINS, PJ_COUNT, PJ and RJ
unspecified.

4.9 Mask arming
---------------

The command ARM clears ARMED, expands the four bounds from the vertex
memory as in section 4.5, writes the segment tables and the minimum and
maximum of each bound, and sets ARMED. The last word tested is the one
captured 4 edges before the edge that executes ARM, and testing resumes
with the word captured 3 edges before the edge that sets ARMED. Arming
takes fewer than 2,000 cycles.

5 Memories
==========

All nine memories are the kit's SRAM macros, each behind a wrapper
module of its type. The macros' read-during-write behaviour is never
relied on.

.. table:: Memories

   ========= ================== ============ ===== ============================================== ============
   Instances Macro              Words x bits Ports Use                                            Power for IR
   ========= ================== ============ ===== ============================================== ============
   4         fakeregfile_128x64 128 x 64     1R1W  TIE histogram of one lane, count in bits 39:0  1.5 mW each
   2         fakeregfile_64x64  64 x 64      1R1W  Goertzel states {s1, s2} of 32 bins, two banks 1.5 mW each
   1         fakeram7_128x64    128 x 64     1RW   two 64-bin power frames, front and back        2.0 mW
   1         fakeram_256x64     256 x 64     1RW   hit record FIFO                                2.0 mW
   1         fakeram7_64x28     64 x 28      1RW   four bounds of 16 vertices                     0.5 mW
   ========= ================== ============ ===== ============================================== ============

Each spectrum unit keeps two banks of states (words 0 to 31 and 32 to
63) and alternates between them by record, so the ended bank can be
copied while the next record runs. The first two passes of a record read
no states, since they are 0 and then {x[0], 0}, and the copy of the
ended bank takes those 64 cycles. The frame memory serves the copy and
the finish unit first and APB otherwise.

The kit's Liberty charges a macro's clock pins at every clock edge,
whatever its enables. Each wrapper therefore clocks its macro through a
clock gate of its own, fed from the clock of the macro's unit, and the
two-port register files have one gate for the read clock and one for
the write clock. A gate's enable is the access condition of the same
cycle, the one that drives the macro's chip, read or write enable, ORed
with the core reset, and its test enable is ``scan_en``. A gate thus
opens only at an edge with an access through its port. The table gives
each macro's clock and the accesses that open its gates.

.. table:: Macro clock gates

   ================== ==================== ==================================================================
   Macros             Clock of the gates   Gate opens at an edge with
   ================== ==================== ==================================================================
   4 histograms       histogram unit gate  an update or register read (read gate), an update or clear
                                           write (write gate)
   2 Goertzel states  spectrum unit gate   a state read of a pass or a copy read (read gate), a state
                                           write of a pass (write gate)
   frame              finish unit gate     a copy write, a power read or write, a classify read or a
                                           register read
   record FIFO        record unit gate     a write of the staged record or a read
   vertex             ``clk``              a register access, or a vertex read while arming
   ================== ==================== ==================================================================

A macro's read data holds from one read to the next, and every unit
takes it at the edge after the read, so a closed gate loses no read
result. The vertex memory is read only while arming and for register
accesses, so its clock stops between them. A Goertzel pass with x = 0
over states that are all zero reads and writes none of them, so the
state memories' clocks stay stopped through a valid gap while
BIN_UPDATES still counts every update.

6 Floorplan
===========

6.1 Outline
-----------

The outline is an L whose bounding box is 1.5 times as wide as it is
high, with the upper-right notch (40% of the width, 45% of the height)
left for the channel's ADC capture block. Inside the block's flow the die
is the bounding box, and the notch carries placement and routing
blockages on every layer and no rows or grid. The hand-off LEF carries
the L itself as its outline. Starting utilization is (standard cells +
macros) / L-shaped core area, measured by the project's floorplan check,
since the sign-off figure counts the bounding box.

The outline is fixed from the synthesis at the chosen segment count.
The table derives it.

.. table:: Outline derivation

   ================================================== ===============
   Quantity                                           Value
   ================================================== ===============
   Standard cells after synthesis (S = 4)             8,205 um2
   Macros (4 x 280.9, 2 x 234.1, 361.2, 702.2, 87.8)  2,742 um2
   Starting utilization                               53%
   L-shaped core area needed                          about 20,650 um2
   L share of the bounding box (1 - 0.40 x 0.45)      0.82
   Bounding box, 1.5:1, on the row and site grid      196.83 x 131.22 um
   Notch                                              78.7 x 59.0 um
   L-shaped core area (1.08 um core margin)           20,616 um2
   ================================================== ===============

6.2 Placement
-------------

The placement follows the data flow, from the sample pins on the notch's
lower edge to the controller on the left edge.

.. table:: Regions

   ====================================== ==========================================================
   Region                                 Contents
   ====================================== ==========================================================
   below the notch, right                 input register, interpolator, crossing detection
   lower right and centre                 mask comparator array, segment tables in its middle
   centre                                 crossing dividers, clock recovery, TIE distribution
   upper-left arm, along the top edge     four histogram and two Goertzel macros, spectrum units
   left edge                              record FIFO macro, trigger and record output registers
   bottom left                            APB slave, synchronizers, register file, frame and vertex
                                          macros, mask arming
   ====================================== ==========================================================

The macros' pins lie on one vertical edge on M4. The six two-port macros
stand in a row along the top edge of the upper-left arm, mirrored so
that each faces a 10 um channel on its right that holds its logic. The
record FIFO stands on the left edge between the frame macro and the
arm, and the frame and vertex macros stand in the bottom-left corner,
each facing right.

.. table:: Pins

   ===================================================== ==========================
   Ports                                                 Edge
   ===================================================== ==========================
   ``smp_data``, ``smp_valid``, ``clk``                  lower edge of the notch
   ``trg_out``, ``trg_sync``, ``trg_rec_*``              left edge
   ``apb_*``, ``rst_n``, ``scan_*``                      bottom edge
   ===================================================== ==========================

7 Clock, power and test structure
=================================

7.1 Timing budgets
------------------

The core period of 941 ps less 28 ps of uncertainty leaves 913 ps. With
about 50 ps of clock-to-output and 25 ps of setup in a slow-corner LVT
scan flip-flop and 5% late derate on the rest, about 790 ps of logic and
wire fit between two registers. Each unit was synthesized alone to at
most 780 ps before integration.

.. table:: Port paths

   ================================ ============ =========================================================
   Path                             Budget       Left inside the block
   ================================ ============ =========================================================
   ``smp_*`` to the input register  330 ps       583 ps for the port buffer, the wire and setup, so the
                                                 input register stands under the notch's lower edge
   ``trg_out``, ``trg_rec_*`` out   470 ps       443 ps from the clock edge, so the trigger and record
                                                 output registers stand by the left edge
   ``trg_sync``, ``trg_rec_ready``  470 ps       443 ps, into one register stage each
   ``apb_*``                        4.0 ns       about 3.9 ns of the 8 ns APB period
   ================================ ============ =========================================================

7.2 Clocks
----------

The clock tree is rooted at the ``clk`` pin on the notch edge. The
unit-level clock gates (mask array, trigger, records, crossing path,
histograms, spectrum, spectrum finish) sit near the root and feed the
fine-grained gates that synthesis infers from register enables, so that
the idle load stops the large branches. Below the mask array's gate,
each of the 16 points has a gate for each of edges 5, 6 and 7 that opens
only when that stage takes a word whose pre-tests leave the point able
to hit. The registers of a decided point, its four evaluators included,
then see no clock edge. Every gate's enable is ORed with its domain's
reset and its test enable is ``scan_en``.

Each macro's clock passes through the macro's own gate (section 5). The
gate stands beside the macro's clock pins, fed from its unit's branch (of
the free-running tree for the vertex memory) at the level that clocks the
macro ahead of the registers (section 10.3). The macro gates are not unit
gates and stay with their macros, away from the root.

The routed tree has a mean insertion delay of 214 ps at SS and 126 ps at
FF, with 22 ps of skew (run R007, before the macro and point gates).

7.3 Power grid
--------------

Signals route on M1 to M7. The grid uses the M1 and M2 rails of the rows,
joined by via stacks to M9 straps (0.80 um wide at a 7.2 um pitch). M8
straps (0.064 um at a 4.32 um pitch) lie between two rails, clear of the
stacks, and join the M9 straps of each net. The macros' M4 supply pins
are joined to the M9 straps by stacks of their own. A stack has four cuts
on each via layer where its pads allow. The kit's via rule gives V5 a
single cut, so the grid script widens each V5 via to the row of cuts of
the V4 via below it. The block's supply pins are the M9 straps. The
static drop is held to 3% per rail at full load with the macro powers of
section 5.

The drop follows from the paths that sign-off solves. It feeds each net
over the whole length of its M9 straps, so the M9 and M8 straps carry no
current, and the drop lies in the via stacks, the rails and the macros'
M4 pins. At full load sign-off counts 19 mW of standard-cell power and
49 mW in the macros, which is their own Liberty power with the allowance
of section 5 added, so 96 mA flow at 0.7 V (run R013). The kit's
resistances give the grid's elements these values.

.. table:: Grid resistances

   ============================== ============================ ============
   Element                        Kit figure                   Resistance
   ============================== ============================ ============
   M4 macro pin, 0.096 um wide    0.487 ohm a square           5.07 ohm/um
   M1 and M2 rails, 0.018 um      1.268 and 0.832 ohm a square 27.9 ohm/um
   V2 or V3, four cuts            17.2 ohm a cut               4.30 ohm
   V4 or V5, four cuts            11.8 ohm a cut               2.95 ohm
   V6 or V7, four cuts            8.2 ohm a cut                2.05 ohm
   V8, four cuts                  6.3 ohm a cut                1.58 ohm
   Stack from M4 to M9                                         11.6 ohm
   Stack from M2 to M9                                         20.2 ohm
   ============================== ============================ ============

The standard cells set little of the drop. A cell is at most 3.6 um of
rail from a stack and each rail segment carries a few microamperes, so
the median cell sees 0.07 mV. The worst cell is a macro's clock buffer
at the end of a rail stub beside its macro, 6.3 um from the stack of its
net. Its 31 uA give 5.4 mV in the rails and 0.8 mV in the stack, 6.2 mV
in all (run R013).

The macros set the drop. A macro's current enters through its M4 pin
stripes, each fed only where an M9 strap of its net crosses it, and
sign-off draws each stripe's share of the current at the macro's
centre. The drop of a macro is therefore the current of one stripe times
the resistance of the stack and of the M4 pin from the centre to the
strap. A register file is 8.36 um wide, so it meets one strap of each net
at the 7.2 um pitch, and a strap that falls on its edge misses its pins.
Each Goertzel state macro draws 6.6 mW over 18 VDD and 19 VSS stripes and
is fed on one net from a strap 2.7 um or 3.0 um from its centre, which
gives 0.50 mA x (11.6 + 15.3) ohm = 13.4 mV, or 1.9% of the supply. The
table compares this model with sign-off for the worst macros and nets.

.. table:: Drop at the macros

   ======================== ===== ============ ============= ======= ==========
   Macro                    Net   Stripe       Strap from    Model   Sign-off,
                                  current      the centre            run R013
   ======================== ===== ============ ============= ======= ==========
   Goertzel states 0        VSS   0.498 mA     3.02 um       13.4 mV 13.4 mV
   Goertzel states 1        VDD   0.525 mA     2.66 um       13.2 mV 13.2 mV
   Vertex memory            VSS   0.623 mA     2 straps      8.6 mV  8.6 mV
   Histogram, lane 3        VSS   0.223 mA     2.38 um       5.3 mV  5.3 mV
   ======================== ===== ============ ============= ======= ==========

The M9 pitch is set by the macros, whose M4 supply pins must each meet a
strap of both nets, and the macros' M4 pins and their place against the
straps set the drop, not the pitch.

7.4 Test
--------

Every flip-flop is a scan flip-flop (SDFH), swapped in after the
floorplan, stitched by location after the first global placement into
32 chains of at most 700, and ordered again within each chain by clock
leaf once the tree is built (section 10.2). Chain 0 holds the 91 flip-flops of the
``apb_pclk`` domain, and chains 1 to 31 those of ``clk``, so no chain mixes
the two domains, and no chain ends on a synchronizer's first stage. Each
scan output is the chain's last flip-flop ANDed with ``scan_en``.
``scan_en`` is buffered as a tree.

8 Sign-off
==========

The block is signed off by the sign-off command on its routed layout,
configured in ``signoff/trigger_engine.toml`` with the locked limits of
the specification, in both modes at SS and at FF, with the kit's one
set of RC rules at both corners. The block is flat, so the flat timing of the whole layout is
its sign-off timing; no hardened partition and no timing model is in
the path. The targets that the command does not measure are checked by
the project's own scripts, as the verification document lists.

The throughput and latency targets are measured by the testbench's
workload run, a 4 Gb/s PRBS with every unit on, which prints them as
figure lines for the locked limits. The table defines each figure.

.. table:: Workload figures

   ========================== =====================================================================
   Figure                     Definition
   ========================== =====================================================================
   ``points_per_cycle``       points tested per valid word whose next word is also valid, printed
                              exactly (an integer when it is one)
   ``points_untested``        points of those words that were not tested; the run fails unless
                              it is 0
   ``crossings_dropped``      CROSS_DROPPED after the load
   ``cycles_per_bin_update``  2048 WINDOWS / BIN_UPDATES of the load's record, which is 32 when
                              every bin is updated once a window
   ``trigger_latency_cycles`` the largest number of edges from edge 0 of a hit word to the edge
                              after which its trigger is on ``trg_out``
   ``loop_latency_cycles``    the loop latency of section 3, measured at the ports; the run fails
                              unless it equals the latency that section 3 gives
   ``load_begin_ns``          simulation time at which the load begins, the start of the power
                              window
   ``load_end_ns``            simulation time at which the load ends, the end of the power window
   ========================== =====================================================================

Point 15 of a word before an invalid word is not used (section 4.2), so
such words are left out of ``points_per_cycle``, and every point of the
other valid words must be tested.

The RTL was frozen at commit ``0829e11``. A later change to the RTL needs
a reason from a report, a review finding or a failing test, and
the list of open items (``tb/pending`` since release 1.2) names every
target not yet met. The changes since are
listed in the table.

.. table:: RTL changes since the freeze

   =========== =============================================== ============================================
   Commit      Content                                         Reason
   =========== =============================================== ============================================
   ``1b5da0e`` point 15 before a lost word, FRAME_SEQ          rows R16 and R20 of the design review record
   ``8ac8143`` a clock gate in front of each macro's clock     power run P007: most macro power is charged
               pins                                            at the macros' clock pins at every edge, so
                                                               it stayed in idle
   ``86581c4`` one gate for each clock pin of the two-port     design review row R21: one gate on both pins
               register files                                  gave 613 ps of slew
   ``c497c36`` point clock gates in the mask array, oscillator mask-alone power above the specification's
               copy for words with a crossing                  limit in run P007 (65.3%)
   ``2da8634`` the point registers of the mask array declared  run R014: the sign-off RTL reader could not
               as packed arrays                                map them as unpacked arrays
   ``5e8c500`` the hit counters of release 1.1 in the sources  release 1.2 builds the function of release
                                                               1.1 from the sources (section 10)
   =========== =============================================== ============================================

Release 1.0 of the block is commit ``15a5a2c``. Its release run R016
gave SIGNOFF PASS, and every own check passed but the mask-alone power,
which ``signoff/pending`` lists, so the block is not signed off for it.
Release 1.1 (section 9) is commit ``82d20b3``, and its release run R018
gave SIGNOFF PASS for both releases with the same exception. Release 1.2
(section 10) is commit ``5a32ef7``, which builds the same function from
the sources; its release run R022 gave SIGNOFF PASS, with the mask-alone
power and the idle share against release 1.1 open.

9 Release 1.1
=============

Release 1.1 added the hit counters of section 4.5 to the routed layout of
release 1.0 as an engineering change (ECO). This section describes that
release as it was built. Release 1.2 (section 10) builds the same
function from the sources. The chip team then
re-integrates a block whose pins, outline, placement and clock tree are
those of release 1.0, except for the cells that the change adds or
removes.

9.1 Hit counter unit
--------------------

The unit takes the mask array's condition register (``hit_cond``, 48
flip-flops at edge 8), the trigger unit's hit word flag at edge 9 and
the register file's POINTS_TESTED read. Its registers are listed in the
table, with the enable of the clock gate in front of each group.

.. table:: Hit counter registers

   ================= ====== ============================================== ====================================
   Group             Bits   Content                                        Clock gate enable
   ================= ====== ============================================== ====================================
   counts, edge 9    3 x 5  points of the word at which each condition     hit word at edge 8
                            holds (0 to 16)
   counters, edge 10 3 x 32 one gate a counter, adding its count           hit word at edge 9 with a count
                                                                           above 0, CLEAR or reset
   copies            3 x 32 one gate a copy, the counter at the edge of    POINTS_TESTED read, CLEAR or reset
                            a POINTS_TESTED read
   ================= ====== ============================================== ====================================

The counts need no reset, because they are read only with the hit word
flag, which is reset. Every group stays stopped between hit words and
between reads, so the gating share does not fall. The unit adds 207
flip-flops and seven clock gates, none with more than 32 flip-flops, so
that each gate can drive its flip-flops without a tree below it (an
ICGx8DC takes their 15 fF of clock pins and about 25 fF of wire within
the 60 ps sink slew, which an ICGx5 exceeded at TT). Each ``hit_cond``
flip-flop gains one load, a population count input. The read
multiplexer of the register file gains the three addresses and STATUS
bit 8, which changes the next state of its 32 read data registers and
nothing else. The trigger, the records and their latencies are
unchanged.

9.2 Engineering change
----------------------

The RTL, model, testbench and case changes are a patch that is applied
to a copy of the sources, so that the release 1.0 sources, constraints
and layout scripts are unchanged and the build still gives the release
1.0 layout. The change is one scripted stage on the routed release 1.0
database:

#. The patched RTL is synthesized with the release 1.0 settings.
#. The new netlist is matched against the release 1.0 netlist by
   register, port and macro names and by structure. Registers whose next
   state is unchanged keep their logic. The fan-in cones of the changed
   registers, down to logic that already exists, are copied into the
   database, the new flip-flops are swapped to scan flip-flops, and the
   gates that no longer drive anything are removed.
#. The fill is removed and the new cells are placed at the mean place of
   the cells they connect to.
#. Each new clock gate takes the place of the nearest leaf buffer of its
   clock, fed from that buffer's input and sized to ICGx8DC, so that its
   flip-flops are clocked with their neighbours. Each gate takes a leaf
   of its own, so that no branch of the release tree gains more than one
   load. Each new flip-flop is
   placed into the scan chain of the nearest release flip-flop of its
   clock, just ahead of it, so that no chain end moves, and the stage
   writes the new chain lengths.
#. Spare cells are placed, and every new cell is placed legally with
   every release 1.0 cell locked.
#. The nets of new and changed cells are routed again incrementally, and
   timing, slew, capacitance and antenna misses are repaired in the same
   stage, setup and hold at SS and FF. The repair may add buffers but
   neither resizes nor moves a release 1.0 cell. Then fill and the GDS
   follow.

Equivalence of the changed layout with the synthesized patched RTL is
proved by the sign-off command, and the frozen check compares the ports,
pins, pin order, outline, placement and clock tree with release 1.0.
The release 1.0 cells that the change removes are the fill, which is
placed again around the new cells, and the gates that the swept logic
leaves without a load. Both stand in the check's exceptions, with the
new cells and the clock nets that gain a sink.

9.3 Spare cells
---------------

Spare cells serve the metal-only changes that can follow the hand-off.
Groups of spares are placed on a regular grid over the core, outside the
notch and the macros, each group with its inputs tied to a tie cell and
marked dont_touch. Spare cells are named ``spare_`` followed by the
group and the cell's index. A group holds two inverters (INVx2), one buffer
(BUFx2), two NAND2, two NOR2, two AND-OR gates (AO22), one XOR2 and one
scan flip-flop (SDFHx1). The kit has no multiplexer cell, so an AO22
with one of the inverters serves as one. The flip-flops are not marked
dont_touch, because that stops the clock tree builder of a later full
build. A spare flip-flop takes its clock from the nearest leaf of the
core clock, so that it is timed like every register, while its other
inputs are tied. It is in no scan chain, and counts as a flip-flop
neither in the scan shift simulation nor in the clock gating share. The count of groups and its reason are given in
the change's run record, with the change's own targets.


10 Release 1.2
==============

Release 1.2 is a full-layer re-spin of the block with the function of
release 1.1. The hit counters of section 9.1 are part of the sources, and
the layout is built anew from synthesis. The pins, pin order, outline,
port budgets, latencies and registers are those of releases 1.0 and 1.1.
The re-spin spends its effort on two weaknesses of the release 1.1
layout: its 4,462 hold-buffer cells (HB1 to HB4), about 7% of its 65,399
placed cells, and its core clock skew of 45 ps.

10.1 Hold buffers of release 1.1
--------------------------------

The hold-buffer cells of the release 1.1 netlist fall into classes by the
pins at the end of their series, as the project's hold-buffer check
reports them. A gate domain is the set of flip-flops behind one clock
gate, or behind none.

.. table:: Hold-buffer cells of release 1.1 (run R017)

   ============= ===== ====== ======================================================
   Class         Cells Series Launch and capture
   ============= ===== ====== ======================================================
   scan input    2,462  2,027 1,980 series between two gate domains, 22 from a
                              ``scan_in`` port
   macro pin     1,225    548 into the SRAM inputs
   data            754    509 331 series between two gate domains, 80 from input
                              ports, the rest from logic
   other            21     14 scan enables and logic
   total         4,462  3,098
   ============= ===== ====== ======================================================

The chains of release 1.0 were stitched by location before the tree was
built. Synthesis infers about 1,200 clock gates from register enables,
most of them with 5 to 7 flip-flops, so nearly every link of a chain ran
from one gate domain to another. The two clock paths of such a link
share the tree only down to the gates, and the 5% early and late derates
on the rest take about 10 ps of the link's hold slack at FF. A link
between two flip-flops on one leaf net keeps about 17 ps (a
clock-to-output of 31 ps less 6 ps of hold time and the 8 ps of
uncertainty). The flow held hold 10 ps in hand on estimated wires, and
its repair padded ends that met that margin narrowly as well, so about
one scan-input buffer in three stood on a link that already met it. The
macro gates took the place of leaf buffers, so each SRAM was clocked with
the registers that drive it, and every input needed the 50 ps of hold
that the typical-only SRAM view gives (an estimate, as every SRAM figure
here). The 63 buffers and the 20 ps of skew that the change of release
1.1 added are counted in these classes and in the skew.

10.2 Scan order
---------------

The chains are stitched by location after the first global placement,
as in release 1.0, so that the flow's checks through placement see them.
Once the clock tree is built and timed, each chain is ordered again
within its own flip-flops, ports and output gate:

#. The chain's flip-flops are grouped by the leaf net on their clock
   pins. A group is visited as a whole, by nearest neighbour from the
   point where the chain stands.
#. The next group is the one of lowest price, which is its distance from
   the chain's last flip-flop, plus the price of a hold cell (30 um of
   wire) where the group's latest clock arrival at FF comes more than
   3 ps after the earliest arrival of the group before it. The chain so
   runs from late to early clocks where that costs little wire.
#. A flip-flop that is not a synchronizer stage ends the chain, as
   before.

Every chain keeps one clock. A chain cannot keep one gate domain, since
the 31 core chains share about 1,200 of them, but it enters each of its
domains once. A lockup latch on every crossing would cost a cell on each
of about 2,500 links, where the order leaves a few hundred links that
need a hold cell, so lockup latches serve only links between clocks,
which no chain has. The rule prices arrivals without the derates, so a
link that it accepts can still miss hold by a few picoseconds, and the
repair of section 10.5 pads it.

Chain lengths stay as stitched: 91 flip-flops on ``apb_pclk`` in chain
0, and 298 or 299 on ``clk`` in chains 1 to 31, so the core chains are
within one flip-flop of each other. The scan shift simulation takes its
chain lengths and ends from the order that the clock tree stage writes.

10.3 Clock structure
--------------------

The unit gates stand at the root as in section 7.2. Every other gate,
the point gates, the hit counters' gates and the gates that synthesis
infers, is a sink of the tree builder, which balances its branch against
the free-running flip-flops. No gate hangs on a leaf buffer's feed, as
the change of release 1.1 had to do. The tree is built with a skew limit
of 40 ps, which holds back about 20 ps for routing, and a sink slew of
60 ps. The skew target is the sign-off command's core clock skew figure,
the spread of the registers' clock latencies at SS without derates, which
does not count the SRAMs. Routing adds about 5 ps to the tree's own
spread, which the tree builder cannot see, and a tighter tree limit cost
over 260 clock buffers (run R019). The routed stage therefore resizes
clock drivers on extracted wires: a driver of the latest register's
clock, from its leaf upward, is sized up a step, or one of the earliest
register's down, and a step that does not narrow the spread is taken
back.

Each macro gate stands beside its macro's clock pins. Once the tree is
timed, its feed moves up the unit's branch a level at a time, by two
levels at most, until the SRAM is clocked 20 ps ahead of the mean core
register at FF. The gate and its wire load the net that it moves to, and
on the histogram branch that once put 430 registers 40 ps late (run
R019), so a move that makes the latest core register later by over
0.5 ps is taken back. The SRAM inputs then need less hold from
their data paths. Their setup has about 200 ps to spare at SS and their
outputs gain the same time, both estimates from the typical-only view.
The stage log gives the lead that each macro reached.

The write masks of the register files are tied high and the unused data
bits of the histogram memories low. One tie cell beside each macro's pin
edge serves all its pins of one value, where the repair would give each
of the 480 pins a tie cell of its own.

10.4 Pins
---------

The notch, clock and scan pins are placed by rule, as in release 1.0. The
pin placer set the APB, core reset and controller pins within their edge
regions from the netlist's connections, so a new synthesis would move
them (run R020). These 157 pins are placed from a table written from the
release 1.1 abstract (``flow/released_pins.tcl``), and the pin stage fails
on a pin left without a place.

10.5 Hold and setup
-------------------

Hold is met by the structure first: the scan order, the tree's balance
of gated branches, and the macro lead. The repair after the tree and at
global route then holds 4 ps in hand on estimated wires at SS and FF,
with ``scan_en`` free so that shift paths are timed, and pads only the
ends that miss it. The routed stage repairs on extracted wires the ends
that miss 3 ps of hold or 20 ps of setup, so that the setup target is
not left to the estimates. Setup is held 10 ps in hand before routing.
The locked 8 ps of hold uncertainty stays in every analysis.

10.6 Spare cells
----------------

The spare cells of section 9.3 are part of the base layout from
placement on, with the same mix, the same 6 by 4 grid and the same 13
groups. They are placed before the first legalization, after the scan
stitch, so the spare flip-flops are in no chain. Their clock pins are on
the ``clk`` port's net, so that the tree builder takes them as sinks,
and their other inputs are on the group's tie cell. A later change can
use them by metal alone. The change stage of section 9.2 is a full-layer
stage, which adds and places cells, and it keeps the spares as they are.
A metal-only stage that maps a change onto the spares is not written.

10.7 Targets
------------

The hold-buffer budget is derived from the classes of section 10.1. The
order leaves about 300 of some 2,500 crossings between leaf nets below
the margin before repair, at about 1.2 cells a series (release 1.1's
ratio), so 400. The macro lead takes up to one tree level and the macro
gate's delay off the 50 ps that each SRAM input needs, which leaves about
one cell on each of the 548 series, and 700 with room. The data line
keeps release 1.1's 80 series from input ports (about 120 cells) and its
100 from logic (150), and the balanced tree halves the 331 series
between gate domains (130), so 400.

.. table:: Hold-buffer budget of release 1.2

   ============ ============ ===========
   Class        Release 1.1  Budget
   ============ ============ ===========
   scan input   2,462        400
   macro pin    1,225        700
   data, other  775          400
   total        4,462        1,500
   ============ ============ ===========

The targets of release 1.2 are given in the table. The sign-off
configuration holds the figures that the sign-off command reports as
goals, and the project's own checks hold the rest. The locked limits,
among them the idle share of 15% and the mask-alone share of 55%, stay in
force beside them. Placed cells are the standard cells of the final
netlist, without taps and fill, as the sign-off command counts them.

.. table:: Targets of release 1.2

   ============================== ================== ========================================== ===================
   Figure                         Release 1.1 (R017) Release 1.2                                Checked by
   ============================== ================== ========================================== ===================
   hold-buffer cells              4,462              at most 1,500, split by class              hold-buffer check
   core clock skew at SS          45.2 ps            at most 25 ps                              goal
   setup slack at SS              +26.6 ps           at least +20 ps                            goal
   hold slack at FF and SS        +8.7 / +21.0 ps    at least 0 with the 8 ps of uncertainty    locked limits
   placed cells                   65,399             below 65,399 less the hold-buffer cells    hold-buffer check
                                                     removed, so at most 60,936 cells other
                                                     than hold buffers
   standard-cell power, full load 18.83 mW           below 18.83 mW                             power check
   idle and mask-alone shares     12.5%, 65.0%       no higher                                  power check
   scan chains                    32, 91 to 411      32, core chains within one flip-flop,      floorplan check,
                                                     every flip-flop, shift passes              scan simulation
   pins and outline               the L, 304 pins    equal to release 1.1's                     LEF comparison
   ============================== ================== ========================================== ===================

Relaxed uncertainty, a hold margin taken from the 8 ps, a false or
multicycle path or a lower gating share are not used to meet them.

11 Release 1.3
==============

Release 1.3 restores the hold margin of release 1.2 for flat timing at
the chip level. It is a timing change on the routed release 1.2
database: hold buffers in free sites and stronger macro clock gates in
place, with the changed nets routed again. The function, registers,
pins, pin order, outline, port budgets, latencies and the place of every
release 1.2 cell stay as they are, and so do the spare cells, tied and
unused for a later metal-only change.

11.1 Flat timing at the trial top
---------------------------------

The chip times the four instances flat, with each engine's netlist and
parasitics under the chip's clock. The trial top of the hand-off checks
stands in for it. Its root buffer drives the engine's ``clk`` pin from
the top's clock port, and the APB clock comes from a port of its own.
Every endpoint inside the engine is timed in the functional and the scan
shift mode, setup at SS and hold at SS and FF, and again on the block
alone with the same netlist and parasitics. An endpoint is compared
where its worst path starts on the same register or macro in both views.
The check fails on any negative slack in flat timing and names the
endpoint.

On release 1.2 (run R023) no endpoint has negative slack, and the
largest loss against the block alone is 0.06 ps. The top's clock reaches
every register 33 to 37 ps later, and pessimism removal takes the shared
part back. The root's slew at the engine's first clock buffer (22.7 ps
at SS) is below that of the port driver in the engine's constraints
(30.0 ps), and the first buffer absorbs the difference.

11.2 Hold margin
----------------

The margin at FF and SS in both modes is the worst loss of flat timing
against the block alone plus 2 ps, and never below 5 ps. With a loss of
0.06 ps the floor sets it:

   margin = max(0.06 ps + 2 ps, 5 ps) = 5 ps

It is judged by the sign-off command on its own extraction, which reads
the ends near the margin up to 2.5 ps worse than the layout tool's
extraction does, and macro pins up to 3.7 ps worse (run R023). The
change therefore repairs to 8 ps on its own extraction, a guard of 3 ps,
and strengthens the macro gates first. The table gives release 1.2's
hold ends at FF below the margin and below the change's target, by the
class of the pin that ends them. No end at SS is below 8 ps.

.. table:: Hold ends of release 1.2 at FF by class

   ============================================ ===== ===== ===== ===== =====
   Ends                                         Scan  Macro Data  Other All
   ============================================ ===== ===== ===== ===== =====
   below 5 ps, sign-off command (run R022)      43    5     30    0     78
   below 5 ps, block alone (run R023)           28    2     17    0     47
   below 8 ps, block alone (change stage)       215   5     162   0     382
   ============================================ ===== ===== ===== ===== =====

11.3 The change
---------------

The change is one scripted stage, ``flow/hold_change.tcl``, on the final
release 1.2 database. It runs in this order:

#. Every macro with a hold end below the target gets its clock gates
   tried at the next stronger size (ICGx5 to ICGx8DC), in place, where
   the free sites beside the gate take the wider cell. A stronger gate
   brings the macro's clock forward for all its pins at once. It is kept
   only if the macro's worst hold rises, its setup stays above 20 ps and
   the spread of the core registers' clock arrivals does not grow, since
   the gate also loads the branch that clocks its lane's registers.
#. The hold repair buffers the ends below 8 ps at SS and FF, with
   ``scan_en`` free so that the shift paths are timed, and pads no end
   that meets the target. Release cells are locked and may not be
   resized, so the repair adds hold cells alone, and the placer puts them
   in free sites near their ends.
#. The nets on new and resized cells lose their wires and are routed
   again incrementally, and the stage reports its ends by class on
   extracted wires. Further rounds follow while any end is still below
   the target, three rounds in all at most.

The change's sign-off configuration holds the locked limits, a frozen
table on the release 1.2 DEF (ports, pins, pin order, outline, placement
and logic, which allows buffers and sizes only) and goals of its own.

11.4 Budget and targets
-----------------------

The repair of release 1.2 took about one hold cell for each end that it
padded. The 382 ends below the target then need about 400 cells, and
release 1.2's 1,093 become about 1,490, within the limit of 1,500 by a
few cells. Of the 382 ends, 162 are data ends and 215 scan inputs, which
no structural fix of this stage reaches, since the scan order and the
tree are frozen. Release 1.3 came out at 1,489 cells (run R025).

.. table:: Targets of release 1.3

   ============================== ===================== ======================================= ===================
   Figure                         Release 1.2 (R021)    Release 1.3                             Checked by
   ============================== ===================== ======================================= ===================
   hold slack at FF and SS,       +1.1 / +15.6 ps       at least 5 ps                           goal
   both modes, block alone
   flat timing at the trial top,  no negative slack     no negative slack                       flat check
   every endpoint                 (R023)
   setup slack at SS              +42.4 ps              at least +20 ps                         goal
   hold-buffer cells              1,093                 at most 1,500                           hold-buffer check
   core clock skew at SS          23.8 ps               at most 25 ps                           goal
   release cells moved, removed                         none                                    goal, frozen check
   pins and outline               equal to 1.1's        equal to release 1.2's                  LEF comparison
   standard-cell power at TT      18.59, 2.37, 11.94 mW reported against release 1.2,           power check
                                                        locked shares in force
   ============================== ===================== ======================================= ===================

Relaxed uncertainty, a hold margin taken from the locked 8 ps, a false
or multicycle path or setup margin given away are not used to meet them.

12 Release 1.4
==============

Release 1.4 adds a trigger interrupt to release 1.3. It is a metal-only
change on the routed release 1.3 database: the new logic is made of the
spare cells of section 10.6, every cell of release 1.3, fill included,
keeps its master and its place, and only wires and vias change. Pins,
pin order, outline, port budgets and latencies stay as they are.

12.1 Function
-------------

IRQ_STATUS bit 4 (TRIGGER) is set at the edge after every edge at which
``trg_out`` is 1, one edge after the TRIGGERS counter counts each
trigger, and a write of 1 clears it. IRQ_ENABLE bit 4 enables it into
``apb_irq`` under the rule of interface section 7. Both read back at
their addresses. A trigger at the edge of a clear wins, as for the other bits.
The core reset clears both bits, and the APB reset alone leaves them as
they are.

The two bits are held in the spare flip-flops of groups 0 and 1. A
spare flip-flop has no reset pin and takes its clock from a leaf of the
core clock, behind no clock gate, so the logic in front of it forces its
next state to 0 while the synchronized core reset is high, and holds the
enable bit with a multiplexer. The RTL of release 1.4 states the bits in
exactly this form. Both bits therefore clear at the edge at which the
core reset acts, the fourth ``clk`` edge after ``rst_n`` falls and the
fifth at worst, like every other register. The interrupt level is forced
to 0 at that edge as before, so ``apb_irq`` falls within 4 ``apb_pclk``
cycles and stays low while the reset lasts and after it, until an
enabled bit of IRQ_STATUS is set again. Both bits are unknown after
power-up until the core reset acts, as every register of the core is.

Software tells release 1.4 from earlier releases by writing IRQ_ENABLE
with bit 4 set and reading it back. Release 1.4 returns the bit as
written, and earlier releases ignore the write of an undefined bit and
read 0. The probe is made after the core reset and before CTRL is
written, when no trigger can fire, because a TRIGGER bit that is already
set would raise ``apb_irq`` while the probe's enable stands. The enable
is then written back to 0.

12.2 Timing and requests that meet
----------------------------------

Edges are counted for each trigger from the edge at which ``trg_out``
goes to 1 for it (edge n). With HOLDOFF at 0, triggers of consecutive
words keep ``trg_out`` at 1, and each has its own edge n. The TRIGGERS
counter counts the trigger at edge n, TRIGGER is set at edge n+1, and
the interrupt level rises at edge n+2 when the enable is set. A register
read that executes at edge n+2 or later returns TRIGGER at 1.
The table gives the outcome wherever requests meet on the two bits.

.. table:: Outcomes at the trigger bit

   ============================================== ================================================================
   Case                                           Outcome
   ============================================== ================================================================
   clear executing at edge n+1                    the trigger wins and TRIGGER stays 1
   clear while triggers of consecutive words      every edge after one with ``trg_out`` at 1 sets TRIGGER, so a
   keep ``trg_out`` at 1                          clear leaves it at 1 until one edge after the last trigger
   clear executing at edge n                      TRIGGER is 0 after edge n and set again at edge n+1
   clear with bit 4 at 0                          TRIGGER is unchanged
   enable write executing at edge n+1             both take effect at that edge, and the level rises at edge n+2
   enable cleared while TRIGGER is set            the level falls one edge after the write, and TRIGGER stays set
   trigger while the core reset acts              ``trg_out`` is held low, so nothing is set, and both bits are 0
   trigger before the core reset acts             TRIGGER may be set, and the reset clears it at its first
                                                  edge. With the enable set, the level may stand for one to
                                                  three cycles, which ``apb_irq`` may or may not show
   trigger during the APB reset alone             TRIGGER is set as usual, ``apb_irq`` is held low by the reset
                                                  and rises after it once the level has passed the synchronizer
   access in the first cycle after the core reset answered as interface section 6 gives for every register,
                                                  and a read that executes returns both bits at 0
   access in the first cycle after the APB reset  answered as interface section 6 gives, and a read returns both
                                                  bits as the core holds them, which the APB reset does not change
   ============================================== ================================================================

12.3 Mapping
------------

The scan flip-flop of the kit (SDFHx1) has only an inverted output, so
both new flip-flops store the true next state and give the complement of
their bit (``trigger_status_n``, ``trigger_enable_n``). The function
then needs 12 gates and two flip-flops, 14 cells:

   status_d  = ~rst & (trg_out | (status & ~(write_status & wdata[4])))
   enable_d  = load ? wdata4_kept : enable, with load = rst | write_enable
   level_d   = level_old | (status & enable & ~rst)
   rdata4_d  = rdata4_old | (read_status & status) | (read_enable & enable)

The read strobes are the existing selects of bits 3:0 of the two
registers, each 1 only in the edge at which a read of exactly that
register executes (executor in EXECUTE, no write, address 0x0010 or
0x0014 in full, so register page 0 and no error). The two read terms and
``rdata4_old`` therefore exclude each other, because the old read path
returns 0 in bit 4 for both registers, so two XOR2 gates serve as their
OR. The table gives each gate, the spare cell that it uses and its
inputs. Nets in capitals are existing nets of the
release 1.3 database, listed in the next table.

.. table:: Gates of the change

   ====================== ========= ============ ===============================================
   Output net             Gate      Spare cell   Inputs
   ====================== ========= ============ ===============================================
   trigger_status_n       SDFHx1    spare_0_10   D trigger_status_d, clock on its leaf
   trigger_enable_n       SDFHx1    spare_1_10   D trigger_enable_d, clock on its leaf
   trigger_clear          AO22      spare_1_8    WRITE_STATUS, WDATA4 (second pair tied low)
   trigger_kept           NOR2      spare_0_5    trigger_status_n, trigger_clear
   trigger_status_d       AO22      spare_0_7    TRG_OUT, RST_N, trigger_kept, RST_N
   trigger_load_n         INV       spare_1_0    LOAD
   trigger_enable         INV       spare_1_1    trigger_enable_n
   trigger_enable_d       AO22      spare_1_7    LOAD, WDATA4_KEPT, trigger_load_n, trigger_enable
   trigger_pending        NOR2      spare_0_6    trigger_status_n, trigger_enable_n
   irq_level_d            AO22      spare_0_8    LEVEL_OLD, LEVEL_OLD, trigger_pending, RST_N
   trigger_read_status    NOR2      spare_1_5    trigger_status_n, READ_STATUS_N
   trigger_read_enable    NOR2      spare_1_6    trigger_enable_n, READ_ENABLE_N
   trigger_read           XOR2      spare_1_9    trigger_read_status, trigger_read_enable
   hs_rdata4_d            XOR2      spare_0_9    RDATA4_OLD, trigger_read
   ====================== ========= ============ ===============================================

The change taps the existing nets below. Each is found from a register
of the core by the path given, and the stage stops if the database does
not show that path. Two of them are cut: ``irq_level`` and
``hs_rdata[4]`` of the register block take their D inputs from the new
gates, and the gates that drove them now drive only the new gates. The
trigger is taken after the inverter that drives the port buffer, whose
wire passes group 0 on its way to the left edge. A first route that took
it from the register's own output slowed ``trg_out`` by 49 ps at SS
(run R027).

.. table:: Existing nets that the change taps

   ============== ========== ======================================== ===============================================
   Name           Net        Carries                                  Found as
   ============== ========== ======================================== ===============================================
   TRG_OUT        net2367    ``trg_out``                              inverter on QN of ``u_trigger.trg_out``
   WRITE_STATUS   _048877_   write of 0x0010 executing                pin B2 of the AO331 in front of
                                                                      ``irq_status[0]``
   WDATA4         _014763_   request write data bit 4                 inverter on QN of ``request_wdata[4]``
   LOAD           _026896_   write of 0x0014 executing, or reset      enable of the clock gate of ``irq_enable``
   WDATA4_KEPT    _028429_   write data bit 4 and no reset            D of ``control[4]``
   RST_N          net1533    synchronized core reset inverted         other input of the AND2 that drives
                                                                      ``control[4]``
   READ_STATUS_N  _055236_   no read of 0x0010 executing              pin C2 beside QN of ``irq_status[1]`` in
                                                                      the read path of ``hs_rdata[1]``
   READ_ENABLE_N  _055227_   no read of 0x0014 executing              pin A2 beside QN of ``irq_enable[1]`` in
                                                                      the read path of ``hs_rdata[1]``
   LEVEL_OLD      _043332_   interrupt level of bits 3:0, cut         D of ``irq_level`` in release 1.3
   RDATA4_OLD     _055315_   read data bit 4 of release 1.3, cut      D of ``hs_rdata[4]`` in release 1.3
   ============== ========== ======================================== ===============================================

The function of each tapped net was taken from the netlist by
simulating its cone back to the registers, with the executor state, the
direction and all 14 address bits driven and every other register at
random, over 8,192 patterns. The stage checks the paths, and equivalence
of the final netlist with the resynthesized RTL proves the functions and
the whole change.

The spare groups 0 and 1 lie 14 to 32 um from every register and gate
that they connect to, the trigger output register included. Together
they hold 20 gates and two flip-flops, and the change uses all four
AO22, all four NOR2, both XOR2, two of the four inverters and both
flip-flops, 14 of the 22 cells. The buffers and the other inverters stay free for hold
repair. Groups 5 and 6 lie about 35 um from the register block and hold
the same again.

The change touches 26 nets: 14 new nets on the outputs of the spare
cells, the 10 tapped nets, and the tie nets of groups 0 and 1, which
lose the inputs that the change takes.

12.4 Test status
----------------

The two new flip-flops are in no scan chain and behind no clock gate. A
spare flip-flop counts as a register once its D input is off its tie
cell, so the checks count 9,336 flip-flops in release 1.4, of which
9,334 are in the 32 chains and 9,075 behind clock gates, 97.20% against
97.23% in release 1.3. The new flip-flops are unknown in a scan capture
until a reset clears them, so the gates that read them, and the
interrupt level's path from bits 3:0, which now passes a gate that they
control, are tested through the function and not by scan alone.
Stitching the two flip-flops into chains by metal (their scan enable to
the ``scan_en`` tree, their scan input into a chain of 298) is possible,
but it is not part of this change.

12.5 The change stage
---------------------

The change is one scripted stage, ``flow/metal_change.tcl``, on the
final release 1.3 database. It checks every tapped net against the path
of section 12.3 and that every spare that it takes is unused, takes the
spare inputs off their tie nets, connects them and the new output nets,
and moves the two cut D inputs to the new gates. It creates, removes,
moves and resizes no cell, and it compares the cells of the result with
those of its start. The changed nets lose their wires and are routed
again incrementally. The stage then reports the new paths at SS and FF
and stops if one of them is below the hold margin of 5 ps or the routed
setup margin of 20 ps. A new path that missed hold would take the free
spare buffers and inverter pairs of groups 0 and 1, with a new net for
each buffer and two for an inverter pair. None was needed: the new
paths keep 42 ps of hold at FF (run R027). Releases 1.2 and 1.3 are
built from unchanged sources and scripts.

The RTL, model and bench changes stand as patches in ``eco/``, which
make applies to copies in the build folder. The patched RTL is
synthesized for the equivalence check of release 1.4, and the patched
bench runs on the patched RTL and on the final netlist of release 1.4.
The locked bench stays the bench of releases 1.2 and 1.3.

The change's sign-off configuration holds the locked limits and a frozen
table on the routed release 1.3 DEF that keeps ports, pins, pin order,
outline and base layers. It also holds the wires and vias of M8 and M9
and of the via layers V7 and V8. Signals are routed on M1 to M7 only,
so no signal wire or via reaches V7, and these four layers carry only
the power grid.

12.6 Targets
------------

The targets of release 1.4 are those of release 1.3 where the change
can move them, and its cells are those of release 1.3. The allowance on
the rerouted nets is the 26 nets of the mapping, four more for spare
cells put in for hold, and 10 for the router's neighbours.

.. table:: Targets of release 1.4

   ============================== ===================== ======================================= ===================
   Figure                         Release 1.3 (R025)    Release 1.4                             Checked by
   ============================== ===================== ======================================= ===================
   cells added, removed, moved,   396 / 0 / 0 / 2       0 / 0 / 0 / 0 against release 1.3,      goal, frozen check
   resized, fill included         against release 1.2   base layers unchanged
   hold slack at FF and SS,       +5.7 / +19.1 ps       at least +5 ps                          goal
   both modes
   flat timing at the trial top,  no negative slack     no negative slack                       flat check
   every endpoint
   setup slack at SS              +38.1 ps              at least +20 ps                         goal
   core clock skew at SS          24.0 ps               at most 25 ps                           goal
   nets rerouted                  810                   at most 40                              goal
   pins and outline               equal to 1.2's        equal to release 1.3's                  LEF comparison
   spare cells used               none of 13 groups     groups 0 and 1: 12 gates and 2          stage report
                                                        flip-flops
   flip-flops in scan chains,     9,334, 97.23%         9,334 of 9,336, 97.20%                  floorplan check,
   behind clock gates                                                                           clock gating check
   standard-cell power at TT      18.60, 2.37, 11.95 mW reported against release 1.3,           power check
                                                        locked shares in force
   ============================== ===================== ======================================= ===================

13 Release 1.5
==============

Release 1.5 is a new layout of the block from the sources, for two speed
grades. The fast grade runs the core at 1.2 GHz (833 ps) for an analyzer
that samples at 9.6 GS/s, and the standard grade at 1.0625 GHz (941 ps)
as before. One layout serves both, and it is signed off at each grade's
clock with that grade's constraints. The sources hold the function of
release 1.4, with the trigger bit of section 12.1 written in the RTL as
a fifth bit of IRQ_STATUS and IRQ_ENABLE. Its two flip-flops are
ordinary scan flip-flops in the chains. The status bit is clocked every
cycle like bits 3:0, and the enable bit sits behind the clock gate of
IRQ_ENABLE. The net of ``trg_out`` feeds the status bit after the port's
inverter as any fanout that the layout places, where release 1.4 tapped
the finished wire. Pins, pin order, outline, port budgets in
picoseconds and latencies in cycles are those of release 1.4. The stages
of releases 1.3 and 1.4 (sections 11 and 12) stand at their release
commits, from which make rebuilds them.

13.1 Misses at 833 ps
---------------------

The trial took the sources of release 1.5 through synthesis as release
1.4 was built (941 ps, default effort), floorplan, scan, global placement
and scan stitching, and timed the placement at 833 ps with the fast
grade's constraints, ideal clocks, 5% OCV and 28 ps of uncertainty (run
R031, ``make grade_trial``). The table gives the setup ends below 0 ps by
unit and the class of the pin that ends them, with the worst slack, which
is what each class needs. Every end is a flip-flop's data input. No macro
pin, scan input or clock-gate enable misses.

.. table:: Setup ends below 0 ps at 833 ps on the stitched placement

   ============================ ===== ======== ===============================================
   Unit                         Ends  Worst    Worst path
   ============================ ===== ======== ===============================================
   records (``u_trigger``)      8     -92.1 ps ``trg_rec_ready`` through the adders of the
                                               record counts, 15 cells
   spectrum finish              31    -35.9 ps multiplier operand to partial product
   mask array                   14    -31.1 ps segment register through the bound evaluator's
                                               multiply and compare
   clock recovery               17    -26.1 ps divider quotient to the phase product
   interpolator                 13    -24.2 ps held sample to the midpoint sum
   crossing dividers            7     -23.8 ps crossing to the first remainder
   Goertzel units               27    -21.3 ps state operand to partial product
   mask arming                  5     -17.2 ps magnitude to the divider's remainder
   total                        122   -92.1 ps
   ============================ ===== ======== ===============================================

The placement's setup repair, which sizes cells and swaps logic cells to
SLVT, closed every end on that placement (+24.3 ps worst). The same
netlist then missed by 20.9 ps at global route, with the clock tree in,
at 57 ends of the bound evaluators, whose multiply and compare synthesis
had built for 941 ps as chains of full adders and OA332 cells.

13.2 Fixes
----------

Each class is fixed at its cause, in this order:

#. Synthesis runs at the fast grade's clock. It builds the evaluators'
   multiply and compare, the multipliers and the sums for 833 ps, and the
   layout then repairs the rest. At the default effort this takes 2.0%
   more cell area than at 941 ps and puts the starting utilization at
   55.1%, beyond the 2 points of margin around 53% that the floorplan
   check allows. At high effort the area is 1.1% above that at 941 ps and
   the utilization 54.7% (run R031).
#. SLVT serves logic cells only. Flip-flops, clock gates and the clock
   tree's buffers and inverters stay LVT, because an SLVT flip-flop or
   clock cell shortens every hold path that starts at it and loads the
   clock tree's balance, and because the trial's ends lie in data paths.
   The repair swaps a logic cell to SLVT only where a path needs it. The
   trial used 8.6% SLVT cells against the 28% allowed. Its cost is hold
   and leakage: the swapped cells shorten the fast corner's hold paths.
   The routed repair keeps the 8 ps of section 11.2 on the layout tool's
   extraction, and took 1,375 hold cells against release 1.3's 1,489. It
   ended at 7.3 ps, and the sign-off command then read 5.1 ps at FF at a
   write-data pin of the vertex memory. A repair to 10 ps took 1,674 cells,
   beyond the limit of 1,500 (run R031), so the hold margin at sign-off is
   met with little to spare. The leakage is given by the power note.
#. Sizing, buffering and the hold repair run at each layout stage as in
   release 1.2, now against 833 ps.
#. Macro and cell placement stay as in release 1.4, because no end of the
   trial lies at a macro pin.
#. No RTL change is made. The records' class is a port budget: the ready
   input keeps 335 ps of the cycle (section 13.3) and enters the adders
   of the record FIFO's two counts (``held`` and ``stored``), whose carry
   chains took 266 ps of the 405 ps that the path spent inside the block
   in the trial. SLVT on the path's logic cells closes it with 49.5 ps at
   SS. Summing the counts for both values of the ready input ahead of
   time, so that the input meets a multiplexer only, would close it
   without SLVT and move no cycle. That RTL was built and met timing, but
   its layout took 1,554 hold cells at the same margin, and neither a
   different hold margin before routing nor a larger macro clock lead
   brought it within 1,500 (run R031). The difference lies in the
   scan-input and data classes, which move by 100 cells and more between
   layouts, so the hold budget decides, and the change is left for a
   release with room in it. The trigger latency stays 10 cycles and the
   loop latency 11 cycles.

The routed trial with these fixes kept 33.9 ps of setup slack at 833 ps
and 5.1 ps of hold at FF by the sign-off command's own extraction (run
R031).

13.3 Budgets at 833 ps
----------------------

The core period of 833 ps less 28 ps of uncertainty leaves 805 ps, and
about 680 ps of logic and wire between two registers once the slow
corner's clock-to-output, setup and derate are taken off. The port
budgets stay in picoseconds, so the share left inside the block shrinks
by the 108 ps of the shorter period.

.. table:: Port paths at the fast grade

   ================================ ============ =========================================================
   Path                             Budget       Left inside the block
   ================================ ============ =========================================================
   ``smp_*`` to the input register  330 ps       475 ps for the port buffer, the wire and setup
   ``trg_out``, ``trg_rec_*`` out   470 ps       335 ps from the clock edge
   ``trg_sync``, ``trg_rec_ready``  470 ps       335 ps, of which the records' ready path needs all
   ``apb_*``                        4.0 ns       about 3.9 ns of the 8 ns APB period, as before
   ================================ ============ =========================================================

The crossings between ``clk`` and ``apb_pclk`` are bounded by one core
period, 833 ps in the fast grade's constraints, so held data settles
before the first synchronized edge that can take it at either grade.
The crossing paths are short (about 140 ps at SS in the trial), so the
tighter bound costs nothing.

The other budgets follow from the trial and from release 1.4:

* Hold cells: at most 1,500. The trial's 1,375 leave 125 for the
  differences of the release layout.
* Clock skew at SS: at most 25 ps, as in releases 1.2 to 1.4. The tree
  is built as in release 1.2, and its skew does not depend on the period.
* Static drop: at most 3% per rail with the macro powers scaled by
  1.2 / 1.0625 (1.70, 2.26 and 0.57 mW). The standard cells' current
  scales with the clock as well, so release 1.4's 1.85% becomes about
  2.1%, and the grid of section 7.3 is kept.
* Power: the three loads are reported at both clocks. Switching power
  scales with the clock, so full load rises from 18.6 mW to about 21 mW
  at 1.2 GHz, and the shares change only by the leakage, which does not
  scale.

13.4 Software at the fast grade
-------------------------------

Every rule of the interface counts clock cycles, so it holds at both
grades, but a few register values stand for times or rates. NCO_FREQ is
in UI a point, 2^24 rate / (16 f_clk), so the same bit rate needs a
smaller value at 1.2 GHz, and the reset value (4 Gb/s at 1.0625 GHz)
stands for 4.52 Gb/s there. Software of the fast grade must write
NCO_FREQ before it starts a record. Goertzel bin b lies at
(2b + 1) f_clk / 8192 of jitter frequency, so the bins move up by 13%
at 1.2 GHz, and the 2^28 tested words of the hit-ratio interval last
224 ms there. Interface section 3 gives the values of both grades.

13.5 Spare cells
----------------

The 13 spare groups of section 10.6 are placed again by the same script,
all free and tied, for a later metal-only change. The flip-flops of
release 1.4's trigger bit are no longer spares.

13.6 Targets
------------

The targets of release 1.5 are given in the table. The sign-off
configuration of each grade holds the locked limits of that grade and
the goals that the sign-off command reports, and the project's own
checks hold the rest.

.. table:: Targets of release 1.5

   ============================== ===================== ======================================= ===================
   Figure                         Release 1.4 (R029)    Release 1.5                             Checked by
   ============================== ===================== ======================================= ===================
   setup slack at SS, 833 ps      about -71 ps by       at least +20 ps, the routed stage's     goal (fast grade)
                                  subtraction           margin (+10 ps asked)
   setup slack at SS, 941 ps      +37.3 ps              at least +20 ps                         goal (standard)
   hold slack at FF and SS,       +6.5 / +19.1 ps       at least +5 ps at each grade            goal
   both modes
   flat timing at the trial top,  no negative slack     no negative slack at either grade       flat check
   every endpoint                 at 941 ps
   core clock skew at SS          24.0 ps               at most 25 ps                           goal
   hold-buffer cells              1,489                 at most 1,500                           hold-buffer check
   SLVT share of cells            3.3%                  at most 28%                             floorplan check
   pins and outline               equal to 1.3's        equal to release 1.4's                  LEF comparison
   flip-flops in scan chains,     9,334 of 9,336,       every flip-flop but the spares, at      floorplan check,
   behind clock gates             97.20%                least 90%                               clock gating check
   static drop per rail           1.85%                 at most 3% with the scaled macro        sign-off ``ir``
                                                        powers
   standard-cell power at TT      18.60, 2.37,          reported at 1.2 and 1.0625 GHz, idle    power check
                                  11.95 mW              at most 15%, mask alone listed while
                                                        above 55%
   trigger and loop latency       10 and 11 cycles      10 and at most 14 cycles                bench
   ============================== ===================== ======================================= ===================

Relaxed uncertainty, a hold margin taken from the locked 8 ps, a false
or multicycle path or a setup margin given away are not used to meet
them.

14 Release 1.6
==============

Release 1.6 is a new layout of release 1.5's sources that takes standard-cell
power out where the power reports of release 1.5 put it. The function,
register map, latencies in cycles, pins, pin order, outline and both speed
grades are those of release 1.5, and so are the uncertainty, the 5 ps hold
margin, the 20 ps setup goals and the 25 ps skew goal. The three power loads
are release 1.5's cases of each grade, unchanged, so that the figures
compare. The plan changes synthesis and layout settings only. No RTL change
is needed for it.

14.1 Power of release 1.5
-------------------------

The standard cells of release 1.5 draw 18.85 mW at full load, 2.42 mW idle
and 12.12 mW in mask alone at 1.0625 GHz, and 20.50, 2.79 and 12.78 mW at
1.2 GHz (power runs P016 and P017 on the routed layout of run R032). The
table gives the 1.0625 GHz figures by register group and clock branch, split
as in P013: a cell belongs to the group of the registers that it feeds, and
a clock buffer or gate to the unit gate above it.

.. table:: Standard-cell power of release 1.5 by group at 1.0625 GHz (P016), mW

   ========================== ===== ===== ===== ===========================
   Group                      Full  Idle  Mask  Mask less 0.55 of full load
   ========================== ===== ===== ===== ===========================
   input and point pipeline   1.34  0.02  1.29  0.55
   interpolator               1.67  0.02  1.61  0.69
   crossing detection         1.07  0.05  0.79  0.20
   crossing dividers          0.70  0.01  0.33  -0.06
   clock recovery             2.21  0.20  1.55  0.33
   phase distribution         0.81  0.02  0.80  0.35
   bound evaluators           1.51  0.04  1.51  0.68
   histogram, record control  0.75  0.11  0.14  -0.27
   spectrum                   2.71  0.11  0.02  -1.47
   registers, APB             0.32  0.08  0.13  -0.05
   other register groups      0.32  0.16  0.24  0.06
   clock, data gate           0.45  0.00  0.45  0.20
   clock, recovery gate       0.90  0.00  0.79  0.30
   clock, array gate          1.52  0.00  1.51  0.67
   clock, histogram gate      0.37  0.02  0.00  -0.20
   clock, spectrum gate       1.11  0.57  0.00  -0.61
   clock, free-running        1.04  0.94  0.96  0.39
   other clock branches       0.04  0.07  0.02  0.00
   total                      18.85 2.42  12.12 1.75
   ========================== ===== ===== ===== ===========================

The same power by kind of cell shows what the tree costs. A clock gate is
counted here with the gates, whatever branch it stands in.

.. table:: Standard-cell power of release 1.5 by kind of cell at 1.0625 GHz (P016)

   ============================ ====== ===== ===== =====
   Cells                        Count  Full  Idle  Mask
   ============================ ====== ===== ===== =====
   flip-flops                   9,349  7.23  0.57  4.26
   clock gates                  1,244  2.02  0.20  1.03
   clock tree buffers           500    3.40  1.40  2.69
   hold-buffer cells            1,375  0.14  0.01  0.04
   other buffers and inverters  14,784 1.72  0.06  1.14
   logic                        35,737 4.33  0.18  2.96
   total                        62,989 18.85 2.42  12.12
   ============================ ====== ===== ===== =====

The hold-buffer cells of release 1.5 fall into the classes of section 10.1
as follows (run R032): 405 at scan inputs, 623 at SRAM pins, 303 in data
paths and 44 others, 1,375 in all. They draw 0.14 mW at full load, so they
matter to the hold budget, not to the power.

14.2 Causes
-----------

The clock gates and the tree that feeds them take 5.4 mW of the full load
and 3.7 mW of mask alone. Synthesis infers 1,166 of the 1,244 gates from
register enables, and it splits each enable into gates of at most seven
flip-flops, the load that its gate cell drives without a tree behind it.
The 7,244 flip-flops behind inferred gates share only 350 enables, so most
enables have several gates side by side (up to 35). Every gate's clock pin
is a sink of the running tree, and at 2.27 fF it loads the tree like four
and a half flip-flop clock pins, on every edge, whether the gate opens or
not. Per gate, at 1.0625 GHz, that pin costs the tree 1.2 µW of switching,
the gate's own latch draws about 0.2 µW while shut and 1.5 µW while open,
and the 1,244 gate pins are about 2.8 pF of the 3.8 pF that the tree's
buffers drive at full load.

The tree's cluster drivers are mostly BUFx12f (245 of 500, 2.33 mW), the
largest cell of its list, with a 2.44 fF input and about 3.0 µW of internal
power at 1.0625 GHz, against 0.88 fF and 2.0 µW for BUFx8.

861 flip-flops at full load and 529 in mask alone are clocked on more than
half of the cycles while their output changes on fewer than one in twenty.
They cost about 1.5 µW each, but gating them needs enables that the RTL does
not have, and the plan leaves them alone (section 14.4).

Logic and its buffers draw 6.05 mW at full load. The routed stage sizes
cells for 20 ps of setup slack at 833 ps, and paths with more slack keep
the sizes that earlier stages gave them.

14.3 Savings
------------

The plan makes two savings, each at its cause. The estimates came from
the release 1.5 netlist and its activity: the gates that each change
removes, counted by enable and branch, times the cost per gate above in
the branches that run in each load. The trials of run R035 measured them
at the clock tree stage and on a routed layout before the release layout
was built.

#. Gates by enable. Synthesis puts up to 32 flip-flops of one enable
   behind one inferred gate, so the 1,166 inferred gates become 372 and
   the tree builds a branch behind each gate that needs one. That branch
   runs only while its gate is open. Each removed gate saves its clock pin
   and latch in every load in which its branch runs: 629 gates at full
   load, 444 in mask alone and about 230 idle, where the free-running and
   spectrum branches run.
#. Tree cells by load. The tree builder picks the root of every branch
   from BUFx16f, BUFx12f, BUFx8, BUFx6f and BUFx4f, and each cluster
   driver from the same cells but BUFx16f, by its load. It put a BUFx16f at
   the root of each of the 150 gated branches of the first saving, and a
   BUFx12f on 245 clusters of release 1.5. The clock gates keep to
   ICGx1 to ICGx5, whose clock pin is 2.27 fF, since the builder chose the
   DC gates with a 6.17 fF pin for 226 of the 450 gates when they were
   allowed. The routed stage's clock trim steps between the tree's own
   cells as well.

A third saving, power recovery on paths with setup slack after the repair
at global route, was dropped. At the 30 ps margin that keeps the routed
goal of 20 ps it sized no cell, because the worst slack at global route
was 16.2 ps (review row R55).

The table gives each saving's estimate as planned and its cost. The
estimate of the first saving left out the branches behind the gates
(review row R61), which the second saving then sized.

.. table:: Savings of release 1.6, estimates at 1.0625 GHz

   =================== ===== ===== ===== ============================================ ==================================
   Saving              Full  Mask  Idle  Cost                                         Trial
   =================== ===== ===== ===== ============================================ ==================================
   gates by enable     -1.2  -0.8  -0.3  an enable reaches a gate that stands ahead   clock tree stage: power of the three
                       mW    mW    mW    of its branch's buffers, about 20 to 40 ps   loads, setup and skew against
                                         earlier than the flip-flops' clock; the      release 1.5's clock tree stage;
                                         gated branches must balance within the       routed trial: setup, hold cells by
                                         skew goal; 790 fewer gate cells (about       class, skew
                                         200 µm²); fewer gate domains, so fewer
                                         scan and data links between domains and
                                         fewer hold cells in those classes
   tree cells by load  -0.4  -0.3  -0.1  sink slew and insertion delay grow where a   clock tree stage on the first
                       mW    mW    mW    smaller cell drives a cluster; skew within   trial's placement: power, skew,
                                         the goal; less area                          setup; routed trial
   =================== ===== ===== ===== ============================================ ==================================

The trials took release 1.6's netlist through the clock tree stage and
timed and powered it there with wires estimated from the placement, at
1.0625 GHz with release 1.5's loads. The clock tree stage of release 1.5
(P018) is the reference. It gives 19.02, 2.47 and 12.21 mW, within 1% of
the routed figures at full load and in mask alone, and 2% idle.

.. table:: Trials at the clock tree stage, standard cells at 1.0625 GHz (run R035)

   ======================= ===== ===== ===== ===== ============= ===============
   Trial                   Full  Idle  Mask  Share Skew at tree  Setup at 833 ps
                           mW    mW    mW          stage, ps     at tree stage
   ======================= ===== ===== ===== ===== ============= ===============
   release 1.5 (P018)      19.02 2.47  12.21 64.2% 16.3          +17.8 ps
   A: gates by enable      18.48 2.18  11.84 64.1% 20.1          +22.4 ps
   B1: A, roots by load    18.28 2.10  11.60 63.4% 18.8          +25.8 ps
   B2: B1, cluster drivers 18.21 2.17  11.54 63.4% 18.5          +22.8 ps
   by load
   B3: B2, no DC gates     17.43 1.76  10.90 62.5% 22.8          +26.7 ps
   ======================= ===== ===== ===== ===== ============= ===============

The routed trial of B3 (trial C) drew 17.49, 1.83 and 11.00 mW at
1.0625 GHz and 18.93, 2.12 and 11.50 mW at 1.2 GHz. The sign-off command
read +27.6 ps of setup at 833 ps, +6.6 ps of hold at FF, 1,333 hold cells
and a core clock skew of 26.9 ps, over the goal of 25 ps. Its clock trim
had made no step, because its step up from BUFx4f was BUFx5, which
drives less. With the steps limited to the tree's own cells, the trim on
the same routed design narrowed the register clock spread from 30.7 to
27.1 ps at SS with derates, where release 1.5 ended at 26.9 ps and a skew
of 23.1 ps. At 1.2 GHz each saving is about 13% larger, since it is
switching and internal power that scale with the clock. The RTL point
gates of the mask array, the hit counters' gates, the unit gates and the
macro gates stay as in release 1.5.

14.4 The mask-alone share and what is left
------------------------------------------

A saving of a mW at full load and b mW in mask alone brings mask alone to
55% once b - 0.55a reaches 1.72 mW (P013), 1.75 mW for release 1.5. A
saving is kept only if b is at least 0.55a, so that it does not raise the
share, and the power check fails either share above release 1.5's at
either grade (review row R56). The gates by enable gave b = 0.37 mW for
a = 0.54 mW at the clock tree stage, and the tree cells by load a further
0.94 mW for 1.05 mW, so both are kept. Their b - 0.55a is 0.50 mW of the
1.75 mW, and the share falls to about 62.9% at 1.0625 GHz. It is reported
at both clocks and stays listed. No saving of the plan is chosen for its
effect on the share, and none aims at full load alone.

The flip-flops that load without a change of data are the largest
remaining saving. Gating them takes enables written into the RTL of
clock recovery, the histogram and record control, the trigger unit and
the register file, each of which changes the function that the bench and
the model state only if written exactly. Synthesis can also choose gates
from a workload's activity, which takes in some of them without an RTL
change. That is the plan's reserve, tried only if the three savings miss a
target, as the next of the three attempts that a missed power target
needs. The trials met every power target without it.

Hold stays as thin as review row R49 found it in release 1.5, since the
plan keeps the margins and the repair as they were. The gates by enable
cut the gate domains from 1,244 to 450, which took the data class from
303 to 269 hold cells and the other class from 44 to 20, but the scan
input class rose from 405 to 431, because the chains still cross between
domains and the branches behind the gates add leaf levels that such
links do not share. The release layout takes 1,326 hold cells and reads
+6.6 ps of hold at FF (run R036), against 1,375 cells and +5.1 ps in
release 1.5.

14.5 Targets
------------

The targets of release 1.6 are given in the table. Timing, skew, hold
cells and the structure are those of release 1.5. Power is judged at TT
with the release 1.5 loads of each grade.

.. table:: Targets of release 1.6

   ============================== ===================== ======================================= ===================
   Figure                         Release 1.5 (R032)    Release 1.6                             Checked by
   ============================== ===================== ======================================= ===================
   standard-cell power at         18.85 / 2.42 /        at most 17.90 / 2.42 / 11.51 mW, idle   power check
   1.0625 GHz, full / idle /      12.12 mW              at most 15%
   mask alone
   standard-cell power at         20.50 / 2.79 /        each below release 1.5's, idle at       power check
   1.2 GHz, full / idle / mask    12.78 mW              most 15%
   mask-alone and idle shares     64.3% and 12.8% /     no higher than release 1.5's at each    power check
   of full load, 1.0625 /         62.3% and 13.6%       clock; mask alone listed while above
   1.2 GHz                                              55%
   setup slack at SS, 833 /       +33.9 / +141.9 ps     at least +20 ps at each                 goal
   941 ps
   hold slack at FF and SS,       +5.1 / +18.6 ps       at least +5 ps                          goal
   both modes, both grades
   flat timing at the trial top,  none negative         none negative at either grade           flat check
   every endpoint
   core clock skew at SS          23.1 ps               at most 25 ps                           goal
   hold-buffer cells              1,375                 at most 1,500                           hold-buffer check
   SLVT share of cells            8.6%                  at most 28%                             floorplan check
   pins and outline               equal to 1.4's        equal to release 1.5's                  LEF comparison
   flip-flops in scan chains,     9,336 of 9,336,       every flip-flop but the spares, at      floorplan check,
   behind clock gates             97.2%                 least 90%                               clock gating check
   static drop per rail           2.09% / 1.85%         at most 3%                              sign-off ``ir``
   trigger and loop latency       10 and 11 cycles      10 and at most 14 cycles                bench
   ============================== ===================== ======================================= ===================

The macro power of each load is reported beside the standard cells as an
estimate from the typical-only SRAM views, and is not a target. Relaxed
uncertainty, a hold margin taken from the locked 8 ps, a false or
multicycle path or a setup margin given away are not used to meet them.

15 Wide-notch derivative
========================

A second analyzer chip places a larger ADC capture block in the engine's
slot. The slot is still a 1.5:1 L with the capture block in the
upper-right notch, but the notch takes 50% of the width and 50% of the
height. The chip runs its channels at 8.5 GS/s, so the derivative serves
the 1.0625 GHz grade alone. Its function, register map, latencies in
cycles, pin edges and pin order, layers, budgets and power loads are
those of release 1.6, and release 1.7 is release 1.6 and the derivative
built side by side. The derivative's sign-off configuration is
``trigger_engine_wide_notch``, with the limits of ``trigger_engine`` and an
outline goal of at most 28,600 um2.

The derivative is laid out from release 1.6's synthesized netlist, at the
941 ps clock of its grade. Release 1.6 was synthesized for 833 ps, and the
derivative's placed trial had +64.8 ps of setup slack at 941 ps after
placement (run R041), so no report asks for a synthesis at 941 ps. One
netlist serves both outlines, and the equivalence proof and the bench on
the synthesized netlist stay release 1.6's.

15.1 Outline
------------

The outline is derived from release 1.6's netlist in its floorplan, as
the floorplan check measures it. The L-shaped core area is the bounding
box's core less the notch, (W - 2.16)(H - 2.16) - (W - 1.08 - x)(H -
1.08 - y) for a notch corner at (x, y), with the 1.08 um core margin. The
table gives the derivation.

.. table:: Outline derivation of the derivative

   =================================================== =========================
   Quantity                                            Value
   =================================================== =========================
   Standard cells of release 1.6's synthesis           8,300 um2 (58,700 cells)
   Macros                                              2,743 um2
   Starting utilization                                53%
   L-shaped core area needed                           about 20,840 um2
   L share of the bounding box (1 - 0.50 x 0.50)       0.75
   Bounding box at 1.5:1 before the grid               206.9 x 137.9 um
   Bounding box on the grid (3,832 sites, 511 rows)    206.928 x 137.970 um, 28,550 um2
   Notch corner, snapped down to the sites and rows    x 103.464 um, y 68.850 um
   Notch                                               103.464 x 69.120 um
   L-shaped core area                                  20,843 um2
   Starting utilization on the grid                    53.0%
   =================================================== =========================

The notch's corner is snapped down to the sites and rows, so that the
notch is never smaller than its share. It is 0.500 of the width and
0.501 of the height, and release 1.6's corner, which fell on the grid,
does not move. The area
goal of the limits counts the bounding box, 28,550 um2 against 28,600.

15.2 Placement
--------------

The placement follows the data flow of section 6.2. The regions keep
their order from the sample pins to the controller, and only their sizes
change with the outline.

.. table:: Regions of the derivative

   ====================================== ===================================== ==============================
   Region                                 Contents                              Derivative against 1.6
   ====================================== ===================================== ==============================
   below the notch, right                 input register, interpolator,         notch edge at y 68.9 um
                                          crossing detection                    (72.1), from x 103.5 (118.1)
   lower right and centre                 mask comparator array, segment        103.5 um wide under the
                                          tables in its middle                  notch (78.7), 68.9 um high
   centre                                 crossing dividers, clock recovery,    follows the notch corner,
                                          TIE distribution                      14.6 um to the left
   upper-left arm, along the top edge     one Goertzel and four histogram       arm 103.5 um wide (118.1)
                                          macros, spectrum units
   left edge                              second Goertzel macro, record FIFO,   Goertzel added
                                          trigger and record output registers
   bottom left                            APB slave, synchronizers, register    unchanged
                                          file, frame and vertex macros, mask
                                          arming
   ====================================== ===================================== ==============================

15.3 Macros
-----------

Release 1.6 stands its six two-port macros in a row along the top edge
of the upper-left arm, each 8.36 um wide with a 10 um channel on its
right, which takes 110.2 um. The derivative's arm leaves 98.4 um between
the core edge clearance on the left and the notch clearance on the
right, which holds five. Three arrangements were weighed:

* two macros facing each other across one channel halve each macro's
  channel, which holds its logic and the hold buffers at its inputs
  (about five for an input, section 10.3);
* a second row of three in the arm takes 35 um of the arm's 68 um
  height next to the centre, where the clock recovery and the TIE
  distribution stand;
* the second Goertzel state memory below the first on the left edge
  keeps every channel at 10 um. Its channel continues that of the first
  Goertzel, the two spectrum units stay side by side, and the memory
  that moves comes nearer the frame that its states are copied into.

The third is used. The settings give the arrangement by group and
count, and the macro script takes the macros in name order, so the row
holds Goertzel 0 and the four histograms and the column below it holds
Goertzel 1. The record FIFO stays centred between the frame and the
lowest macro above it, beside the ``trg_`` pins. Every macro faces right
(MY). The table gives the places.

.. table:: Macro places of the derivative

   ============================== ============================ ============================
   Macro                          Lower-left corner, um        Release 1.6
   ============================== ============================ ============================
   Goertzel states 0              (3.080, 106.896)             (3.080, 100.176)
   Goertzel states 1              (3.080, 76.896)              (21.440, 100.176)
   histogram of lane k            (21.440 + 18.36 k, 101.328)  (39.800 + 18.36 k, 94.560)
   record FIFO                    (3.080, 29.808)              (3.080, 38.640)
   frame                          (3.080, 3.120)               (3.080, 3.120)
   vertex                         (29.800, 3.120)              (29.800, 3.120)
   ============================== ============================ ============================

15.4 Pins
---------

Each pin stays on release 1.6's edge and in release 1.6's order along
it. The clock and the samples start 6 um from the notch's left corner on
its lower edge, as in release 1.6, and so move with the notch. The
controller pins on the left edge and the APB and reset pins on the bottom
edge stand at release 1.6's places. The scan pins are spread in chain
order over the first 196.83 um of the bottom edge, release 1.6's width,
so that they keep their order among the APB pins. A check compares the
hand-off abstract with release 1.6's abstract, edge by edge.

.. table:: Pins of the derivative

   ========================= ======= ================================= ================================
   Edge                      Pins    Derivative                        Release 1.6
   ========================= ======= ================================= ================================
   notch lower edge, M5      82      x 109.45 to 167.77 um, y 68.65    x 124.09 to 182.41 um, y 71.89
   left edge, M4             68      y 38.89 to 58.96 um               same
   bottom edge, M5           154     x 6.06 to 188.46 um               same
   ========================= ======= ================================= ================================

15.5 Power grid
---------------

The grid is release 1.6's (section 7.3) over the new L: rails on M1 and
M2, M8 straps between rails, and M9 straps of 0.80 um at a 7.2 um pitch
from the same offset, so the block's supply pins are again the M9 straps.
The macros set the drop. A register file is 8.36 um wide, so it meets a
strap of each net within 3.6 um of its centre, wherever it stands, and
the worst stripe current of section 7.3 gives at most 0.525 mA x (11.6 +
5.07 x 3.6) ohm = 15.7 mV, or 2.2% of the supply. Both Goertzel state
memories stand at x = 3.08 um, the place of Goertzel 0 in release 1.6,
whose worst net read 13.4 mV (1.9%). The derivative is therefore expected
to drop about 1.9% at full load, against 1.85% for release 1.6 at
1.0625 GHz and the 3% limit.

15.6 Clock structure
--------------------

The tree is built as in release 1.6 (sections 7.2 and 10.3), rooted at
the ``clk`` pin, which now stands at (109.45, 68.65) um. The unit gates
stand near the root, each macro's gate beside its macro, and each macro
is clocked 20 ps ahead of the mean core register at FF. The root is more
central than release 1.6's: the farthest register clusters, in the
upper-left and lower-left corners, lie 172 um from it by Manhattan
distance, against 190 um in release 1.6, so the insertion delay and the
skew are expected to be no larger. The skew goal stays 25 ps.

The first routed layout of the derivative missed the skew goal by
1.0 ps (run R042). The routed stage's clock trim had stopped with the
earliest registers on a BUFx4f leaf driver behind an ICGx1 gate, both
the smallest cells of its ladders, and the latest five levels below
their unit gate, where it looked three levels up. The derivative's trim
therefore steps down to BUFx3 and looks five levels up. The BUFx3 leaf's
slew at its registers is 47.9 ps at SS, inside the 60 ps limit.

15.7 Port budgets
-----------------

The budgets are release 1.6's at 941 ps (section 7.1), and the placed
trial puts the port registers as close to their pins. The table gives
the farthest register from each port in the placed trial.

.. table:: Port paths of the derivative

   ============================ ========= ======================== ========================
   Path                         Budget    Derivative, run R041     Release 1.6, run R039
   ============================ ========= ======================== ========================
   ``smp_data[0]``, first pin   330 ps    5.3 um                   2.2 um
   ``smp_data[79]``, last pin   330 ps    37.5 um                  23.4 um
   ``trg_rec_data[0]``          470 ps    20.6 um                  11.9 um
   ``trg_sync``                 470 ps    39.2 um                  38.4 um
   ``trg_out``, three loads     470 ps    87.2 um                  74.2 um
   ============================ ========= ======================== ========================

At 941 ps a wire of 100 um costs about 30 ps at SS, so each port path
keeps most of the 583 ps (samples) or 443 ps (controller) that its
budget leaves.

15.8 Differences from release 1.6
---------------------------------

The table lists every difference and its reason.

.. table:: Derivative against release 1.6

   =========================== =========================== ============================ ==========================
   Item                        Release 1.6                 Derivative                   Reason
   =========================== =========================== ============================ ==========================
   outline                     196.83 x 131.22 um, notch   206.928 x 137.970 um, notch  capture block
                               40% x 45%                   50% x 50%
   macro arrangement           six in the top row          five in the top row, one     arm width (section 15.3)
                                                           below on the left edge
   record FIFO                 y 38.64 um                  y 29.81 um                   centred below the column
   sample and clock pins       from x 124.09 um, y 71.89   from x 109.45 um, y 68.65    notch corner
   layout clock                833 ps                      941 ps                       one grade
   sign-off configurations     1.2 GHz and 1.0625 GHz      1.0625 GHz                   one grade
   clock trim                  from BUFx4f, three levels   from BUFx3, five levels      skew (section 15.6)
   =========================== =========================== ============================ ==========================

The settings of the derivative hold its outline, its macro arrangement
and the steps of its clock trim. The floorplan, macro, pin, power grid and clock scripts are
release 1.6's, which find the notch, the macros and the pins by query.
Three of them were generalized for the derivative without changing
release 1.6's result. The macro script takes the arrangement by group
and count from the settings, the floorplan script snaps the notch corner
down rather than to the nearest site and row, and the pin script spreads
the scan pins over a span that release 1.6's settings give as 196.83 um,
release 1.0's width, rather than over the die's width.

15.9 Targets
------------

The targets of the derivative are given in the table. Timing is judged at
the 1.0625 GHz grade, and power with release 1.6's loads of that grade.

.. table:: Targets of the derivative

   ============================== ===================== ======================================= ===================
   Figure                         Release 1.6 (R036)    Derivative                              Checked by
   ============================== ===================== ======================================= ===================
   outline                        1.5:1 L, notch 40% x  1.5:1 L, notch 50% x 50%, at most       goal, hand-off check
                                  45%, 25,828 um2       28,600 um2
   starting utilization of the    53.6%                 53%, within the check's 2 points        floorplan check
   L-shaped core
   setup slack at SS, 941 ps      +135.6 ps             at least +20 ps                         goal
   hold slack at FF and SS,       +6.6 / +19.5 ps       at least +5 ps                          goal
   both modes
   flat timing at the trial top   none negative         none negative                           flat check
   core clock skew at SS          24.0 ps               at most 25 ps                           goal
   hold-buffer cells              1,326                 at most 1,500, by class                 hold-buffer check
   SLVT share of cells            5.0%                  at most 28%                             floorplan check
   pins                           304 on their edges    304 on release 1.6's edges in its       pin order check
                                                        order
   flip-flops in scan chains,     9,336 of 9,336,       every flip-flop but the spares, at      floorplan check,
   behind clock gates             97.2%                 least 90%                               clock gating check
   static drop per rail           1.85%                 at most 3%                              sign-off ``ir``
   standard-cell power at TT,     17.49 / 1.83 /        each at most 3% above release 1.6's     power check
   full / idle / mask alone       11.00 mW              (18.01 / 1.88 / 11.33 mW), idle at
                                                        most 15%
   mask-alone share of full load  62.9%                 reported, listed while above 55%        power check
   trigger and loop latency       10 and 11 cycles      10 and at most 14 cycles                bench
   hand-off constraints read      within 0.05 and       within 1 and 5 ps, the limits of        own checks
   alone, boundary at the trial   0.3 ps                release 1.6's checks
   top
   ============================== ===================== ======================================= ===================

No timing margin is given away to meet them. Hold across the boundary
is held by the flat check, which times every endpoint of the block flat
in the trial top and fails on any negative slack. The uncertainty, the 5 ps
hold margin and the 20 ps setup goal stay, and no false or multicycle
path is added. The macro power is reported beside the standard cells as
an estimate from the typical-only SRAM views.
