=============================================
Eye-Mask and Jitter Trigger Engine: Interface
=============================================

1 Ports
=======

The ports are grouped by interface. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the constraints.

.. table:: Ports

   ======================= ===== ======= ============ =========================================================
   Port                    Dir   Width   Clock        Description
   ======================= ===== ======= ============ =========================================================
   ``clk``                 in    1                    core clock, 1.2 GHz (fast grade) or 1.0625 GHz
   ``rst_n``               in    1       async        core reset, active low, synchronized inside
   ``smp_data``            in    80      ``clk``      8 samples of 10 bits, sample 0 (earliest) in bits 9:0
   ``smp_valid``           in    1       ``clk``      the word's samples are valid
   ``trg_out``             out   1       ``clk``      trigger, a one-cycle pulse
   ``trg_sync``            in    1       ``clk``      one-cycle pulse: timestamp 0, window start, oscillator restart
   ``trg_rec_valid``       out   1       ``clk``      a hit record is on ``trg_rec_data``
   ``trg_rec_ready``       in    1       ``clk``      the controller takes the record
   ``trg_rec_data``        out   64      ``clk``      hit record
   ``apb_pclk``            in    1                    APB clock, 125 MHz
   ``apb_presetn``         in    1       async        APB reset, active low, synchronized inside
   ``apb_psel``            in    1       ``apb_pclk`` APB select
   ``apb_penable``         in    1       ``apb_pclk`` APB enable
   ``apb_pwrite``          in    1       ``apb_pclk`` APB write
   ``apb_paddr``           in    16      ``apb_pclk`` byte address, bits 1:0 ignored
   ``apb_pwdata``          in    32      ``apb_pclk`` write data
   ``apb_prdata``          out   32      ``apb_pclk`` read data
   ``apb_pready``          out   1       ``apb_pclk`` transfer complete
   ``apb_pslverr``         out   1       ``apb_pclk`` transfer error
   ``apb_irq``             out   1       ``apb_pclk`` interrupt, active high level
   ``scan_en``             in    1       shift        scan enable, 0 in the ``func`` mode
   ``scan_in``             in    N       shift        scan chain inputs
   ``scan_out``            out   N       shift        scan chain outputs, 0 while ``scan_en`` is 0
   ======================= ===== ======= ============ =========================================================

The chain count N is 32, so that no chain exceeds 700 flip-flops. A
testbench ties ``scan_en`` and ``scan_in`` to 0.

The record port follows the usual valid and ready rule: a record is
taken at an edge where ``trg_rec_valid`` and ``trg_rec_ready`` are both
1, and ``trg_rec_data`` does not change while ``trg_rec_valid`` is 1 and
``trg_rec_ready`` is 0.

2 Address map
=============

APB addresses are byte addresses of 32-bit words. An access outside the
regions below ends with ``apb_pslverr``.

.. table:: Regions

   ================= ================= =================================================== ======
   Region            Addresses         Content                                             Access
   ================= ================= =================================================== ======
   registers         0x0000 to 0x03FF  section 3                                           R/W
   vertices          0x0400 to 0x04FF  64 words, bound b vertex v at 0x0400 + 4 (16 b + v) R/W
   histograms        0x1000 to 0x1FFF  lane l bin k at 0x1000 + 0x400 l + 8 k              R
   frame             0x2000 to 0x21FF  front frame bin b at 0x2000 + 8 b                   R
   ================= ================= =================================================== ======

A vertex word holds the phase in bits 11:0, the signed amplitude in bits
23:12 and the flags in bits 27:24 (bit 24: last vertex). Bits 31:28 read
as 0. A histogram bin is two words: count bits 31:0 at the lower address
and count bits 39:32 in bits 7:0 at the upper one. A frame bin is two
words: power bits 31:0 and power bits 47:32 in bits 15:0.

3 Registers
===========

