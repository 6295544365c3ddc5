# ----------------------------------------------------------------------------
# selftest.py
# Checks of the reference model against the design review
# ----------------------------------------------------------------------------

import math
import random
import sys
import traceback
from fractions import Fraction

from .front_end import interpolate
from .jitter import finish, goertzel_pass
from .stimulus import FAST, NrzStimulus, bin_frequency, nco_frequency
from .trigger_engine_model import TriggerEngineModel

# Registers
CTRL          = 0x004
CMD           = 0x008
STATUS        = 0x00C
IRQ_STATUS    = 0x010
IRQ_ENABLE    = 0x014
THRESHOLD     = 0x018
NCO_FREQ      = 0x01C
LOOP_GAIN     = 0x020
HIST_CFG      = 0x024
RECORD_LEN    = 0x028
RATIO         = 0x02C
HOLDOFF       = 0x030
MASK_CTRL     = 0x034
POINTS_TESTED = 0x040
CROSSINGS     = 0x044
BIN_UPDATES   = 0x04C
HIT_WORDS     = 0x050
TRIGGERS      = 0x054
REC_WRITTEN   = 0x058
REC_DROPPED   = 0x05C
TIE_SUM       = 0x060
TIE_COUNT     = 0x064
WINDOWS       = 0x068
PJ_BINS_LO    = 0x08C
PJ_BINS_HI    = 0x090
FRAME_SEQ     = 0x098
HITS_EYE      = 0x09C
HITS_UPPER    = 0x0A0
HITS_LOWER    = 0x0A4
VERTICES      = 0x400
HISTOGRAMS    = 0x1000

# CTRL bits
MASK_EN  = 1
CDR_EN   = 2
HIST_EN  = 4
SPEC_EN  = 8
REC_EN   = 16
SYNC_NCO = 32

# IRQ bits
ARM_DONE = 4
TRIGGER  = 16

DONE       = 4
EDGE_RISE  = 0.3
HYSTERESIS = 40


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

class Harness:
    """Drives the model as the bench does: reset, APB set-up and words."""

    def __init__(self, segments=8):
        self.model = TriggerEngineModel(segments)
        self.idle = [0] * 8
        self.outputs = []
        self.transfers = []
        for _ in range(4):
            self.model.cycle(0, self.idle, 0, 0, 1)
        for _ in range(4):
            self.model.cycle(1, self.idle, 0, 0, 1)

    def write(self, address, value):
        _, error = self.model.apb(address, 1, value)
        if error:
            raise AssertionError("write 0x%04x refused" % address)

    def read(self, address):
        value, error = self.model.apb(address, 0, 0)
        if error:
            raise AssertionError("read 0x%04x refused" % address)
        return value

    def step(self, samples=None, valid=1, sync=0, ready=1):
        if ready and self.outputs and self.outputs[-1]["trg_rec_valid"]:
            self.transfers.append(self.outputs[-1]["trg_rec_data"])
        result = self.model.cycle(1, samples or self.idle, valid, sync, ready)
        self.outputs.append(result)
        return result

    def idle_cycles(self, count):
        for _ in range(count):
            self.step(valid=0)

    def bound(self, index, vertices):
        """Write (phase, amplitude) vertices; the last one ends the list."""
        for v, (phase, amplitude) in enumerate(vertices):
            last = 1 if v == len(vertices) - 1 else 0
            word = (phase & 0xFFF) | (amplitude & 0xFFF) << 12 | last << 24
            self.write(VERTICES + 4 * (16 * index + v), word)

    def histogram(self):
        """Bin counts summed over the four lanes."""
        total = [0] * 128
        for lane in range(4):
            for k in range(128):
                address = HISTOGRAMS + 0x400 * lane + 8 * k
                total[k] += self.read(address) | self.read(address + 4) << 32
        return total

    def mean_tie(self):
        total = self.read(TIE_SUM)
        if total & 0x80000000:
            total -= 1 << 32
        return total / max(self.read(TIE_COUNT), 1)

    def wait_done(self, stimulus, limit, valid_every=0):
        """Run words until the record state is DONE."""
        for n in range(limit):
            valid = 0 if valid_every and n % valid_every == valid_every - 1 else 1
            self.step(stimulus.word(), valid)
            if self.read(STATUS) & 7 == DONE:
                return
        raise AssertionError("record not done after %d words" % limit)


def recovery_setup(harness, bit_rate, control):
    harness.write(THRESHOLD, HYSTERESIS << 16)
    harness.write(NCO_FREQ, nco_frequency(bit_rate))
    harness.write(CTRL, control)


def lock(harness, stimulus, words):
    harness.step(stimulus.word(), sync=1)
    for _ in range(words - 1):
        harness.step(stimulus.word())


