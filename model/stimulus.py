# ----------------------------------------------------------------------------
# stimulus.py
# PRBS7 NRZ sample words with jitter
# ----------------------------------------------------------------------------

import math
import random

SAMPLES = 8
REACH   = 3


# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

class Grade:
    """Core clock of a speed grade and the rates that follow from it."""

    def __init__(self, name, clock_hz):
        self.name = name
        self.clock_hz = clock_hz
        self.sample_hz = SAMPLES * clock_hz
        self.point_hz = 2 * self.sample_hz

    def nco_frequency(self, bit_rate):
        """NCO_FREQ value for a nominal bit rate."""
        return round((1 << 24) * bit_rate / self.point_hz)

    def bin_frequency(self, b):
        """Frequency in Hz of Goertzel bin b."""
        return (2 * b + 1) / 256 / 32 * self.clock_hz


STANDARD = Grade("standard", 1.0625e9)
FAST     = Grade("fast", 1.2e9)
GRADES   = {grade.name: grade for grade in (STANDARD, FAST)}


def nco_frequency(bit_rate, grade=STANDARD):
    return grade.nco_frequency(bit_rate)


def bin_frequency(b, grade=STANDARD):
    return grade.bin_frequency(b)


# ----------------------------------------------------------------------------
# Signal
# ----------------------------------------------------------------------------


def prbs7(seed=0x7F):
    state = seed & 0x7F or 0x7F
    while True:
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        yield bit


class NrzStimulus:
    """Sample words of a PRBS7 NRZ signal with Gaussian edges.

    Times, phase and jitter are in unit intervals of the nominal bit rate, and
    a positive phase delays the edges. rise_sigma is the standard deviation of
    an edge (the 10-90% rise time is 2.56 times it). tones holds (amplitude in
    UI, frequency in Hz, phase in radians). The grade sets the sample rate.
    """

    # Edges sharper than about 0.25 UI at 4 Gb/s carry more than the half-band
    # interpolator follows, and its midpoint errors then dominate the TIE.
    def __init__(self, bit_rate=4e9, amplitude=300, rise_sigma=0.3, rate_ppm=0.0,
                 phase=0.0, tones=(), random_jitter=0.0, noise=0.0, seed=1, grade=STANDARD):
        self.bit_rate = bit_rate
        self.amplitude = amplitude
        self.erf_scale = rise_sigma * math.sqrt(2)
        self.bit_period = 1 / (1 + rate_ppm * 1e-6)
        self.sample_period = bit_rate / grade.sample_hz
        self.phase = phase
        self.tones = [(size, frequency / bit_rate, offset) for size, frequency, offset in tones]
        self.random_jitter = random_jitter
        self.noise = noise
        self.generator = random.Random(seed)
        self.bits = prbs7()
        self.sample_index = 0

        # edge k starts bit k; level[k] holds from edge k on
        self.edges = []
        self.levels = []
        self.base = 0
        self.bit_count = 0
        self.cursor = 0
        for _ in range(2 * REACH + 2):
            self.add_bit()

    def step_phase(self, delta):
        """Delay every later edge by delta UI (negative is early)."""
        self.phase += delta

    def add_bit(self):
        nominal = self.bit_count * self.bit_period
        delay = self.phase
        for amplitude, frequency, offset in self.tones:
            delay += amplitude * math.sin(2 * math.pi * frequency * nominal + offset)
        if self.random_jitter:
            delay += self.generator.gauss(0.0, self.random_jitter)
        self.edges.append(nominal + delay)
        self.levels.append(self.amplitude if next(self.bits) else -self.amplitude)
        self.bit_count += 1

    def sample(self, t):
        edges = self.edges
        levels = self.levels

        # bit that holds t
        while self.cursor - self.base + REACH + 1 >= len(edges):
            self.add_bit()
        while edges[self.cursor - self.base + 1] <= t:
            self.cursor += 1
            if self.cursor - self.base + REACH + 1 >= len(edges):
                self.add_bit()

        # edges around it
        position = self.cursor - self.base
        first = max(position - REACH, 1)
        value = levels[first - 1]
        for k in range(first, position + REACH + 1):
            step = levels[k] - levels[k - 1]
            if step:
                value += step * 0.5 * (1 + math.erf((t - edges[k]) / self.erf_scale))
        if self.noise:
            value += self.generator.gauss(0.0, self.noise)
        code = math.floor(value + 0.5)
        return min(max(code, -512), 511)

    def word(self):
        """The next 8 samples, earliest first."""
        start = self.sample_index
        self.sample_index += SAMPLES
        samples = [self.sample((start + i) * self.sample_period) for i in range(SAMPLES)]

        # trim edges that are long past
        drop = self.cursor - self.base - 2 * REACH
        if drop > 64:
            del self.edges[:drop]
            del self.levels[:drop]
            self.base += drop
        return samples