The registers are in the core domain. Writes to read-only registers and
to undefined bits are ignored. An offset in the register region without
a register (0x038, 0x03C, 0x0A8 to 0x0FC and 0x0100 to 0x03FC) reads 0
and ignores writes, without an error. Counters are 32 bits and wrap. The
core reset and CMD.CLEAR clear every register from 0x040 to 0x068,
TIE_SUM included.

.. table:: Registers

   ====== ================ ====== ============= ================================================================
   Offset Name             Access Reset         Fields
   ====== ================ ====== ============= ================================================================
   0x000  ID               R      0x54524731    identification
   0x004  CTRL             R/W    0x00000020    0 MASK_EN, 1 CDR_EN, 2 HIST_EN, 3 SPEC_EN, 4 REC_EN, 5 SYNC_NCO
   0x008  CMD              W      0             0 START, 1 ARM, 2 CLEAR (reads 0)
   0x00C  STATUS           R      0             2:0 record state, 3 FINISH_BUSY, 4 FRAME_VALID, 5 FRONT, 6 ARMING, 7 ARMED,
                                                8 HIT_COUNTERS (1 from release 1.1)
   0x010  IRQ_STATUS       R/W1C  0             0 RECORD_DONE, 1 SPEC_DONE, 2 ARM_DONE, 3 REC_DROP,
                                                4 TRIGGER (from release 1.4)
   0x014  IRQ_ENABLE       R/W    0             same bits as IRQ_STATUS
   0x018  THRESHOLD        R/W    0             9:0 thr (signed), 24:16 hyst
   0x01C  NCO_FREQ         R/W    0x003C3C3C    23:0 nominal f in UI a point, for the grade's clock
   0x020  LOOP_GAIN        R/W    0x00000D05    3:0 kp, 12:8 ki
   0x024  HIST_CFG         R/W    3             2:0 ZOOM
   0x028  RECORD_LEN       R/W    256           15:0 windows a record
   0x02C  RATIO            R/W    100           15:0 periodic jitter ratio to the floor
   0x030  HOLDOFF          R/W    0             15:0 words
   0x034  MASK_CTRL        R/W    7             0 EYE, 1 UPPER, 2 LOWER
   0x040  POINTS_TESTED    R      0             points tested
   0x044  CROSSINGS        R      0             crossings timed
   0x048  CROSS_DROPPED    R      0             crossings beyond the fourth in a word
   0x04C  BIN_UPDATES      R      0             Goertzel bin updates in the current or last record
   0x050  HIT_WORDS        R      0             hit words
   0x054  TRIGGERS         R      0             triggers fired
   0x058  REC_WRITTEN      R      0             hit records written
   0x05C  REC_DROPPED      R      0             hit records dropped
   0x060  TIE_SUM          R      0             sum of TIE in the current or last record
   0x064  TIE_COUNT        R      0             crossings in the current or last record
   0x068  WINDOWS          R      0             windows ended in the current or last record
   0x06C  NCO_PHASE        R      0             23:0 phi0 of the word captured 4 edges before the read executes
   0x070  NCO_FREQ_NOW     R      0x003C3C3C    23:0 f of that word
   0x074  FLOOR_LO         R      0             floor bits 31:0
   0x078  FLOOR_HI         R      0             floor bits 47:32
   0x07C  PJ_LO            R      0             periodic jitter sum bits 31:0
   0x080  PJ_HI            R      0             periodic jitter sum bits 53:32
   0x084  RJ_LO            R      0             random jitter sum bits 31:0
   0x088  RJ_HI            R      0             random jitter sum bits 53:32
   0x08C  PJ_BINS_LO       R      0             bins 31:0 counted as periodic jitter
   0x090  PJ_BINS_HI       R      0             bins 63:32
   0x094  PJ_COUNT         R      0             6:0 number of periodic jitter bins
   0x098  FRAME_SEQ        R      0             15:0 frame swaps since the core reset, wrapping
   0x09C  HITS_EYE         R      0             tested points inside the eye at the last POINTS_TESTED read
   0x0A0  HITS_UPPER       R      0             tested points above the upper band at the last POINTS_TESTED read
   0x0A4  HITS_LOWER       R      0             tested points below the lower band at the last POINTS_TESTED read
   ====== ================ ====== ============= ================================================================