def peak_bin(histogram):
    return max(range(128), key=lambda k: histogram[k])


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def reference_points(previous, samples, following):
    s = [samples[0] if previous is None else previous[7]] + list(samples)
    s += [samples[7], samples[7]] if following is None else [following[0], following[1]]
    points = []
    for i in range(8):
        exact = Fraction(9 * (s[i + 1] + s[i + 2]) - s[i] - s[i + 3], 16)
        rounded = (exact + Fraction(1, 2)).__floor__()
        points += [s[i + 1], min(max(rounded, -512), 511)]
    return points


def test_interpolator_rounding():
    # half-up at exact halves, both signs
    assert interpolate((0,) * 8, (0, 0, 1, 1, 0, 0, 0, 0), (0,) * 8)[3] == 1
    assert interpolate((0,) * 8, (0, 0, -1, -1, 0, 0, 0, 0), (0,) * 8)[3] == 0
    assert interpolate((0,) * 8, (0, 0, 0, 0, -8, 0, 0, 0), (0,) * 8)[5] == 1
    assert interpolate((0,) * 8, (0, 0, 0, 0, 8, 0, 0, 0), (0,) * 8)[5] == 0

    # saturation, high and low
    high = (0, -512, 511, 511, -512, 0, 0, 0)
    low = (0, 511, -512, -512, 511, 0, 0, 0)
    assert interpolate((0,) * 8, high, (0,) * 8)[5] == 511
    assert interpolate((0,) * 8, low, (0,) * 8)[5] == -512

    # invalid neighbours and random words
    generator = random.Random(7)
    for _ in range(2000):
        words = [tuple(generator.randint(-512, 511) for _ in range(8)) for _ in range(3)]
        previous = None if generator.random() < 0.2 else words[0]
        following = None if generator.random() < 0.2 else words[2]
        expected = reference_points(previous, words[1], following)
        assert interpolate(previous, words[1], following) == expected


def test_interpolator_at_port():
    harness = Harness()
    harness.write(NCO_FREQ, 0x100000)
    harness.bound(0, [(0, -2048)])
    harness.bound(1, [(0, 2047)])
    harness.bound(2, [(0, 150)])
    harness.bound(3, [(0, -2048)])
    harness.write(CMD, 2)
    harness.write(CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)

    # Midpoint 1 overshoots the samples around it: (9 (100 + 100) + 512 + 512 + 8) >>> 4 = 177.
    flat = [-512] * 8
    word = [100, 100, -512, -512, -512, -512, -512, -512]
    harness.step(flat, sync=1)
    harness.step(word)
    harness.step(flat)
    records = []
    for _ in range(20):
        result = harness.step(flat)
        if result["trg_rec_valid"]:
            records.append(result["trg_rec_data"])
    assert len(records) == 1, records
    amplitude = (records[0] >> 48) & 0x3FF
    assert (records[0] >> 32) & 15 == 1
    assert amplitude == 177, amplitude


# ----------------------------------------------------------------------------
# R1: loop settling after phase steps and a rate offset
# ----------------------------------------------------------------------------

def loop_run(step=0.0, rate_ppm=0.0, zoom=0):
    harness = Harness()
    assert harness.read(LOOP_GAIN) == 0x0D05
    recovery_setup(harness, 4e9, CDR_EN | HIST_EN | SYNC_NCO)
    harness.write(HIST_CFG, zoom)
    harness.write(RECORD_LEN, 64)
    stimulus = NrzStimulus(4e9, rise_sigma=EDGE_RISE, rate_ppm=rate_ppm, phase=0.37)
    lock(harness, stimulus, 2000)
    stimulus.step_phase(step)
    for _ in range(1000):
        harness.step(stimulus.word())
    harness.write(CMD, 1)
    harness.wait_done(stimulus, 4000)
    return harness


def check_settled(harness):
    mean = harness.mean_tie()
    histogram = harness.histogram()
    assert abs(mean) < 4, "mean TIE %.2f" % mean
    assert peak_bin(histogram) in (63, 64), "peak in bin %d" % peak_bin(histogram)


def test_r1_step_late():
    check_settled(loop_run(step=0.1))


def test_r1_step_early():
    check_settled(loop_run(step=-0.1))


def test_r1_rate_offset():
    check_settled(loop_run(rate_ppm=200))


# ----------------------------------------------------------------------------
# R1 at the fast grade: 4 Gb/s sampled at 9.6 GS/s
# ----------------------------------------------------------------------------

