# ----------------------------------------------------------------------------
# trigger_engine_model.py
# Cycle-accurate reference model of the trigger engine
# ----------------------------------------------------------------------------

from .front_end import FrontEnd, interpolate, time_interval_errors
from .jitter import CLEAR, DONE, RUN, WAIT, JitterUnit
from .mask import EYE, LOWER, UPPER, ArmedMask, test_points
from .trigger import TriggerUnit, record_word

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

IDENTIFICATION = 0x54524731

CTRL        = 0x004
CMD         = 0x008
STATUS      = 0x00C
IRQ_STATUS  = 0x010
IRQ_ENABLE  = 0x014
THRESHOLD   = 0x018
NCO_FREQ    = 0x01C
LOOP_GAIN   = 0x020
HIST_CFG    = 0x024
RECORD_LEN  = 0x028
RATIO       = 0x02C
HOLDOFF     = 0x030
MASK_CTRL   = 0x034
POINTS_TESTED = 0x040
HITS_EYE    = 0x09C
HITS_UPPER  = 0x0A0
HITS_LOWER  = 0x0A4

# offset: (reset value, writable bits)
SETTINGS = {
    CTRL:       (0x00000020, 0x0000003F),
    IRQ_ENABLE: (0x00000000, 0x0000001F),
    THRESHOLD:  (0x00000000, 0x01FF03FF),
    NCO_FREQ:   (0x003C3C3C, 0x00FFFFFF),
    LOOP_GAIN:  (0x00000D05, 0x00001F0F),
    HIST_CFG:   (0x00000003, 0x00000007),
    RECORD_LEN: (0x00000100, 0x0000FFFF),
    RATIO:      (0x00000064, 0x0000FFFF),
    HOLDOFF:    (0x00000000, 0x0000FFFF),
    MASK_CTRL:  (0x00000007, 0x00000007),
}

# Commands
START          = 1
ARM            = 2
CLEAR_COUNTERS = 4

# Interrupts
RECORD_DONE    = 1
SPEC_DONE      = 2
ARM_DONE       = 4
REC_DROP       = 8
TRIGGER        = 16

# Memory regions
VERTEX_BASE    = 0x0400
VERTEX_END     = 0x0500
HISTOGRAM_BASE = 0x1000
HISTOGRAM_END  = 0x2000
FRAME_BASE     = 0x2000
FRAME_END      = 0x2200

# Pipeline
TIE_STAGE        = 10
OSCILLATOR_STAGE = 3
RING             = 16

WORD_MASK = 0xFFFFFFFF


class Settings:
    """Decoded configuration, replaced as a whole on every change."""

    __slots__ = ("mask_enable", "cdr_enable", "hist_enable", "spec_enable", "rec_enable",
                 "sync_nco", "thr", "hyst", "nco_frequency", "kp", "ki", "zoom", "holdoff",
                 "mask_control", "ratio", "armed_mask", "ranges")

    def __init__(self, registers, armed_mask):
        control = registers[CTRL]
        self.mask_enable = control & 1
        self.cdr_enable = (control >> 1) & 1
        self.hist_enable = (control >> 2) & 1
        self.spec_enable = (control >> 3) & 1
        self.rec_enable = (control >> 4) & 1
        self.sync_nco = (control >> 5) & 1
        threshold = registers[THRESHOLD]
        self.thr = ((threshold & 0x3FF) ^ 0x200) - 0x200
        self.hyst = (threshold >> 16) & 0x1FF
        self.nco_frequency = registers[NCO_FREQ]
        self.kp = registers[LOOP_GAIN] & 0xF
        self.ki = (registers[LOOP_GAIN] >> 8) & 0x1F
        self.zoom = min(registers[HIST_CFG], 5)
        self.holdoff = registers[HOLDOFF]
        self.mask_control = registers[MASK_CTRL]
        self.ratio = registers[RATIO]
        self.armed_mask = armed_mask
        self.ranges = None
        if armed_mask is not None and self.mask_enable and self.cdr_enable:
            self.ranges = armed_mask.pass_ranges(self.mask_control)