The table gives, for each counter, the edge of a word from which a read
includes the word's count. A read that executes at that edge or later
includes it, and a read that executes earlier does not.

.. table:: Counter edges

   ========================================== =================================================
   Counter                                    First read that includes a word
   ========================================== =================================================
   POINTS_TESTED, HIT_WORDS, hit counters     edge 11 of the tested word
   TRIGGERS                                   edge 11 of the hit word that fires
   CROSSINGS, CROSS_DROPPED                   edge 11 of the word that holds the crossings
   REC_WRITTEN, REC_DROPPED                   edge 12 of the hit word
   TIE_SUM, TIE_COUNT                         edge 14 of the record word
   WINDOWS                                    edge 15 of the window's last word
   BIN_UPDATES                                two updates an edge, the window's 64 from edge 38
                                              to edge 69 of its last word, later where its pass
                                              waits (specification section 4.8)
   ========================================== =================================================

The hit counters exist from release 1.1 of the block, which sets STATUS
bit 8 (HIT_COUNTERS). Release 1.0 reads 0 at their addresses and in
that bit, without an error. Each counter adds, for every tested word,
the number of the word's tested points at which its condition holds
with its MASK_CTRL bit set (specification section 4.5). A point at which
two conditions hold is counted by both. The counters follow the rules of
POINTS_TESTED exactly: they wrap, they are cleared by the core reset and
by CMD.CLEAR and not by START, and they include a tested word from the
same edge.

A read of POINTS_TESTED copies the three hit counters, at the edge at
which it executes, into the registers that HITS_EYE, HITS_UPPER and
HITS_LOWER return. A burst that reads POINTS_TESTED first and then the
hit counters therefore reads four values of one edge, while words keep
arriving. The core reset and CMD.CLEAR also clear the copies. A
condition's hit ratio over an interval is the difference of its counter
between two such bursts over the difference of POINTS_TESTED, both
modulo 2^32, for bursts fewer than 2^28 tested words apart
(about 250 ms at 1.0625 GHz and 224 ms at 1.2 GHz).

IRQ_STATUS bits 0 to 2 are set at the edge after the record enters
DONE, after the frame swap and after ARMED is set. REC_DROP is set at
the edge at which REC_DROPPED counts the dropped record.

IRQ_STATUS bit 4 (TRIGGER) exists from release 1.4, and so does bit 4 of
IRQ_ENABLE. TRIGGER is set at the edge after every edge at which
``trg_out`` is 1, so one edge after the TRIGGERS counter counts each
trigger, and a read that executes one edge later or after returns it at
1. Earlier releases ignore a write of the bit and read it as 0, so
software tells release 1.4 and later releases apart by writing
IRQ_ENABLE with bit 4 set and reading it back. The probe is made after the core reset and before
CTRL is written, when no trigger can fire, and the enable is written
back to 0 after it.

NCO_FREQ holds the oscillator's nominal f in UI a point, rounded from
2^24 rate / (16 f_clk) for the bit rate and the core clock f_clk, so its
value depends on the speed grade. The reset value stands for 4 Gb/s at
1.0625 GHz and for 4.52 Gb/s at 1.2 GHz, so software of the 1.2 GHz
grade writes NCO_FREQ before it starts a record. Spectrum bin b lies at
(2b + 1) f_clk / 8192 of jitter frequency, (2b + 1) times 129.7 kHz at
1.0625 GHz and 146.5 kHz at 1.2 GHz. The table gives NCO_FREQ for the
bit rates of the testbench's loads.