def fast_lock_run(frequency):
    harness = Harness()
    harness.write(THRESHOLD, HYSTERESIS << 16)
    harness.write(NCO_FREQ, frequency)
    harness.write(CTRL, CDR_EN | HIST_EN | SYNC_NCO)
    harness.write(HIST_CFG, 0)
    harness.write(RECORD_LEN, 16)
    stimulus = NrzStimulus(4e9, rise_sigma=EDGE_RISE, phase=0.37, grade=FAST)
    lock(harness, stimulus, 2000)
    harness.write(CMD, 1)
    harness.wait_done(stimulus, 2000)
    return harness


def test_r1_fast_grade():
    assert FAST.nco_frequency(4e9) == 0x355555
    check_settled(fast_lock_run(FAST.nco_frequency(4e9)))

    # The standard grade's reset value is 13% fast here and slips cycles
    harness = fast_lock_run(0x3C3C3C)
    try:
        check_settled(harness)
    except AssertionError:
        pass
    else:
        raise AssertionError("settled with NCO_FREQ 0x3C3C3C at 9.6 GS/s")


# ----------------------------------------------------------------------------
# R3: one invalid word in 500 on a locked pattern
# ----------------------------------------------------------------------------

EYE_TOP = [(0, -1), (1024, -1), (1536, 120), (2560, 120), (3072, -1), (4095, -1)]
EYE_BOTTOM = [(0, 1), (1024, 1), (1536, -120), (2560, -120), (3072, 1), (4095, 1)]


def gap_run(bit_rate):
    harness = Harness()
    harness.bound(0, EYE_TOP)
    harness.bound(1, EYE_BOTTOM)
    harness.bound(2, [(0, 450)])
    harness.bound(3, [(0, -450)])
    harness.write(CMD, 2)
    recovery_setup(harness, bit_rate, MASK_EN | CDR_EN | HIST_EN | REC_EN | SYNC_NCO)
    stimulus = NrzStimulus(bit_rate, rise_sigma=EDGE_RISE, phase=0.61)
    harness.write(RECORD_LEN, 128)
    lock(harness, stimulus, 2000)
    harness.write(CMD, 1 | 4)
    harness.wait_done(stimulus, 6000, valid_every=500)

    assert harness.read(POINTS_TESTED) > 16 * 4000
    assert harness.read(TRIGGERS) == 0, "triggers %d" % harness.read(TRIGGERS)
    assert harness.read(HIT_WORDS) == 0
    histogram = harness.histogram()
    outside = sum(histogram[:32]) + sum(histogram[96:])
    assert outside == 0, "%d crossings outside the central bins" % outside
    assert sum(histogram) > 1000


def test_r3_gaps_4g():
    gap_run(4e9)


def test_r3_gaps_2g():
    gap_run(2e9)


# ----------------------------------------------------------------------------
# R7 and R11: tones reported as periodic jitter, one update a window
# ----------------------------------------------------------------------------

def schroeder_tones(bins, amplitude):
    """Equal tones with phases that keep their sum's peak low."""
    return [(amplitude, bin_frequency(b), math.pi * k * k / len(bins)) for k, b in enumerate(bins)]


def tone_run(bins, amplitude):
    # A record of 128 windows puts every tone on a null of the other bins. At
    # 64 windows a tone leaks 4 dB down into its odd neighbours, and eight
    # tones lift the floor above a hundredth of a tone.
    harness = Harness()
    recovery_setup(harness, 4e9, CDR_EN | SPEC_EN | SYNC_NCO)
    harness.write(RECORD_LEN, 128)
    harness.write(RATIO, 100)
    stimulus = NrzStimulus(4e9, rise_sigma=EDGE_RISE, phase=0.2,
                           tones=schroeder_tones(bins, amplitude))
    lock(harness, stimulus, 2000)
    harness.write(CMD, 1)
    harness.wait_done(stimulus, 6000)
    for _ in range(600):
        harness.step(stimulus.word())
    return harness


def periodic_bins(harness):
    mask = harness.read(PJ_BINS_LO) | harness.read(PJ_BINS_HI) << 32
    return [b for b in range(64) if mask >> b & 1]


def test_r7_one_tone():
    harness = tone_run([45], 0.03)
    assert 45 in periodic_bins(harness)


def test_r7_eight_tones():
    bins = [41, 43, 45, 47, 49, 51, 53, 55]
    harness = tone_run(bins, 0.02)
    missing = [b for b in bins if b not in periodic_bins(harness)]
    assert not missing, "tone bins %s not periodic" % missing