class Counters:
    """Event counters and interrupt status of the core domain."""

    __slots__ = ("points_tested", "crossings", "cross_dropped", "bin_updates", "hit_words",
                 "triggers", "record_written", "record_dropped", "tie_sum", "tie_count",
                 "windows", "hits_eye", "hits_upper", "hits_lower", "hits_copy", "interrupts", "record_done", "spectrum_done", "drop_event")

    def __init__(self):
        self.clear()
        self.interrupts = 0
        self.record_done = False
        self.spectrum_done = False
        self.drop_event = False

    def clear(self):
        self.points_tested = 0
        self.crossings = 0
        self.cross_dropped = 0
        self.bin_updates = 0
        self.hit_words = 0
        self.triggers = 0
        self.record_written = 0
        self.record_dropped = 0
        self.tie_sum = 0
        self.tie_count = 0
        self.windows = 0
        self.hits_eye = 0
        self.hits_upper = 0
        self.hits_lower = 0
        self.hits_copy = (0, 0, 0)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class TriggerEngineModel:

    def __init__(self, segments=4):
        if segments not in (4, 8, 16):
            raise ValueError("segments must be 4, 8 or 16")
        self.segments = segments
        self.edge = 0
        self.vertex_memory = [0] * 64
        self.front_end = FrontEnd()
        self.trigger_unit = TriggerUnit()
        self.jitter_unit = JitterUnit()
        self.counters = Counters()

        # synchronizer holds reset at power-up
        self.stage1 = 0
        self.stage2 = 0
        self.stage3 = 0
        self.core_reset()

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------

    def core_reset(self):
        self.in_reset = True
        self.after_reset = True
        self.registers = {offset: value for offset, (value, _) in SETTINGS.items()}
        self.armed_mask = None
        self.settings = Settings(self.registers, None)
        self.counters = Counters()
        self.front_end.reset(self.settings.nco_frequency)
        self.trigger_unit.reset()
        self.jitter_unit.reset()
        self.ring = [None] * RING
        self.previous = None
        self.current = None
        self.timestamp = 0
        self.last_word = None
        self.trigger_seen = 0

    # ------------------------------------------------------------------------
    # Clock edge
    # ------------------------------------------------------------------------

    def cycle(self, rst_n, smp_data, smp_valid, trg_sync, trg_rec_ready):
        self.edge += 1
        edge = self.edge

        # The core is in reset from the fourth edge that samples rst_n low to
        # the third that samples it high, as behind three synchronizer flops.
        reset = not self.stage3
        self.stage3 = self.stage2
        self.stage2 = self.stage1
        self.stage1 = 1 if rst_n else 0
        if reset:
            if not self.in_reset:
                self.core_reset()
            return {"trg_out": 0, "trg_rec_valid": 0, "trg_rec_data": 0}
        self.in_reset = False

        # TRIGGER is set at the edge after trg_out rises, after any clear
        # executed at that edge, so the trigger wins
        if self.trigger_seen:
            self.counters.interrupts |= TRIGGER

        # Each word keeps the settings of its capture edge, so a write applies
        # to words captured from the edge that executes it.
        settings = self.settings
        if smp_valid:
            samples = tuple(((x & 0x3FF) ^ 0x200) - 0x200 for x in smp_data)
        else:
            samples = None
        start = bool(trg_sync) or self.after_reset
        restart = self.after_reset or bool(trg_sync and settings.sync_nco)
        self.after_reset = False
        if start:
            self.timestamp = 0
        else:
            self.timestamp = (self.timestamp + 1) & WORD_MASK

        # previous word, now that its successor is known
        if self.current is not None:
            self.process(self.current, samples)
            self.previous = self.current[0]
        else:
            self.previous = None
        self.current = (samples, self.timestamp, restart, settings, edge)

        # Every per-word counter moves at edge 10, with the trigger.
        counters = self.counters
        record = None
        trigger = 0
        entry = self.ring[(edge - TIE_STAGE) & 15]
        if entry is not None and entry[1] == edge - TIE_STAGE:
            (timestamp, capture_edge, errors, timed, dropped, tested, hit, _, _, word_settings,
             conditions) = entry
            if tested:
                counters.points_tested += tested
                if hit is not None:
                    counters.hit_words += 1
                    counters.hits_eye += conditions[0]
                    counters.hits_upper += conditions[1]
                    counters.hits_lower += conditions[2]
                    if self.trigger_unit.fire(capture_edge, word_settings.holdoff):
                        trigger = 1
                        counters.triggers += 1
                    if word_settings.rec_enable:
                        record = record_word(timestamp, *hit)
            if timed:
                counters.crossings += timed
            if dropped:
                counters.cross_dropped += dropped
            self.jitter_unit.word(edge, timestamp, capture_edge, errors, word_settings, counters)

        trigger_unit = self.trigger_unit
        if record is not None or trigger_unit.busy():
            trigger_unit.step(trg_rec_ready, record, counters)
            if counters.drop_event:
                counters.drop_event = False
                counters.interrupts |= REC_DROP

        jitter_unit = self.jitter_unit
        if edge >= jitter_unit.next_event:
            jitter_unit.events(edge, self.settings, counters)
            if counters.record_done:
                counters.record_done = False
                counters.interrupts |= RECORD_DONE
            if counters.spectrum_done:
                counters.spectrum_done = False
                counters.interrupts |= SPEC_DONE

        self.trigger_seen = trigger
        return {"trg_out": trigger,
                "trg_rec_valid": trigger_unit.output_valid,
                "trg_rec_data": trigger_unit.output_data if trigger_unit.output_valid else 0}

    def process(self, word, following):
        """Interpolator to mask result of one word, kept until its edge 10."""
        samples, timestamp, restart, settings, capture_edge = word
        front_end = self.front_end
        phase, frequency = front_end.oscillator(settings, restart)
        errors = None
        timed = 0
        dropped = 0
        tested = 0
        hit = None
        conditions = None
        total = 0
        points = None

        # Point 15 before a lost word would rest on extrapolated samples, so
        # it is neither tested nor the end of interval 15.
        if samples is not None:
            points = interpolate(self.previous, samples, following)
            used = 16 if following is not None else 15
            if settings.cdr_enable:
                found, dropped = front_end.crossings(points, settings, self.previous is not None,
                                                     used)
                if found:
                    errors = time_interval_errors(found, phase, frequency)
                    timed = len(errors)
                    total = sum(errors)
                ranges = settings.ranges
                if ranges is not None:
                    tested = used
                    hits = test_points(points, phase, frequency, ranges, used)
                    if hits:
                        flags = [settings.armed_mask.conditions(
                                     ((phase + k * frequency) & 0xFFFFFF) >> 12, points[k],
                                     settings.mask_control)
                                 for k in hits]
                        first = hits[0]
                        ph = ((phase + first * frequency) & 0xFFFFFF) >> 12
                        hit = (first, flags[0], len(hits), points[first], ph >> 6)

                        # A point inside the eye and beyond a band counts in both
                        conditions = (sum(1 for flag in flags if flag & EYE),
                                      sum(1 for flag in flags if flag & UPPER),
                                      sum(1 for flag in flags if flag & LOWER))
        if not settings.cdr_enable:
            front_end.disable()

        front_end.advance(phase, frequency, total, settings)
        self.ring[capture_edge & 15] = (timestamp, capture_edge, errors, timed, dropped, tested,
                                        hit, phase, frequency, settings, conditions)
        self.last_word = (capture_edge, timestamp, points, phase, frequency, errors, hit)

    # ------------------------------------------------------------------------
    # APB transfer
    # ------------------------------------------------------------------------

    def apb(self, addr, write, wdata):
        """One transfer, executed at the edge after the last cycle() call."""
        if not self.stage3:
            return 0, 1
        address = addr & 0xFFFC
        wdata &= WORD_MASK

        if address < VERTEX_BASE:
            if write:
                return 0, self.write_register(address, wdata)
            return self.read_register(address)

        if address < VERTEX_END:
            index = (address - VERTEX_BASE) >> 2
            if write:
                self.vertex_memory[index] = wdata & 0x0FFFFFFF
                return 0, 0
            return self.vertex_memory[index], 0

        if HISTOGRAM_BASE <= address < HISTOGRAM_END:
            if write or self.jitter_unit.state != DONE:
                return 0, 1
            lane = (address - HISTOGRAM_BASE) >> 10
            count = self.jitter_unit.histograms[lane][(address >> 3) & 127]
            return (count >> 32 if address & 4 else count & WORD_MASK), 0

        if FRAME_BASE <= address < FRAME_END:
            if write or not self.jitter_unit.frame_valid:
                return 0, 1
            frame = self.jitter_unit.frames[self.jitter_unit.front]
            power = frame[(address - FRAME_BASE) >> 3]
            return (power >> 32 if address & 4 else power & WORD_MASK), 0

        return 0, 1

    def write_register(self, address, wdata):
        if address in SETTINGS:
            self.registers[address] = wdata & SETTINGS[address][1]
            self.settings = Settings(self.registers, self.armed_mask)
            return 0
        if address == CMD:
            return self.command(wdata)
        if address == IRQ_STATUS:
            self.counters.interrupts &= ~wdata
        return 0

    def command(self, wdata):
        jitter_unit = self.jitter_unit
        if wdata & START and jitter_unit.state in (CLEAR, WAIT, RUN):
            return 1
        if wdata & CLEAR_COUNTERS:
            self.counters.clear()
        if wdata & START:
            self.counters.bin_updates = 0
            self.counters.tie_sum = 0
            self.counters.tie_count = 0
            self.counters.windows = 0
            jitter_unit.start(self.edge + 1, self.registers[RECORD_LEN])

        # Arming is modelled as complete at the command: words captured while
        # the block arms are not compared.
        if wdata & ARM:
            self.armed_mask = ArmedMask(self.vertex_memory, self.segments)
            self.settings = Settings(self.registers, self.armed_mask)
            self.counters.interrupts |= ARM_DONE
        return 0

    def read_map(self):
        counters = self.counters
        jitter_unit = self.jitter_unit
        phase, frequency = self.oscillator_word()
        status = (jitter_unit.state
                  | jitter_unit.finish_busy << 3
                  | jitter_unit.frame_valid << 4
                  | jitter_unit.front << 5
                  | (self.armed_mask is not None) << 7
                  | 1 << 8)
        return {
            0x000: IDENTIFICATION,
            CTRL: self.registers[CTRL],
            CMD: 0,
            STATUS: status,
            IRQ_STATUS: counters.interrupts,
            IRQ_ENABLE: self.registers[IRQ_ENABLE],
            THRESHOLD: self.registers[THRESHOLD],
            NCO_FREQ: self.registers[NCO_FREQ],
            LOOP_GAIN: self.registers[LOOP_GAIN],
            HIST_CFG: self.registers[HIST_CFG],
            RECORD_LEN: self.registers[RECORD_LEN],
            RATIO: self.registers[RATIO],
            HOLDOFF: self.registers[HOLDOFF],
            MASK_CTRL: self.registers[MASK_CTRL],
            POINTS_TESTED: counters.points_tested,
            0x044: counters.crossings,
            0x048: counters.cross_dropped,
            0x04C: counters.bin_updates,
            0x050: counters.hit_words,
            0x054: counters.triggers,
            0x058: counters.record_written,
            0x05C: counters.record_dropped,
            0x060: counters.tie_sum,
            0x064: counters.tie_count,
            0x068: counters.windows,
            0x06C: phase,
            0x070: frequency,
            0x074: jitter_unit.floor,
            0x078: jitter_unit.floor >> 32,
            0x07C: jitter_unit.periodic,
            0x080: jitter_unit.periodic >> 32,
            0x084: jitter_unit.random,
            0x088: jitter_unit.random >> 32,
            0x08C: jitter_unit.periodic_bins,
            0x090: jitter_unit.periodic_bins >> 32,
            0x094: jitter_unit.periodic_count,
            0x098: jitter_unit.frame_sequence,
            HITS_EYE: counters.hits_copy[0],
            HITS_UPPER: counters.hits_copy[1],
            HITS_LOWER: counters.hits_copy[2],
        }

    # Offsets of the register region without a register read 0 and take no write.
    def read_register(self, address):
        # A POINTS_TESTED read takes copies of the hit counters at its own edge
        if address == POINTS_TESTED:
            counters = self.counters
            counters.hits_copy = (counters.hits_eye, counters.hits_upper, counters.hits_lower)
        return self.read_map().get(address, 0) & WORD_MASK, 0

    def oscillator_word(self):
        """phi0 and f of the word at the oscillator stage."""
        captured = self.edge - OSCILLATOR_STAGE
        entry = self.ring[captured & 15]
        if entry is not None and entry[1] == captured:
            return entry[7], entry[8]
        return 0, self.settings.nco_frequency

    # ------------------------------------------------------------------------
    # Debug view
    # ------------------------------------------------------------------------

    def state(self):
        jitter_unit = self.jitter_unit
        phase, frequency = self.oscillator_word()
        word = self.last_word
        return {
            "edge": self.edge,
            "in_reset": self.in_reset,
            "phi0": phase,
            "f": frequency,
            "word_edge": word[0] if word else None,
            "word_timestamp": word[1] if word else None,
            "points": word[2] if word else None,
            "word_phi0": word[3] if word else None,
            "word_f": word[4] if word else None,
            "tie": list(word[5]) if word and word[5] else [],
            "hit": word[6] if word else None,
            "record_state": jitter_unit.state,
            "window_means": list(jitter_unit.means),
            "finish_busy": jitter_unit.finish_busy,
            "armed": self.armed_mask is not None,
            "breakpoints": self.armed_mask.breakpoints if self.armed_mask else None,
            "fifo_level": len(self.trigger_unit.macro),
            "irq": int(bool(self.counters.interrupts & self.registers[IRQ_ENABLE])),
        }