.. table:: NCO_FREQ by speed grade

   ========= =============== ==============
   Bit rate  1.0625 GHz      1.2 GHz
   ========= =============== ==============
   4 Gb/s    0x3C3C3C        0x355555
   2 Gb/s    0x1E1E1E        0x1AAAAB
   ========= =============== ==============

The record states in STATUS bits 2:0 are 0 IDLE, 1 CLEAR, 2 WAIT, 3 RUN
and 4 DONE. A write of CTRL or of a configuration register applies to
every word captured at or after the edge that executes it, and words
captured up to 11 edges before that edge may be handled under either
setting. A change of CTRL, SPEC_EN for example, or of a configuration
register during a record leaves that record's results unspecified, and
the record still ends. Specification section 4.8 gives when the finish
takes SPEC_EN and RATIO.

4 Transfers
===========

Every APB transfer reaches the core domain through one four-phase
request and acknowledge handshake of levels. The APB side registers the
address, direction and write data at the setup phase and raises the
request. The request falls when the transfer completes, and the next
request is raised only after the acknowledge has fallen. The request is
therefore raised at the setup phase's ``apb_pclk`` edge, or at the next
edge for a transfer whose setup phase directly follows the completion of
a transfer that the core acknowledged.

The core executes the request within 5 ``clk`` cycles of the
``apb_pclk`` edge that raises it, or later where the transfer, or one
that an APB reset abandoned, waits for a memory (sections 5 and 6), and
raises the acknowledge with the read data and the error flag. A write
takes effect at the ``clk`` edge that executes it, and a read returns
the values held before that edge. ``apb_pready`` stays low until the
acknowledge has been synchronized. A transfer therefore takes 5 or 6
``apb_pclk`` cycles (3 or 4 wait states), up to 10 in the first transfer
after a reset, and longer where it, or a transfer that an APB reset
abandoned, waits for a memory. A transfer refused because the core
reset is active ends without wait states.

A transfer ends with ``apb_pslverr`` at 1, and without effect, when:

* its address is outside the regions of section 2;
* it writes the histogram or frame region;
* it reads a histogram while the record state is not DONE;
* it reads the frame while FRAME_VALID is 0;
* it writes CMD with START while the record state is CLEAR, WAIT or RUN,
  or with ARM while ARMING is 1;
* the core reset is active, or the core has not seen the request low
  since its reset ended (section 6).

5 Where requests meet
=====================

The table gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Shared resources

   ======================================== ==================================================================
   Case                                     Outcome
   ======================================== ==================================================================
   frame read against copy and finish       the copy and the finish unit take the frame memory first; the
                                            read waits and returns the front frame as it is when it executes
   frame readout against a frame swap       each read returns the front frame of the edge at which it
                                            executes; FRAME_SEQ changes at the edge of the swap, so a
                                            readout between two equal FRAME_SEQ reads came from one frame
                                            and one record's results
   histogram read against a record          refused with an error outside DONE; in DONE the bins are final
   vertex access against arming             the access waits until arming ends
   ARM while the mask is testing            the last word tested is the one captured 4 edges before the edge
                                            that executes ARM, and testing resumes with the word captured 3
                                            edges before the edge that sets ARMED
   START while the finish unit runs         accepted; the finish ends before the new record does
   record FIFO full                         the newest record is dropped and counted; order is kept
   IRQ_STATUS clear against a new event     the event wins and its bit stays set. For TRIGGER the event is the
                                            edge after each edge with ``trg_out`` at 1, so a clear at the edge
                                            at which ``trg_out`` rises is followed by TRIGGER set one edge
                                            later
   IRQ_ENABLE write against a new event     both take effect at that edge, and ``apb_irq`` follows the new
                                            enable and status under section 7
   CMD.CLEAR against a counter increment    the counter reads 0 after the edge that executes CLEAR
   POINTS_TESTED read against a hit word    the hit counters' copies take the counters at the edge of the
                                            read, like POINTS_TESTED, so both include the word or neither
   ``trg_sync`` during a record             the current window ends early and a new window begins. A window
                                            that ends while four ended windows wait for their passes gets no
                                            pass, and BIN_UPDATES stays below 64 times WINDOWS (specification
                                            section 4.8)
   ======================================== ==================================================================