def test_r7_floor_rule():
    # Window means with tones 33 dB over a white floor, fed straight to the spectrum
    # arithmetic so that the floor is far from the power quantization.
    generator = random.Random(11)
    for bins in ([45], [41, 43, 45, 47, 49, 51, 53, 55]):
        first = [0] * 64
        second = [0] * 64
        for w in range(128):
            x = sum(300 * math.cos(2 * math.pi * (2 * b + 1) * w / 256 + math.pi * k * k / len(bins))
                    for k, b in enumerate(bins))
            x = int(x + generator.gauss(0, 100))
            goertzel_pass(first, second, min(max(x, -2048), 2047))
        _, floor, _, _, mask = finish(first, second, 100)
        assert floor > 0
        assert [b for b in range(64) if mask >> b & 1] == bins, hex(mask)


def test_r11_bin_updates():
    harness = Harness()
    recovery_setup(harness, 4e9, CDR_EN | SPEC_EN | SYNC_NCO)
    harness.write(RECORD_LEN, 20)
    stimulus = NrzStimulus(4e9, rise_sigma=EDGE_RISE)
    lock(harness, stimulus, 500)
    harness.write(CMD, 1)

    # a sync inside the record ends one window early
    for _ in range(400):
        harness.step(stimulus.word())
    harness.step(stimulus.word(), sync=1)
    harness.wait_done(stimulus, 2000)

    windows = harness.read(WINDOWS)
    updates = harness.read(BIN_UPDATES)
    assert windows == 20, windows
    assert 2048 * windows == 32 * updates, "cycles_per_bin_update %.3f" % (2048 * windows / updates)


# ----------------------------------------------------------------------------
# R14: bounds of steep slope
# ----------------------------------------------------------------------------

STEEP = [
    [(0, 300), (700, 300), (701, -300), (1300, -300), (1302, 400), (2900, 400), (2903, -1), (4095, 20)],
    [(0, -400), (511, -400), (513, 200), (1535, 200), (1537, -2048), (3000, -2048), (3001, 2047)],
    [(100, 2047), (1030, 2047), (1031, -50), (3100, -60), (3101, 2047)],
    [(0, -2048), (2047, -2048), (2048, -40), (2049, -2048), (4095, -2048)],
]


def reference_breakpoints(vertices, segments):
    phases = [phase for phase, _ in vertices]
    amplitudes = [amplitude for _, amplitude in vertices]
    end = len(vertices) - 1
    values = []
    for j in range(segments + 1):
        position = Fraction(j * 4096, segments)
        if position <= phases[0]:
            values.append(amplitudes[0])
        elif position >= phases[end]:
            values.append(amplitudes[end])
        else:
            i = max(i for i in range(end) if phases[i] <= position)
            ratio = Fraction((amplitudes[i + 1] - amplitudes[i]) * (position - phases[i]),
                             phases[i + 1] - phases[i])
            values.append(amplitudes[i] + int(ratio))
    return values


def reference_bound(points, segments, ph):
    b = segments.bit_length() - 1
    s = ph >> (12 - b)
    frac = (ph >> (5 - b)) % 128
    return points[s] + (((points[s + 1] - points[s]) * frac) >> 7)


def reference_hits(breakpoints, segments, points, phase, frequency, control=7):
    hits = []
    for k in range(16):
        ph = ((phase + k * frequency) % (1 << 24)) >> 12
        v = [reference_bound(bound, segments, ph) for bound in breakpoints]
        a = points[k]
        eye = control & 1 and v[1] < a < v[0]
        upper = control & 2 and a > v[2]
        lower = control & 4 and a < v[3]
        if eye or upper or lower:
            hits.append((k, eye | upper << 1 | lower << 2, a, ph >> 6))
    return hits


def steep_run(segments):
    harness = Harness(segments)
    for index, vertices in enumerate(STEEP):
        harness.bound(index, vertices)
    harness.write(CMD, 2)
    breakpoints = [reference_breakpoints(vertices, segments) for vertices in STEEP]
    assert harness.model.state()["breakpoints"] == breakpoints

    # every phase of every bound
    armed = harness.model.armed_mask
    for index in range(4):
        for ph in range(4096):
            assert armed.values[index][ph] == reference_bound(breakpoints[index], segments, ph)

    # every point of a locked pattern, through the port
    recovery_setup(harness, 2e9, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)
    stimulus = NrzStimulus(2e9, rise_sigma=EDGE_RISE, phase=0.15)
    expected = {}
    received = []
    counted = []
    harness.step(stimulus.word(), sync=1)
    for n in range(1500):
        result = harness.step(stimulus.word())
        word = harness.model.state()
        hits = reference_hits(breakpoints, segments, word["points"], word["word_phi0"],
                              word["word_f"])
        counted.append((word["word_edge"], [sum(1 for hit in hits if hit[1] >> c & 1)
                                            for c in range(3)]))
        if hits:
            first = hits[0]
            expected[word["word_timestamp"]] = (first[0], first[1], len(hits), first[2] & 0x3FF,
                                                first[3])
        if result["trg_rec_valid"]:
            received.append(result["trg_rec_data"])
    assert len(expected) > 100
    for record in received:
        timestamp = record & 0xFFFFFFFF
        fields = ((record >> 32) & 15, (record >> 36) & 7, (record >> 40) & 31,
                  (record >> 48) & 0x3FF, record >> 58)
        assert expected.pop(timestamp) == fields, timestamp
    assert all(timestamp > 1490 for timestamp in expected)

    # per-condition hit counts of the words past edge 10
    passed = harness.model.edge - 10
    totals = [sum(counts[c] for edge, counts in counted if edge <= passed) for c in range(3)]
    assert all(totals), totals
    read = hit_counts(harness)[1:]
    assert read == totals, (read, totals)


def test_r14_steep_s8():
    steep_run(8)


def test_r14_steep_s4_s16():
    steep_run(4)
    steep_run(16)


# ----------------------------------------------------------------------------
# R9 and R13: record path and reset timing
# ----------------------------------------------------------------------------

def hit_setup(harness, record=True):
    harness.bound(0, [(0, -2048)])
    harness.bound(1, [(0, 2047)])
    harness.bound(2, [(0, -2048)])
    harness.bound(3, [(0, -2048)])
    harness.write(CMD, 2)
    harness.write(CTRL, MASK_EN | CDR_EN | SYNC_NCO | (REC_EN if record else 0))


def test_r9_burst_ready():
    harness = Harness()
    hit_setup(harness)
    first = len(harness.outputs)
    harness.step([5] * 8, sync=1)
    for _ in range(299):
        harness.step([5] * 8)
    harness.idle_cycles(20)
    results = harness.outputs[first:]
    assert [data & 0xFFFFFFFF for data in harness.transfers] == list(range(300))
    assert results[10]["trg_out"] == 1 and results[9]["trg_out"] == 0
    assert results[10]["trg_rec_valid"] == 1 and results[9]["trg_rec_valid"] == 0
    assert harness.read(REC_DROPPED) == 0
    assert harness.read(REC_WRITTEN) == 300


def test_r9_burst_stalled():
    harness = Harness()
    hit_setup(harness)
    harness.step([5] * 8, sync=1, ready=0)
    for _ in range(299):
        harness.step([5] * 8, ready=0)
    for _ in range(20):
        harness.step(valid=0, ready=0)
    assert harness.read(REC_WRITTEN) == 257
    assert harness.read(REC_DROPPED) == 43

    # drain, order kept, loss bit on the first record after the drop
    assert harness.transfers == []
    harness.idle_cycles(600)
    assert [data & 0xFFFFFFFF for data in harness.transfers] == list(range(257))
    assert not any(data >> 39 & 1 for data in harness.transfers)
    harness.step([5] * 8)
    harness.idle_cycles(12)
    assert len(harness.transfers) == 258 and harness.transfers[-1] >> 39 & 1


def test_record_path_held_burst():
    # Output register full and ten records behind it when ready rises
    harness = Harness()
    hit_setup(harness)
    harness.step([5] * 8, sync=1, ready=0)
    for n in range(1, 111):
        harness.step([5] * 8, ready=0 if n < 21 else 1)
    unit = harness.model.trigger_unit
    assert unit.held() == 100, unit.held()

    # Every arrival is written ahead of any read, so the macro only fills
    for _ in range(10):
        harness.step(valid=0)
    assert len(unit.macro) == 109 and len(harness.transfers) == 1, len(unit.macro)

    # and then drains at one record per two cycles
    harness.idle_cycles(40)
    drained = len(harness.transfers)
    harness.idle_cycles(40)
    assert len(harness.transfers) == drained + 20, len(harness.transfers) - drained
    harness.idle_cycles(160)
    assert [data & 0xFFFFFFFF for data in harness.transfers] == list(range(111))
    assert harness.read(REC_DROPPED) == 0
    assert harness.read(REC_WRITTEN) == 111


def test_record_path_full_macro():
    harness = Harness()
    hit_setup(harness)
    harness.step([5] * 8, sync=1, ready=0)
    for n in range(1, 400):
        harness.step([5] * 8, ready=0 if n < 21 else 1)
    harness.idle_cycles(800)
    stamps = [data & 0xFFFFFFFF for data in harness.transfers]

    # 258 in order, one taken and 257 held, then one arrival in two kept
    assert stamps[:258] == list(range(258)), stamps[250:260]
    assert stamps[258:262] == [260, 262, 264, 266], stamps[258:262]
    assert len(stamps) + harness.read(REC_DROPPED) == 400
    assert harness.read(REC_WRITTEN) == len(stamps)
    losses = [n for n, data in enumerate(harness.transfers) if data >> 39 & 1]
    assert losses == list(range(258, len(stamps))), losses[:4]