6 Resets
========

A reset clears only its own domain's registers.

**Power-on.** At power-on, with both clocks running, ``rst_n`` must be
low from the start, and ``apb_presetn`` must be low for at least three
``apb_pclk`` cycles before ``rst_n`` rises. The APB side's reset acts
from the third ``apb_pclk`` edge after ``apb_presetn`` falls (the fourth
at worst). Until then the APB side can raise a request from its power-up
state with whatever the idle bus holds, which a core already out of
reset would execute.

**Core reset alone** (``rst_n`` low). From the edge at which it acts,
the core forces ``trg_out`` and ``trg_rec_valid`` low, ignores
``smp_valid`` and ``trg_sync``, and returns every register, counter,
state and the oscillator to its reset value. The vertex memory keeps its
content, and ARMED is cleared, so no word is tested until the mask is
armed again. A trigger already in flight may still pulse before the
reset acts, and may set TRIGGER, which the reset then clears at its
first edge. Records in the FIFO are lost. The APB side ends every
transfer with ``apb_pslverr`` while the synchronized core reset level is
high. The core executes a request only after it has seen the request low
since its reset ended, and answers any other with an error, so a reset
too short for the APB side to see cannot repeat a write. The request
synchronizer is cleared by the reset, so its output counts as a sample
of the request only from the second ``clk`` edge after the reset ends,
once both stages have refilled. A transfer that overlaps a core reset
ends with OKAY or ``apb_pslverr``. Registers that it wrote are cleared
by the reset, and a memory write may or may not have taken place. The
first word captured after the reset ends is processed normally.

**APB reset alone** (``apb_presetn`` low). ``apb_presetn`` must be low
for at least three ``apb_pclk`` cycles, as at power-on. A shorter pulse
can be sampled low at a single edge. It then acts only after a transfer
set up in the next cycle has entered its access phase, and that
transfer can end with OKAY and the read data of the transfer that the
pulse abandoned. The APB side returns to idle
with ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` low, and the core keeps
running, so a trigger during the reset sets TRIGGER as usual, and
``apb_irq`` rises after the reset once the level has passed the
synchronizer. A transfer in progress is abandoned, and a write that the core
had already executed keeps its effect. The core acknowledges a request
only if its synchronized level stayed high from its arrival to the
answer. A request that falls first, for example while it waits for the
frame memory, is dropped without an acknowledge, and a write in it may
or may not take place. After the reset the APB side holds ``apb_pready``
low until its acknowledge synchronizer has refilled and shows the
acknowledge low, then serves the next transfer normally. A transfer in
the first cycles after the reset therefore completes only on its own
acknowledge. A transfer set up after ``apb_presetn`` rises and before
the fifth ``apb_pclk`` edge after it (the sixth at worst) has its
request raised at that edge. The core executes it within 5 ``clk``
cycles of that edge or, where the reset abandoned a transfer that waits
for a memory (section 5), at the fourth ``clk`` edge after that wait
ends if that is later. The wait of a vertex access ends at the edge
that sets ARMED. The wait of a frame read ends at the edge at which the
read takes the frame memory, the first that the copy and the finish
unit leave free, and lasts at most 64 cycles. A read of POINTS_TESTED
that the reset abandons may or may not take the hit counters' copies.

7 Interrupt
===========

``apb_irq`` is 1 while any bit of IRQ_STATUS and IRQ_ENABLE is set in
both. The level passes a two-stage synchronizer into ``apb_pclk`` and
follows the registers within 4 ``apb_pclk`` cycles.