def test_point_15_before_lost_word():
    # With no crossing since the sync, point 15 of word 1 lies at 31 f = 0.294 UI
    low = [-300] * 8
    rising = [-300] * 7 + [40]
    for following in (None, [40, 40, 300, 300, 300, 300, 300, 300]):
        harness = Harness()
        harness.bound(0, [(0, -2048), (1024, 150), (3072, 150), (4095, -2048)])
        harness.bound(1, [(0, 2047), (1024, -150), (3072, -150), (4095, 2047)])
        harness.bound(2, [(0, 2047)])
        harness.bound(3, [(0, -2048)])
        harness.write(CMD, 2)
        harness.write(THRESHOLD, 50 | 40 << 16)
        harness.write(CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)
        harness.step(low, sync=1)
        harness.step(rising)
        if following:
            harness.step(following)
        harness.idle_cycles(20)
        rising_records = [data for data in harness.transfers if data & 0xFFFFFFFF == 1]
        if following is None:
            assert harness.transfers == [] and harness.read(HIT_WORDS) == 0
            assert harness.read(POINTS_TESTED) == 16 + 15
            assert harness.read(CROSSINGS) == 0
        else:
            record = rising_records[0]
            assert (record >> 32) & 15 == 15 and (record >> 48) & 0x3FF == 61, hex(record)
            assert harness.read(POINTS_TESTED) == 16 + 16 + 15
            assert harness.read(CROSSINGS) == 1


def test_frame_sequence():
    harness = Harness()
    recovery_setup(harness, 4e9, CDR_EN | SPEC_EN | SYNC_NCO)
    harness.write(RECORD_LEN, 16)
    stimulus = NrzStimulus(4e9, rise_sigma=EDGE_RISE)
    lock(harness, stimulus, 300)
    assert harness.read(FRAME_SEQ) == 0
    for swaps in (1, 2):
        harness.write(CMD, 1)
        harness.wait_done(stimulus, 2000)
        for _ in range(399):
            harness.step(stimulus.word())
        assert harness.read(FRAME_SEQ) == swaps - 1
        harness.step(stimulus.word())
        assert harness.read(FRAME_SEQ) == swaps
        assert harness.read(STATUS) >> 5 & 1 == swaps & 1

    # cleared by the core reset only
    harness.write(CMD, 4)
    assert harness.read(FRAME_SEQ) == 2
    for _ in range(4):
        harness.model.cycle(0, [0] * 8, 0, 0, 1)
    for _ in range(4):
        harness.model.cycle(1, [0] * 8, 0, 0, 1)
    assert harness.read(FRAME_SEQ) == 0


def test_holdoff():
    harness = Harness()
    hit_setup(harness, record=False)
    harness.write(HOLDOFF, 3)
    first = len(harness.outputs)
    harness.step([5] * 8, sync=1)
    for _ in range(19):
        harness.step([5] * 8)
    harness.idle_cycles(12)
    triggers = [result["trg_out"] for result in harness.outputs[first:]]
    assert triggers[10:30] == [1, 0, 0, 0] * 5, triggers
    assert harness.read(TRIGGERS) == 5
    assert harness.read(HIT_WORDS) == 20
    assert harness.read(REC_WRITTEN) == 0


def hit_counts(harness):
    return [harness.read(address) for address in (POINTS_TESTED, HITS_EYE, HITS_UPPER, HITS_LOWER)]


def test_hit_counters():
    # Flat bounds: the bands lie inside the eye, so 75 is in the eye and
    # above the upper band, and -75 in the eye and below the lower band
    harness = Harness()
    harness.bound(0, [(0, 100)])
    harness.bound(1, [(0, -100)])
    harness.bound(2, [(0, 50)])
    harness.bound(3, [(0, -50)])
    harness.write(CMD, 2)
    harness.write(CTRL, MASK_EN | CDR_EN | SYNC_NCO)
    assert hit_counts(harness) == [0, 0, 0, 0]

    # every point hits eye and upper, added at the edge of POINTS_TESTED
    harness.step([75] * 8, sync=1)
    for _ in range(2):
        harness.step([75] * 8)
    for n in range(20):
        harness.step(valid=0)
        points, eye, upper, lower = hit_counts(harness)
        assert eye == upper == points and lower == 0, (n, points, eye, upper)
        assert (points != 0) == (n >= 7), (n, points)
    assert hit_counts(harness) == [47, 47, 47, 0]
    assert harness.read(HIT_WORDS) == 3

    harness.step([-75] * 8)
    harness.step([-75] * 8)
    harness.idle_cycles(20)
    assert hit_counts(harness) == [78, 78, 47, 31]

    # disabled conditions hold even where they are met
    harness.write(MASK_CTRL, 6)
    harness.step([75] * 8)
    harness.step([75] * 8)
    harness.idle_cycles(20)
    assert hit_counts(harness) == [109, 78, 78, 31]
    harness.write(MASK_CTRL, 1)
    harness.step([200] * 8)
    harness.idle_cycles(20)
    assert hit_counts(harness) == [124, 78, 78, 31]
    assert harness.read(HIT_WORDS) == 7

    # HITS reads return the copies of the last POINTS_TESTED read
    harness.write(MASK_CTRL, 7)
    harness.step([75] * 8)
    harness.idle_cycles(20)
    assert [harness.read(address) for address in (HITS_EYE, HITS_UPPER, HITS_LOWER)] == [78, 78, 31]
    assert hit_counts(harness) == [139, 93, 93, 31]

    # START keeps the counters and copies, CLEAR clears both
    harness.write(CMD, 1)
    assert [harness.read(address) for address in (HITS_EYE, HITS_UPPER, HITS_LOWER)] == [93, 93, 31]
    assert hit_counts(harness) == [139, 93, 93, 31]
    harness.write(CMD, 4)
    assert [harness.read(address) for address in (HITS_EYE, HITS_UPPER, HITS_LOWER)] == [0, 0, 0]
    assert hit_counts(harness) == [0, 0, 0, 0]

    # 32-bit wrap
    harness.model.counters.hits_eye = (1 << 32) - 10
    harness.step([75] * 8)
    harness.idle_cycles(20)
    assert hit_counts(harness) == [15, 5, 15, 0]

    # cleared by the core reset, copies included
    for _ in range(4):
        harness.model.cycle(0, [0] * 8, 0, 0, 1)
    for _ in range(4):
        harness.model.cycle(1, [0] * 8, 0, 0, 1)
    assert [harness.read(address) for address in (HITS_EYE, HITS_UPPER, HITS_LOWER)] == [0, 0, 0]
    assert hit_counts(harness) == [0, 0, 0, 0]
    assert harness.read(STATUS) >> 8 == 1


def test_r13_reset_timing():
    # rst_n sampled low two edges before a hit's trigger edge
    harness = Harness()
    hit_setup(harness)
    model = harness.model
    model.cycle(1, [5] * 8, 1, 1, 1)
    outputs = [model.cycle(1, [5] * 8, 1, 0, 1) for _ in range(7)]
    outputs += [model.cycle(0, [5] * 8, 1, 0, 1) for _ in range(6)]
    triggers = [result["trg_out"] for result in outputs]

    # edge 10 of word 0 is the 10th call here; the reset acts from the 4th edge
    assert triggers == [0] * 9 + [1] + [0] * 3, triggers
    assert model.apb(STATUS, 0, 0)[1] == 1

    # release: the word captured at the 4th edge with rst_n high has timestamp 0
    for _ in range(3):
        model.cycle(1, [5] * 8, 1, 0, 1)
    outputs = [model.cycle(1, [5] * 8, 1, 0, 1) for _ in range(12)]
    records = [result["trg_rec_data"] for result in outputs if result["trg_rec_valid"]]
    assert records == [], "mask unarmed after reset"
    assert model.apb(STATUS, 0, 0) == (1 << 8, 0)
    hit_setup(harness)
    model.cycle(1, [5] * 8, 1, 0, 1)
    outputs = [model.cycle(1, [5] * 8, 1, 0, 1) for _ in range(11)]
    assert outputs[9]["trg_rec_valid"] == 1
    assert outputs[9]["trg_rec_data"] & 0xFFFFFFFF == 12


# ----------------------------------------------------------------------------
# Trigger interrupt of release 1.4
# ----------------------------------------------------------------------------

# A hit word's trigger leaves at the tenth edge after the word's own edge
TRIGGER_EDGE = 10


def hit_word(harness):
    """One hit word and idle words up to the edge before its trigger."""
    harness.step([5] * 8)
    harness.idle_cycles(TRIGGER_EDGE - 1)


def trigger_bit(harness):
    return harness.read(IRQ_STATUS) & TRIGGER


def test_trigger_interrupt():
    harness = Harness()
    model = harness.model
    hit_setup(harness, record=False)
    harness.step(valid=0, sync=1)
    assert trigger_bit(harness) == 0 and harness.read(IRQ_ENABLE) == 0

    # Release detection: bit 4 of IRQ_ENABLE reads back, then the old value again
    harness.write(IRQ_ENABLE, ARM_DONE)
    harness.write(IRQ_ENABLE, ARM_DONE | TRIGGER)
    assert harness.read(IRQ_ENABLE) == ARM_DONE | TRIGGER
    harness.write(IRQ_ENABLE, ARM_DONE)
    assert harness.read(IRQ_ENABLE) == ARM_DONE
    harness.write(IRQ_ENABLE, TRIGGER)

    # Trigger at edge n: TRIGGERS reads it at n + 1, TRIGGER only at n + 2
    triggers = harness.read(TRIGGERS)
    hit_word(harness)
    assert harness.step(valid=0)["trg_out"] == 1
    assert trigger_bit(harness) == 0 and harness.read(TRIGGERS) == triggers + 1
    assert model.state()["irq"] == 0
    harness.step(valid=0)
    assert trigger_bit(harness) == TRIGGER and model.state()["irq"] == 1

    # A write of 0 leaves the bit, a write of 1 clears it
    harness.write(IRQ_STATUS, 0xF)
    harness.step(valid=0)
    assert trigger_bit(harness) == TRIGGER
    harness.write(IRQ_STATUS, TRIGGER)
    harness.step(valid=0)
    assert trigger_bit(harness) == 0 and model.state()["irq"] == 0

    # Clear executing at edge n + 1: the trigger wins
    hit_word(harness)
    assert harness.step(valid=0)["trg_out"] == 1
    harness.write(IRQ_STATUS, TRIGGER)
    harness.step(valid=0)
    assert trigger_bit(harness) == TRIGGER

    # Clear executing at edge n + 2 clears it
    hit_word(harness)
    assert harness.step(valid=0)["trg_out"] == 1
    harness.step(valid=0)
    harness.write(IRQ_STATUS, TRIGGER)
    harness.step(valid=0)
    assert trigger_bit(harness) == 0

    # Clear executing at edge n: 0 after edge n, set again at edge n + 1
    hit_word(harness)
    harness.write(IRQ_STATUS, TRIGGER)
    assert harness.step(valid=0)["trg_out"] == 1
    assert trigger_bit(harness) == 0
    harness.step(valid=0)
    assert trigger_bit(harness) == TRIGGER

    # Enable cleared while the bit is set: the level falls, the bit stays
    harness.write(IRQ_ENABLE, 0)
    harness.step(valid=0)
    assert model.state()["irq"] == 0 and trigger_bit(harness) == TRIGGER
    harness.write(IRQ_ENABLE, TRIGGER)
    harness.step(valid=0)
    assert model.state()["irq"] == 1

    # Core reset clears both bits
    for _ in range(4):
        model.cycle(0, [0] * 8, 0, 0, 1)
    for _ in range(4):
        model.cycle(1, [0] * 8, 0, 0, 1)
    assert harness.read(IRQ_STATUS) == 0 and harness.read(IRQ_ENABLE) == 0
    assert model.state()["irq"] == 0

    # A trigger one edge before the reset acts is cleared by it
    hit_setup(harness, record=False)
    harness.write(IRQ_ENABLE, TRIGGER)
    harness.step(valid=0, sync=1)
    harness.step([5] * 8)
    outputs = [harness.step(valid=0) for _ in range(TRIGGER_EDGE - 3)]
    outputs += [model.cycle(0, [0] * 8, 0, 0, 1) for _ in range(6)]
    assert [result["trg_out"] for result in outputs] == [0] * (TRIGGER_EDGE - 1) + [1] + [0] * 3
    for _ in range(4):
        model.cycle(1, [0] * 8, 0, 0, 1)
    assert harness.read(IRQ_STATUS) == 0 and harness.read(IRQ_ENABLE) == 0


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

TESTS = [
    test_interpolator_rounding,
    test_interpolator_at_port,
    test_r1_step_late,
    test_r1_step_early,
    test_r1_rate_offset,
    test_r1_fast_grade,
    test_r3_gaps_4g,
    test_r3_gaps_2g,
    test_r7_one_tone,
    test_r7_eight_tones,
    test_r7_floor_rule,
    test_r11_bin_updates,
    test_r14_steep_s8,
    test_r14_steep_s4_s16,
    test_r9_burst_ready,
    test_r9_burst_stalled,
    test_record_path_held_burst,
    test_record_path_full_macro,
    test_point_15_before_lost_word,
    test_frame_sequence,
    test_holdoff,
    test_hit_counters,
    test_r13_reset_timing,
    test_trigger_interrupt,
]


def main():
    selected = [test for test in TESTS if not sys.argv[1:] or test.__name__ in sys.argv[1:]]
    passed = 0
    failed = 0
    for test in selected:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("pass %s" % test.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
