#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Testbench case files from the reference model
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import TriggerEngineModel  # noqa: E402
from model.jitter import FINISH_CYCLES, RECORD_TAIL  # noqa: E402
from model.trigger_engine_model import OSCILLATOR_STAGE, TIE_STAGE  # noqa: E402
from model.front_end import HISTORY, interpolate  # noqa: E402
from model.mask import EYE, LOWER, UPPER, breakpoints  # noqa: E402
from model.stimulus import GRADES, STANDARD, NrzStimulus  # noqa: E402

# The segment count is the design constant of the RTL package
with open(os.path.join(ROOT, "rtl", "trigger_pkg.sv")) as package:
    SEGMENTS = int(re.search(r"SEGMENTS\s*=\s*(\d+)", package.read()).group(1))
CASES = os.path.join(ROOT, "tests", "cases")

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID            = 0x000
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
CROSS_DROPPED = 0x048
BIN_UPDATES   = 0x04C
HIT_WORDS     = 0x050
TRIGGERS      = 0x054
REC_WRITTEN   = 0x058
REC_DROPPED   = 0x05C
TIE_SUM       = 0x060
TIE_COUNT     = 0x064
WINDOWS       = 0x068
NCO_PHASE     = 0x06C
NCO_FREQ_NOW  = 0x070
FLOOR_LO      = 0x074
FLOOR_HI      = 0x078
PJ_LO         = 0x07C
PJ_HI         = 0x080
RJ_LO         = 0x084
RJ_HI         = 0x088
PJ_BINS_LO    = 0x08C
PJ_BINS_HI    = 0x090
PJ_COUNT      = 0x094
FRAME_SEQ     = 0x098
HITS_EYE      = 0x09C
HITS_UPPER    = 0x0A0
HITS_LOWER    = 0x0A4

SETTINGS = (CTRL, THRESHOLD, NCO_FREQ, LOOP_GAIN, HIST_CFG, RECORD_LEN, RATIO, HOLDOFF, MASK_CTRL)
HITS     = (HITS_EYE, HITS_UPPER, HITS_LOWER)
COUNTERS = (POINTS_TESTED, CROSSINGS, CROSS_DROPPED, BIN_UPDATES, HIT_WORDS, TRIGGERS,
            REC_WRITTEN, REC_DROPPED, TIE_SUM, TIE_COUNT, WINDOWS) + HITS
RESULTS = (FLOOR_LO, FLOOR_HI, PJ_LO, PJ_HI, RJ_LO, RJ_HI, PJ_BINS_LO, PJ_BINS_HI, PJ_COUNT)

# CTRL bits
MASK_EN  = 0x01
CDR_EN   = 0x02
HIST_EN  = 0x04
SPEC_EN  = 0x08
REC_EN   = 0x10
SYNC_NCO = 0x20
ALL_ON   = MASK_EN | CDR_EN | HIST_EN | SPEC_EN | REC_EN | SYNC_NCO

# CMD bits
START = 0x1
ARM   = 0x2
CLEAR = 0x4

# IRQ bits
RECORD_DONE = 0x1
SPEC_DONE   = 0x2
ARM_DONE    = 0x4
REC_DROP    = 0x8
TRIGGER     = 0x10

# STATUS fields
STATE_MASK  = 0x07
STATE_DONE  = 4
FINISH_BUSY = 0x08
FRAME_VALID = 0x10
FRONT       = 0x20
ARMING      = 0x40
ARMED       = 0x80

# Regions
VERTEX_BASE    = 0x0400
HISTOGRAM_BASE = 0x1000
FRAME_BASE     = 0x2000

IDENTIFICATION = 0x54524731

# Rates
NCO_RESET = 0x3C3C3C

# Four UI a word: the phase of idle words stays put, whenever recovery starts
FREQUENCY_4G25 = 0x400000


def vertex_address(bound, index):
    return VERTEX_BASE + 4 * (16 * bound + index)


LAST_FLAG = 1 << 24


def vertex_words(vertices):
    words = []
    for index, (phase, amplitude) in enumerate(vertices):
        last = LAST_FLAG if index == len(vertices) - 1 else 0
        words.append((phase & 0xFFF) | ((amplitude & 0xFFF) << 12) | last)
    return words


def histogram_address(lane, bin_index, upper=False):
    return HISTOGRAM_BASE + 0x400 * lane + 8 * bin_index + (4 if upper else 0)


def frame_address(bin_index, upper=False):
    return FRAME_BASE + 8 * bin_index + (4 if upper else 0)


def threshold(thr, hyst):
    return (thr & 0x3FF) | (hyst << 16)


def loop_gain(kp, ki):
    return kp | (ki << 8)


# ----------------------------------------------------------------------------
# Case file layout
# ----------------------------------------------------------------------------

KIND_HEADER    = 0x1
KIND_STIMULUS  = 0x2
KIND_TRIGGER   = 0x3
KIND_RECORD    = 0x4
KIND_OPERATION = 0x5
KIND_END       = 0xF

# Operations
WRITE              = 0x0
WRITE_ERROR        = 0x1
READ               = 0x2
READ_ERROR         = 0x3
READ_EITHER        = 0x4
WRITE_RESET        = 0x5
READ_OUTCOME       = 0x6
POLL_STALL         = 0x7
POLL               = 0x8
READ_RETRY         = 0x9
APB_RESET          = 0xA
IRQ_LEVEL          = 0xB
FIGURE             = 0xC
COUNT_START        = 0xD
WRITE_RESET_UNSEEN = 0xE
LOOP_WORD          = 0xF

# Writes under a core reset pulse; the second kind places the pulse between
# two apb_pclk edges, so the APB side never sees it
RESET_WRITES = (WRITE_RESET, WRITE_RESET_UNSEEN)

# Operations that only mark a step for the bench
MARKS = (FIGURE, COUNT_START, LOOP_WORD)

# Figures and their read slots
FIGURE_POINTS     = 0
FIGURE_DROPPED    = 1
FIGURE_BIN_UPDATE = 2
FIGURE_LATENCY    = 3
FIGURE_LOAD_BEGIN = 4
FIGURE_LOAD_END   = 5
FIGURE_LOOP       = 6
FIGURE_HIT_RATIO  = 7
FIGURE_HIT_EQUAL  = 8

SLOT_POINTS      = 1
SLOT_DROPPED     = 2
SLOT_WINDOWS     = 3
SLOT_BIN_UPDATES = 4
SLOT_HIT_POINTS  = 5
SLOT_HITS        = (6, 7, 8)

# Trigger expectation codes
TRIGGER_HIGH = 1
TRIGGER_ANY  = 2

# Stimulus flags
FLAG_RESET_N = 0x1
FLAG_VALID   = 0x2
FLAG_SYNC    = 0x4
FLAG_READY   = 0x8

STEP_LIMIT = 65536

# ----------------------------------------------------------------------------
# Transfer timing in core cycles
# ----------------------------------------------------------------------------

# A transfer starts at the first apb_pclk edge after its tag, its setup phase
# is sampled one apb_pclk cycle later, and the core executes it within 5 clk
# cycles of that edge. Three timelines, early, middle and late, bound where
# each operation can execute; results that differ between them are not
# compared. The values are those of the standard grade.
TIMELINES = (0, 1, 2)
STANDARD_EXECUTE = (10, 16, 24)
STANDARD_SETUP = (9, 13, 17)
STANDARD_COMPLETE = (32, 42, 50)
APB_HZ = 125e6
POLL_LIMIT = 200


# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# Grades other than the standard one get the power loads and the runs
# whose checks rest on the bit rate's ratio to the sample rate: lock, the
# TIE histogram, tone frequencies and the phases of steep bounds. The
# others check cycle timing, registers or fixed words, which the sample
# rate leaves alone.
POWER_RUNS = ("workload", "idle", "mask_alone")
RATE_RUNS  = ("cdr_lock", "spectrum", "mask_bounds")
GRADE_RUNS = POWER_RUNS + RATE_RUNS


def use_grade(grade):
    """Sample rate, transfer timing and case folder of a speed grade.

    apb_pclk stays at 125 MHz in every grade, so the transfer windows are
    scaled by the core clock's ratio to the standard grade's.
    """
    global GRADE, APB_CYCLE, EXECUTE, SETUP, COMPLETE, CASE_FOLDER, COMMAND
    GRADE = grade
    APB_CYCLE = grade.clock_hz / APB_HZ
    scale = grade.clock_hz / STANDARD.clock_hz
    EXECUTE = tuple(round(cycles * scale) for cycles in STANDARD_EXECUTE)
    SETUP = tuple(round(cycles * scale) for cycles in STANDARD_SETUP)
    COMPLETE = tuple(round(cycles * scale) for cycles in STANDARD_COMPLETE)
    if grade is STANDARD:
        CASE_FOLDER = CASES
        COMMAND = "python3 tests/gen_cases.py"
    else:
        CASE_FOLDER = os.path.join(CASES, grade.name)
        COMMAND = "python3 tests/gen_cases.py --grade %s" % grade.name


use_grade(STANDARD)


def frequency(rate):
    """NCO_FREQ for a bit rate in Gb/s at the grade's point rate."""
    return GRADE.nco_frequency(rate * 1e9)


def full_load_rate(s):
    """NCO_FREQ at 4 Gb/s; the standard grade's runs keep the reset value."""
    if frequency(4.0) != NCO_RESET:
        s.write(NCO_FREQ, frequency(4.0))


# ----------------------------------------------------------------------------
# Signal synthesis
# ----------------------------------------------------------------------------

class Signal:
    """PRBS7 NRZ words of the model's stimulus, restartable at a word."""

    def __init__(self, rate, **settings):
        self.settings = dict(bit_rate=rate * 1e9, noise=1.5, rise_sigma=0.3, grade=GRADE, **settings)
        self.source = NrzStimulus(**self.settings)

    def restart(self, **changes):
        """Start again with an edge on point 0 of the next word."""
        self.settings.update(changes)
        self.source = NrzStimulus(**self.settings)

    def word(self):
        return self.source.word()

    def skip(self):
        """A lost word: signal time passes."""
        self.source.word()

    def step_phase(self, delta):
        self.source.step_phase(delta)


def glitch(samples, kind):
    """Put one out-of-mask sample into a word; None when the word has no room."""
    result = list(samples)
    if kind == "upper":
        index = max(range(8), key=lambda i: result[i])
        if result[index] < 200:
            return None
        result[index] = 470
    elif kind == "lower":
        index = min(range(8), key=lambda i: result[i])
        if result[index] > -200:
            return None
        result[index] = -470
    else:
        middle = [i for i in range(1, 7) if min(result[i - 1:i + 2]) > 200 or max(result[i - 1:i + 2]) < -200]
        if not middle:
            return None
        result[middle[0]] = 0
    return result


def pack(samples):
    word = 0
    for i, x in enumerate(samples):
        word |= (x & 0x3FF) << (10 * i)
    return word


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

class Operation:

    def __init__(self, code, tag, addr=0, data=0, expect=0, mask=0xFFFFFFFF, slot=0,
                 model=True, retries=POLL_LIMIT, reset=None, hold=0, length=0, harmless=False,
                 derive=None):
        self.code = code
        self.tag = tag
        self.addr = addr
        self.data = data
        self.expect = expect
        self.mask = mask
        self.slot = slot
        self.model = model
        self.retries = retries
        self.reset = reset
        self.hold = hold
        self.length = length
        self.harmless = harmless
        self.derive = derive
        self.timed = False


class Scenario:
    """Per-cycle stimulus and tagged APB operations of one run."""

    def __init__(self, name):
        self.name = name
        self.steps = []
        self.operations = []
        self.checks = []
        self.reset(12)
        self.idle(70)

    @property
    def cursor(self):
        return len(self.steps)

    # Stimulus
    def add(self, samples=None, valid=True, sync=False, ready=True, reset_n=True):
        flags = ((FLAG_RESET_N if reset_n else 0) | (FLAG_VALID if valid else 0)
                 | (FLAG_SYNC if sync else 0) | (FLAG_READY if ready else 0))
        self.steps.append((flags, tuple(samples) if samples is not None and valid else None))

    def idle(self, count, ready=True, sync_first=False):
        for i in range(count):
            self.add(valid=False, ready=ready, sync=sync_first and i == 0)

    def reset(self, count, ready=True):
        for _ in range(count):
            self.add(valid=False, ready=ready, reset_n=False)

    def constant(self, count, samples, ready=True):
        for _ in range(count):
            self.add(samples, ready=ready)

    def traffic(self, wave, count, sync_first=False, ready=None, glitch_every=0,
                glitch_kind="upper", glitch_phase=0, invalid_every=0, invalid_phase=0):
        """count words of wave; returns the steps of the words that carry a glitch."""
        hits = []
        for i in range(count):
            ready_now = True if ready is None else bool(ready(self.cursor))
            if invalid_every and i % invalid_every == invalid_phase:
                wave.skip()
                self.add(valid=False, ready=ready_now, sync=sync_first and i == 0)
                continue
            samples = wave.word()
            if glitch_every and i % glitch_every == glitch_phase:
                changed = glitch(samples, glitch_kind)
                if changed is not None:
                    samples = changed
                    hits.append(self.cursor)
            self.add(samples, ready=ready_now, sync=sync_first and i == 0)
        return hits

    # Operations
    def operation(self, code, at=None, **fields):
        operation = Operation(code, self.cursor if at is None else at, **fields)
        operation.timed = at is not None
        self.operations.append(operation)
        return operation

    def write(self, addr, data, at=None, **fields):
        return self.operation(WRITE, at, addr=addr, data=data, **fields)

    def write_error(self, addr, data, at=None, **fields):
        return self.operation(WRITE_ERROR, at, addr=addr, data=data, **fields)

    def read(self, addr, at=None, **fields):
        return self.operation(READ, at, addr=addr, **fields)

    def read_error(self, addr, at=None, **fields):
        return self.operation(READ_ERROR, at, addr=addr, **fields)

    def irq(self, at=None, wait=8):
        return self.operation(IRQ_LEVEL, at, data=wait)

    def figure(self, figure, at=None, **fields):
        return self.operation(FIGURE, at, data=figure, **fields)

    def poll_stall(self, addr, expect, mask, at=None):
        return self.operation(POLL_STALL, at, addr=addr, expect=expect, mask=mask)

    def poll(self, addr, expect, mask, at=None):
        return self.operation(POLL, at, addr=addr, expect=expect, mask=mask)

    def check(self, message, function):
        self.checks.append((message, function))

    def value(self, outcome, operation):
        return outcome.reads.get(self.operations.index(operation), 0)

    # Common sequences
    def configure(self, settings, at=None):
        for addr, data in settings:
            self.write(addr, data, at=at)

    def latest_end(self):
        end = 0
        for operation in self.operations:
            start = max(operation.tag, end)
            if operation.code in MARKS:
                end = start
            elif operation.code == IRQ_LEVEL:
                end = start + int((operation.data + 2) * APB_CYCLE)
            elif operation.code == APB_RESET:
                end = start + int((operation.hold + operation.length + 5) * APB_CYCLE)
            elif operation.code in (POLL, READ_RETRY):
                end = start + EXECUTE[2] + COMPLETE[2] + 200
            else:
                end = start + EXECUTE[2] + COMPLETE[2]
        return end

    def write_bound(self, bound, vertices, flagged=True):
        for index, word in enumerate(vertex_words(vertices)):
            if not flagged:
                word &= ~LAST_FLAG
            self.write(vertex_address(bound, index), word)

    def barrier(self):
        """Stall the stimulus until every operation given so far has ended."""
        self.poll_stall(ID, IDENTIFICATION, 0xFFFFFFFF)

    def arm(self):
        """ARM, and stall the stimulus until the mask reads ARMED."""
        self.write(CMD, ARM)
        self.poll_stall(STATUS, ARMED, ARMED | ARMING)
        self.idle(4)


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

ZERO_WORD = [0] * 8


class Outcome:

    def __init__(self, steps):
        self.trigger = bytearray(steps)
        self.records = []
        self.reads = {}
        self.irq = {}
        self.settings_writes = []
        self.problems = []


def simulate(scenario, timeline):
    """Run the model over one timeline of the operations."""
    model = TriggerEngineModel(segments=SEGMENTS)
    steps = scenario.steps
    operations = scenario.operations
    outcome = Outcome(len(steps))
    forced_low = set()
    injected = {}
    output = {"valid": 0, "data": 0}
    schedule = {"index": 0, "start": 0, "due": 0, "attempts": 0}

    def clock(reset_n, samples, valid, sync, ready):
        result = model.cycle(reset_n, list(samples) if samples is not None else ZERO_WORD,
                             valid, sync, ready)
        if ready and output["valid"]:
            outcome.records.append(output["data"])
        output["valid"] = result["trg_rec_valid"]
        output["data"] = result["trg_rec_data"]
        return result["trg_out"]

    def idle_clock(step):
        if clock(1, None, 0, 0, 1):
            outcome.problems.append("trigger during a stall at step %d" % step)

    def perform(index, step, stalled=False):
        """Execute one operation in the model; False asks for a retry."""
        operation = operations[index]
        code = operation.code
        if code == IRQ_LEVEL:
            outcome.irq[index] = model.state()["irq"]
            return True
        if code in MARKS + (APB_RESET,) + RESET_WRITES or not operation.model:
            return True
        write = code in (WRITE, WRITE_ERROR)
        if code == WRITE and operation.addr in SETTINGS and not operation.harmless:
            outcome.settings_writes.append((index, min(step, len(steps) - 1), stalled))
        rdata, error = model.apb(operation.addr, 1 if write else 0, operation.data if write else 0)
        if code in (POLL, POLL_STALL):
            return not error and (rdata & operation.mask) == (operation.expect & operation.mask)
        if code == READ_RETRY and error:
            return False
        outcome.reads[index] = rdata
        wanted = 1 if code in (WRITE_ERROR, READ_ERROR) else 0
        if code != READ_EITHER and error != wanted:
            outcome.problems.append("model gives error %d for operation %d (address %04x) at step %d"
                                    % (error, index, operation.addr, step))
        return True

    def begin(index, earliest):
        schedule["index"] = index
        schedule["attempts"] = 0
        if index >= len(operations):
            return
        operation = operations[index]
        start = max(operation.tag, earliest)
        if operation.timed and start > operation.tag:
            outcome.problems.append("operation %d starts %d cycles after its tag in timeline %d"
                                    % (index, start - operation.tag, timeline))
        schedule["start"] = start
        schedule["due"] = start + delay(operation, timeline)
        if operation.code in RESET_WRITES and operation.reset:
            offset, length = operation.reset
            setup = start + SETUP[timeline]
            injected[index] = set(range(setup + offset + 1, setup + offset + length + 1))
            forced_low.update(injected[index])

    next_stall = [None] * (len(operations) + 1)
    for i in range(len(operations) - 1, -1, -1):
        next_stall[i] = i if operations[i].code == POLL_STALL else next_stall[i + 1]

    def operations_at(step):
        # Stall: the operations up to the poll run while the stimulus waits
        while next_stall[schedule["index"]] is not None \
                and operations[next_stall[schedule["index"]]].tag <= step:
            stall = next_stall[schedule["index"]]
            index = schedule["index"]
            while index <= stall:
                operation = operations[index]
                if operation.code in RESET_WRITES and operation.reset:
                    forced_low.difference_update(injected.pop(index, set()))
                    offset, length = operation.reset
                    for _ in range(SETUP[timeline] + offset):
                        idle_clock(step)
                    for _ in range(length):
                        clock(0, None, 0, 0, 1)
                polls = 0
                while not perform(index, step, stalled=True):
                    for _ in range(EXECUTE[timeline] + COMPLETE[timeline]):
                        idle_clock(step)
                    polls += 1
                    if polls > operations[index].retries:
                        outcome.problems.append("poll %d at step %d never ends" % (index, step))
                        break
                if index < stall:
                    for _ in range(COMPLETE[timeline]):
                        idle_clock(step)
                index += 1
            begin(index, step)

        # Operations that execute at this edge
        while schedule["index"] < len(operations) and schedule["due"] <= step \
                and schedule["index"] != next_stall[schedule["index"]]:
            index = schedule["index"]
            operation = operations[index]
            if perform(index, step):
                begin(index + 1, finish(operation, step, schedule["start"], timeline))
                continue
            schedule["attempts"] += 1
            if schedule["attempts"] > operation.retries:
                outcome.problems.append("operation %d never succeeds" % index)
                begin(index + 1, step)
            else:
                schedule["due"] = step + EXECUTE[timeline] + COMPLETE[timeline]
            break

    begin(0, 0)
    for step in range(len(steps)):
        operations_at(step)
        flags, samples = steps[step]
        reset_n = 1 if flags & FLAG_RESET_N and step not in forced_low else 0
        outcome.trigger[step] = clock(reset_n, samples, 1 if flags & FLAG_VALID else 0,
                                      1 if flags & FLAG_SYNC else 0, 1 if flags & FLAG_READY else 0)

    # The bench keeps clocking idle words until the operations end
    step = len(steps)
    while schedule["index"] < len(operations) and step < len(steps) + 60000:
        operations_at(step)
        if clock(1, None, 0, 0, 1):
            outcome.problems.append("trigger after the stimulus at step %d" % step)
        step += 1
    if schedule["index"] < len(operations):
        outcome.problems.append("operations from %d on never executed" % schedule["index"])

    # No valid word from 12 before to 16 after a settings write; a stall
    # always leaves more than 16 idle cycles after the writes it holds
    for index, executed, stalled in outcome.settings_writes:
        after = executed if stalled else executed + 17
        near = [k for k in range(max(0, executed - 12), min(len(steps), after))
                if steps[k][0] & FLAG_VALID]
        if near:
            outcome.problems.append("valid words near settings write %d at step %d in timeline %d"
                                    % (index, executed, timeline))
    outcome.model = model
    return outcome


def delay(operation, timeline):
    """Core cycles from an operation's start to its execution."""
    if operation.code in MARKS + (APB_RESET,) + RESET_WRITES:
        return 0
    if operation.code == IRQ_LEVEL:
        return int((operation.data + 1) * APB_CYCLE)
    return EXECUTE[timeline]


def finish(operation, step, start, timeline):
    """Core cycle at which the bench can start the next operation."""
    code = operation.code
    if code in MARKS:
        return start
    if code == IRQ_LEVEL:
        return step + 9
    if code == APB_RESET:
        return start + int((operation.hold + operation.length + 5) * APB_CYCLE)
    if code in RESET_WRITES:
        length = operation.reset[1] if operation.reset else 0
        return start + EXECUTE[timeline] + COMPLETE[timeline] + length
    return step + COMPLETE[timeline]


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

def merge(scenario, outcomes):
    """Expected values that hold in every timeline."""
    first = outcomes[0]
    problems = list(first.problems)
    for other in outcomes[1:]:
        problems.extend(p for p in other.problems if p not in problems)
        if other.records != first.records:
            count = min(len(other.records), len(first.records))
            where = next((i for i in range(count) if other.records[i] != first.records[i]), count)
            problems.append("records differ between timelines from record %d (%d and %d records)"
                            % (where, len(first.records), len(other.records)))

    trigger = {}
    for step in range(len(scenario.steps)):
        values = {outcome.trigger[step] for outcome in outcomes}
        if step < 8 or len(values) > 1:
            trigger[step] = TRIGGER_ANY
        elif 1 in values:
            trigger[step] = TRIGGER_HIGH

    expected = {}
    for index, operation in enumerate(scenario.operations):
        if index in first.reads:
            value = first.reads[index]
            mask = operation.mask
            for other in outcomes[1:]:
                mask &= ~(other.reads.get(index, value) ^ value)
            if mask != operation.mask:
                problems.append("operation %d (address %04x) differs between timelines, compared under mask %08x"
                                % (index, operation.addr, mask))
            expected[index] = (value, mask)
        if operation.derive is not None:
            values = {operation.derive(outcome) for outcome in outcomes}
            if len(values) > 1:
                problems.append("operation %d derives %s in different timelines" % (index, sorted(values)))
            expected[index] = (operation.derive(first), 0xFFFFFFFF)
        if index in first.irq:
            levels = {outcome.irq.get(index) for outcome in outcomes}
            if len(levels) > 1:
                problems.append("interrupt level of operation %d differs between timelines" % index)
            expected[index] = (first.irq[index], 1)
    return trigger, expected, problems


def line(kind, payload):
    return "%x" % ((payload << 4) | kind)


def write_case(scenario, trigger, expected, records, cycles):
    steps = scenario.steps
    if len(steps) >= STEP_LIMIT:
        raise ValueError("%s: %d steps exceed the bench's %d" % (scenario.name, len(steps), STEP_LIMIT))
    edge_limit = 2 * cycles + 5000
    lines = ["// Generated by %s from the reference model; do not edit" % COMMAND,
             line(KIND_HEADER, len(steps) | (edge_limit << 24))]

    # Stimulus segments
    previous = None
    count = 0
    for flags, samples in steps + [(None, None)]:
        key = (flags, pack(samples) if samples is not None else 0)
        if key == previous and count < 0xFFFFF:
            count += 1
            continue
        if previous is not None:
            lines.append(line(KIND_STIMULUS, previous[0] | (count << 4) | (previous[1] << 24)))
        previous = key
        count = 1

    # Trigger expectations
    for step, code in sorted(trigger.items()):
        lines.append(line(KIND_TRIGGER, code | (step << 4)))

    # Records
    for record in records:
        lines.append(line(KIND_RECORD, record))

    # Operations
    for index, operation in enumerate(scenario.operations):
        expect = operation.expect
        mask = operation.mask
        data = operation.data
        if index in expected:
            expect, mask = expected[index]
        if operation.code in (POLL, POLL_STALL, READ_RETRY):
            data = operation.retries
        if operation.code in RESET_WRITES:
            offset, length = operation.reset if operation.reset else (0, 0)
            expect = (length << 16) | offset
        if operation.code == APB_RESET:
            data = operation.hold
            expect = operation.length
        payload = (operation.code | (operation.slot << 4) | (operation.tag << 8)
                   | (operation.addr << 32) | ((data & 0xFFFFFFFF) << 48)
                   | ((expect & 0xFFFFFFFF) << 80) | ((mask & 0xFFFFFFFF) << 112))
        lines.append(line(KIND_OPERATION, payload))

    lines.append(line(KIND_END, 0))
    path = os.path.join(CASE_FOLDER, scenario.name + ".hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------

# The eye's corners lie inside the first and last segments, so both bounds
# cross zero there; bounds held at zero up to the corners expand to a wider eye.
EYE_TOP    = [(0, -100), (1024, 50), (1600, 110), (2500, 110), (3072, 50), (4095, -100)]
EYE_BOTTOM = [(0, 100), (1024, -50), (1600, -110), (2500, -110), (3072, -50), (4095, 100)]
UPPER_BAND = [(0, 420)]
LOWER_BAND = [(0, -420)]

# Slopes of 1,000 to 4,000 per segment, vertices on and off the breakpoints
STEEP_TOP    = [(100, -50), (1024, 470), (1500, 300), (2300, -1100), (2900, 480), (3900, -90)]
STEEP_BOTTOM = [(0, 480), (1024, -470), (1700, -100), (2300, 1000), (3072, -480), (4095, 80)]
STEEP_UPPER  = [(0, 2047), (600, 250), (1024, 1990), (1700, 1800), (2400, 2047), (3072, -100),
                (3300, 270), (4095, 2047)]
STEEP_LOWER  = [(0, -2048), (400, -260), (1024, -1990), (1300, -240), (2048, 2047), (2800, -250),
                (3400, -1700), (4095, -2048)]

# Midpoints of these words overshoot the 10-bit range before saturation
SATURATING = ([-512, 511, 511, -512, -512, 511, 511, -512],
              [511, -512, -512, 511, 511, -512, -512, 511],
              [0, 511, 511, 0, -512, -512, -512, 0])


def eye_mask(s):
    s.write_bound(0, EYE_TOP)
    s.write_bound(1, EYE_BOTTOM)
    s.write_bound(2, UPPER_BAND)
    s.write_bound(3, LOWER_BAND)


def record_tag(s, sync_step, earliest=None):
    """A START tag whose record start is far from a window edge in every timeline."""
    tag = s.cursor if earliest is None else earliest
    middle = tag + EXECUTE[1] + 1 + 160
    return tag + (16 - (middle - sync_step)) % 32


# A record reads DONE, and its finish starts, this many words after its last
# word: the next window's first word reaches the TIE stage, then the tail
RECORD_DONE_AFTER = 1 + TIE_STAGE + RECORD_TAIL


def record_steps(tag, sync_step, windows):
    """First and last step of a record started by a START at tag."""
    middle = tag + EXECUTE[1] + 1 + 160
    first = sync_step + 32 * math.ceil((middle - sync_step) / 32)
    return first, first + 32 * max(windows, 16) - 1


def wait_record(s, spectrum=True):
    """Stall until the record is DONE and, with the spectrum, finished."""
    if spectrum:
        s.poll_stall(STATUS, STATE_DONE | FRAME_VALID, STATE_MASK | FINISH_BUSY | FRAME_VALID)
    else:
        s.poll_stall(STATUS, STATE_DONE, STATE_MASK)
    s.idle(4)


def read_all(s, addresses, **fields):
    for addr in addresses:
        s.read(addr, **fields)


def check_irq(s):
    """apb_irq once the interrupt synchronizer has settled."""
    s.irq(wait=8)


def ready_pattern(duty, period=16):
    return lambda step: (step * 5) % period < duty


def hit_ratio(s, **fields):
    """POINTS_TESTED and the hit counters in one burst, and the bench's ratio check."""
    points = s.read(POINTS_TESTED, slot=SLOT_HIT_POINTS, **fields)
    hits = [s.read(addr, slot=slot, **fields) for addr, slot in zip(HITS, SLOT_HITS)]
    s.figure(FIGURE_HIT_RATIO)
    return points, hits


def hit_deltas(s, outcome, before, after):
    """Change of each hit counter between two groups of reads."""
    return [(s.value(outcome, later) - s.value(outcome, earlier)) & 0xFFFFFFFF
            for earlier, later in zip(before, after)]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    """Full load at 4 Gb/s: every unit on, and the figures."""
    s = Scenario("workload")
    wave = Signal(4.0, seed=11)
    eye_mask(s)
    full_load_rate(s)
    s.configure([(THRESHOLD, threshold(0, 40)), (RECORD_LEN, 56), (IRQ_ENABLE, 0xF),
                 (CTRL, ALL_ON), (CMD, CLEAR)])
    s.operation(COUNT_START)
    s.arm()

    # Load
    sync_step = s.cursor
    wave.restart()
    s.figure(FIGURE_LOAD_BEGIN)
    s.write(CMD, START, at=record_tag(s, sync_step, s.cursor + 40))
    s.traffic(wave, 2100, sync_first=True, glitch_every=41, glitch_phase=20)
    s.figure(FIGURE_LOAD_END)
    s.idle(20)
    wait_record(s)

    # Counters and figures
    s.read(POINTS_TESTED, slot=SLOT_POINTS)
    s.read(CROSS_DROPPED, slot=SLOT_DROPPED)
    s.read(WINDOWS, slot=SLOT_WINDOWS)
    s.read(BIN_UPDATES, slot=SLOT_BIN_UPDATES)
    for figure in (FIGURE_POINTS, FIGURE_DROPPED, FIGURE_BIN_UPDATE, FIGURE_LATENCY):
        s.figure(figure)
    _, load_hits = hit_ratio(s)
    read_all(s, (CROSSINGS, HIT_WORDS, TRIGGERS, REC_WRITTEN, REC_DROPPED, TIE_SUM, TIE_COUNT,
                 NCO_FREQ_NOW, STATUS, IRQ_STATUS) + RESULTS)
    for lane in range(4):
        for k in (63, 64):
            s.read(histogram_address(lane, k))
    for b in (0, 63):
        s.read(frame_address(b))
        s.read(frame_address(b, upper=True))

    # Interrupts
    check_irq(s)
    s.write(IRQ_STATUS, 0xF)
    check_irq(s)
    loop_start = s.cursor
    s.check("about 50 triggers", lambda o: 40 <= sum(o.trigger[:loop_start]) <= 60)
    s.check("upper band hits in the load", lambda o: s.value(o, load_hits[1]) > 0)

    # Loop latency, after the load so that the power window stays as it is
    loop_latency(s)
    return s


# Four UI a word keep every point phase on a multiple of 1/4 UI while no
# crossing corrects the oscillator. Point 0 of a high word then sees the band
# at 2047, and after the late crossing's correction of 1/16 UI it sees -1025.
LOOP_BAND  = [(0, 2047), (3072, 2047), (4095, -2048)]
LOOP_LOW   = [-300] * 8
LOOP_EDGE  = [-300, -300, -300, 300, 300, 300, 300, 300]
LOOP_HIGH  = [300] * 8
LOOP_LEAD  = 20
LOOP_PHASE = (1 << 24) - (1 << 20)
LOOP_WORDS = 24


def loop_latency(s):
    """One crossing 1/4 UI late, whose correction makes every later word hit."""
    s.write_bound(2, LOOP_BAND)
    s.configure([(THRESHOLD, threshold(0, 40)), (NCO_FREQ, FREQUENCY_4G25), (LOOP_GAIN, loop_gain(2, 31)),
                 (MASK_CTRL, UPPER), (CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO), (CMD, CLEAR)])
    s.arm()
    s.add(LOOP_LOW, sync=True)
    s.constant(LOOP_LEAD, LOOP_LOW)
    crossing = s.cursor
    s.operation(LOOP_WORD)
    s.add(LOOP_EDGE)
    s.constant(LOOP_WORDS, LOOP_HIGH)
    s.idle(40)
    phase = s.read(NCO_PHASE)
    read_all(s, (NCO_FREQ_NOW, CROSSINGS, HIT_WORDS, TRIGGERS, POINTS_TESTED) + HITS)
    s.figure(FIGURE_LOOP, derive=lambda o: first_corrected(o, crossing) + OSCILLATOR_STAGE)
    s.check("one crossing, corrected by 1/16 UI",
            lambda o: o.model.counters.crossings == 1 and s.value(o, phase) == LOOP_PHASE)
    s.check("first corrected word the eighth after the crossing's, as S[n-7] enters phi0[n+1]",
            lambda o: first_corrected(o, crossing) == HISTORY + 1)
    s.check("every word from the first corrected one hits",
            lambda o: sum(o.trigger[crossing:]) == LOOP_WORDS + 1 - first_corrected(o, crossing))


def first_corrected(outcome, crossing):
    """Words from the crossing's word to the first whose trigger fires."""
    fired = [step for step in range(crossing, len(outcome.trigger)) if outcome.trigger[step]]
    return fired[0] - TIE_STAGE - crossing if fired else -1


def run_idle():
    """Clocks running and valid low, in the workload's configuration."""
    s = Scenario("idle")
    eye_mask(s)
    full_load_rate(s)
    s.configure([(THRESHOLD, threshold(0, 40)), (RECORD_LEN, 40), (IRQ_ENABLE, RECORD_DONE),
                 (CTRL, ALL_ON)])
    s.arm()
    sync_step = s.cursor
    s.figure(FIGURE_LOAD_BEGIN)
    s.write(CMD, START, at=record_tag(s, sync_step, s.cursor + 20))
    s.idle(1, sync_first=True)
    s.idle(1700)
    s.figure(FIGURE_LOAD_END)
    s.idle(20)
    wait_record(s)
    read_all(s, COUNTERS + (STATUS, IRQ_STATUS, NCO_FREQ_NOW) + RESULTS)
    s.read(frame_address(5))
    s.read(histogram_address(2, 64))
    check_irq(s)
    return s


def run_mask_alone():
    """Mask test and clock recovery alone on a 2 Gb/s pattern."""
    s = Scenario("mask_alone")
    wave = Signal(2.0, seed=23)
    eye_mask(s)
    s.configure([(THRESHOLD, threshold(-8, 120)), (NCO_FREQ, frequency(2.0)),
                 (CTRL, MASK_EN | CDR_EN | SYNC_NCO)])
    s.arm()
    wave.restart()
    s.figure(FIGURE_LOAD_BEGIN)
    s.traffic(wave, 2600, sync_first=True, invalid_every=500, invalid_phase=250)
    s.figure(FIGURE_LOAD_END)
    s.idle(40)
    read_all(s, (POINTS_TESTED, CROSSINGS, CROSS_DROPPED, HIT_WORDS, TRIGGERS, REC_WRITTEN,
                 BIN_UPDATES, TIE_COUNT, NCO_FREQ_NOW, STATUS, CTRL) + HITS)
    s.check("no trigger on a passing mask", lambda o: sum(o.trigger) == 0)
    return s


def run_cdr_lock():
    """Phase steps and a rate offset at 4 Gb/s, with lost words."""
    s = Scenario("cdr_lock")
    wave = Signal(4.0, seed=41, rate_ppm=200.0)
    eye_mask(s)
    full_load_rate(s)
    s.configure([(THRESHOLD, threshold(0, 40)), (RECORD_LEN, 16), (HIST_CFG, 0),
                 (CTRL, MASK_EN | CDR_EN | HIST_EN | SYNC_NCO)])
    s.arm()
    sync_step = s.cursor
    wave.restart()
    s.traffic(wave, 400, sync_first=True, invalid_every=500, invalid_phase=100)
    wave.step_phase(0.1)
    s.traffic(wave, 400, invalid_every=500, invalid_phase=200)
    wave.step_phase(-0.1)
    s.traffic(wave, 350, invalid_every=500, invalid_phase=300)
    s.write(CMD, START, at=record_tag(s, sync_step))
    s.traffic(wave, 900, invalid_every=500, invalid_phase=50)
    s.idle(40)
    wait_record(s, spectrum=False)
    read_all(s, (TIE_SUM, TIE_COUNT, CROSSINGS, CROSS_DROPPED, POINTS_TESTED, HIT_WORDS,
                 NCO_FREQ_NOW, WINDOWS, BIN_UPDATES, PJ_COUNT, FLOOR_LO, STATUS, IRQ_STATUS) + HITS)
    for k in range(60, 68):
        s.read(histogram_address(0, k))
    for k in (0, 63, 64, 127):
        s.read(histogram_address(1, k, upper=True))
        s.read(histogram_address(3, k))
    s.check("no trigger on a passing mask", lambda o: sum(o.trigger) == 0)
    s.check("histogram peak in bins 63 and 64", peak_in_centre)
    s.check("mean TIE of the record near zero", mean_tie_small)
    return s


def peak_in_centre(outcome):
    counts = outcome.model.jitter_unit.histograms[0]
    peak = max(range(128), key=lambda k: counts[k])
    return peak in (63, 64)


def mean_tie_small(outcome):
    counters = outcome.model.counters
    tie_sum = counters.tie_sum - (1 << 32) if counters.tie_sum >= 1 << 31 else counters.tie_sum
    return counters.tie_count > 0 and abs(tie_sum / counters.tie_count) < 4


def run_spectrum():
    """Periodic jitter: one tone, then eight tones, at a ratio of 100."""
    s = Scenario("spectrum")
    tone_bins = (8, 15, 22, 29, 36, 43, 50, 57)
    one_tone = tones([10], 0.05)
    eight_tones = tones(tone_bins, 0.032)
    wave = Signal(4.0, seed=53, tones=one_tone)
    full_load_rate(s)
    s.configure([(THRESHOLD, threshold(-10, 30)), (LOOP_GAIN, loop_gain(8, 19)), (HIST_CFG, 7),
                 (RECORD_LEN, 32), (IRQ_ENABLE, SPEC_DONE),
                 (CTRL, CDR_EN | SPEC_EN | SYNC_NCO)])
    s.barrier()

    # One tone
    sync_step = s.cursor
    tag = record_tag(s, sync_step, s.cursor + 40)
    s.write(CMD, START, at=tag)
    first, last = record_steps(tag, sync_step, 32)
    s.traffic(wave, last + 1 - s.cursor, sync_first=True)
    s.traffic(wave, 100)
    s.write(RECORD_LEN, 128, harmless=True)
    s.traffic(wave, 60)

    # Eight tones, back to back; trg_sync restarts the oscillator with the pattern
    sync_step = s.cursor
    wave.restart(tones=eight_tones)
    tag = record_tag(s, sync_step, last + 300)
    s.write(CMD, START, at=tag)
    s.poll(STATUS, FRAME_VALID, FRAME_VALID | FINISH_BUSY)
    read_all(s, (FLOOR_LO, FLOOR_HI, PJ_LO, PJ_HI, RJ_LO, RJ_HI))
    one_tone_bins = s.read(PJ_BINS_LO)
    read_all(s, (PJ_BINS_HI, PJ_COUNT))
    s.read(frame_address(10))
    s.read(frame_address(10, upper=True))
    s.read(STATUS, mask=STATE_MASK | FRAME_VALID | FINISH_BUSY | FRONT)
    first, last = record_steps(tag, sync_step, 128)
    s.traffic(wave, last + 1 - s.cursor, sync_first=True)
    s.idle(40)
    wait_record(s)
    eight_tone = {addr: s.read(addr) for addr in (STATUS, WINDOWS, BIN_UPDATES, TIE_COUNT) + RESULTS}
    for b in (4, 5, 12, 60):
        s.read(frame_address(b))
        s.read(frame_address(b, upper=True))
    for lane in range(4):
        s.read(histogram_address(lane, 64))
    check_irq(s)

    # One tone again, with a constant stretch and then a lost stretch of
    # 100 words each inside the record: five whole windows have no crossing
    # and update every bin with x = 0
    s.barrier()
    sync_step = s.cursor
    wave.restart(tones=one_tone)
    tag = record_tag(s, sync_step, s.cursor + 40)
    s.write(CMD, START, at=tag)
    first, last = record_steps(tag, sync_step, 128)
    s.traffic(wave, first + QUIET_START - s.cursor, sync_first=True)
    for _ in range(QUIET_WORDS):
        wave.skip()
        s.add(QUIET_LEVEL)
    for _ in range(QUIET_WORDS):
        wave.skip()
        s.add(valid=False)
    s.traffic(wave, last + 1 - s.cursor)

    # A readout of the eight-tone frame that straddles the swap of this
    # record: FRAME_SEQ read before and after it differs
    swap = last + RECORD_DONE_AFTER + FINISH_CYCLES
    before = s.read(FRAME_SEQ, at=last + 20)
    old_power = s.read(frame_address(10))
    s.read(frame_address(10, upper=True))
    s.idle(swap + SWAP_MARGIN - s.cursor)
    new_power = s.read(frame_address(10), at=swap + SWAP_MARGIN)
    s.read(frame_address(10, upper=True))
    after = s.read(FRAME_SEQ)
    s.idle(20)
    wait_record(s)

    # The results and a readout with no swap between two equal FRAME_SEQ
    unchanged = [s.read(FRAME_SEQ)]
    quiet = {addr: s.read(addr) for addr in (STATUS, WINDOWS, BIN_UPDATES, TIE_COUNT) + RESULTS}
    for b in (0, 10, 11, 40):
        s.read(frame_address(b))
        s.read(frame_address(b, upper=True))
    unchanged.append(s.read(FRAME_SEQ))
    s.check("one tone counted as periodic jitter", lambda o: s.value(o, one_tone_bins) >> 10 & 1)
    s.check("eight tones counted as periodic jitter",
            lambda o: all(periodic_bins(s, o, eight_tone) >> b & 1 for b in tone_bins))
    s.check("windows 11 to 15 without crossings, x = 0",
            lambda o: o.model.jitter_unit.means[11:16] == [0] * 5)
    s.check("one tone counted as periodic jitter across empty windows",
            lambda o: periodic_bins(s, o, quiet) == 1 << 10)
    s.check("FRAME_SEQ advances across a readout of two frames",
            lambda o: s.value(o, after) == (s.value(o, before) + 1) & 0xFFFF
            and s.value(o, new_power) != s.value(o, old_power))
    s.check("FRAME_SEQ equal around a readout without a swap",
            lambda o: s.value(o, unchanged[0]) == s.value(o, unchanged[1]) == s.value(o, after))
    return s


# Constant and lost stretches inside the third spectrum record
QUIET_START = 10 * 32 + 5
QUIET_WORDS = 100
QUIET_LEVEL = [300] * 8

# Frame reads stay this many cycles clear of the modelled swap on either side
SWAP_MARGIN = 80


def periodic_bins(s, outcome, reads):
    return s.value(outcome, reads[PJ_BINS_LO]) | s.value(outcome, reads[PJ_BINS_HI]) << 32


def tones(bins, amplitude):
    """Edge jitter at Goertzel bin frequencies, raised against the window mean's loss.

    Schroeder phases keep the peak of the sum low.
    """
    result = []
    for i, b in enumerate(bins):
        x = math.pi * (2 * b + 1) / 256
        result.append((amplitude * x / math.sin(x), GRADE.bin_frequency(b), math.pi * i * i / len(bins)))
    return tuple(result)


def run_apb_reset():
    """APB reset alone in mid-traffic, two records back to back."""
    s = Scenario("apb_reset")
    wave = Signal(4.0, seed=61)
    s.configure([(THRESHOLD, threshold(25, 60)), (RECORD_LEN, 24), (HIST_CFG, 1), (RATIO, 3),
                 (IRQ_ENABLE, RECORD_DONE), (CTRL, CDR_EN | HIST_EN | SPEC_EN | SYNC_NCO)])
    s.barrier()
    sync_step = s.cursor
    wave.restart()

    # First record, with a window cut short by a trg_sync that keeps the oscillator
    s.write(CTRL, CDR_EN | HIST_EN | SPEC_EN, at=s.cursor + 10, harmless=True)
    tag = record_tag(s, sync_step, s.cursor + 100)
    s.write(CMD, START, at=tag)
    first, _ = record_steps(tag, sync_step, 24)
    s.traffic(wave, 1, sync_first=True)
    s.traffic(wave, first + 6 * 32 + 20 - s.cursor)
    resync = s.cursor
    s.traffic(wave, 1, sync_first=True)
    last = resync + 17 * 32 - 1
    s.traffic(wave, last + 1 - s.cursor)
    done = last + 70

    # Second record while the first one finishes
    s.write(HIST_CFG, 4, at=done + 40, harmless=True)
    tag = record_tag(s, resync, done + 200)
    s.write(CMD, START, at=tag)
    s.poll(STATUS, FRAME_VALID, FRAME_VALID | FINISH_BUSY)
    read_all(s, (FLOOR_LO, PJ_BINS_LO, PJ_COUNT))
    s.read(frame_address(0))
    first, last = record_steps(tag, resync, 24)
    s.traffic(wave, last - 20 - s.cursor)

    # Histogram read from the first cycle after the record ends
    s.operation(READ_RETRY, addr=histogram_address(0, 64))
    s.operation(APB_RESET, addr=frame_address(7), hold=2, length=6)
    s.read(RECORD_LEN)
    check_irq(s)
    s.write(IRQ_STATUS, RECORD_DONE)
    check_irq(s)
    s.traffic(wave, 400)
    s.idle(20)
    wait_record(s)

    # Results of the second record and all four histograms
    read_all(s, (STATUS, WINDOWS, BIN_UPDATES, TIE_SUM, TIE_COUNT, IRQ_STATUS, POINTS_TESTED,
                 CROSSINGS) + RESULTS)
    for b in (0, 33):
        s.read(frame_address(b))
        s.read(frame_address(b, upper=True))
    for lane in range(4):
        for k in (0, 64, 127):
            s.read(histogram_address(lane, k))
            s.read(histogram_address(lane, k, upper=True))

    # A third record on lost words. A frame read that reaches the core as the
    # state copy begins waits for the frame memory; an APB reset in its access
    # phase drops it, and a write starts in the first cycle after the reset.
    # The read's late acknowledge must not complete the write.
    s.barrier()
    resync = s.cursor
    s.idle(1, sync_first=True)
    tag = record_tag(s, resync, s.cursor + 20)
    s.write(CMD, START, at=tag)
    _, last = record_steps(tag, resync, 24)
    s.idle(last + RECORD_DONE_AFTER - s.cursor)
    s.operation(APB_RESET, at=last + RECORD_DONE_AFTER - APB_RESET_LEAD, addr=frame_address(7),
                hold=0, length=1)
    s.write(THRESHOLD, threshold(-77, 33))
    s.read(THRESHOLD)
    s.idle(20)
    wait_record(s)
    read_all(s, (STATUS, WINDOWS, THRESHOLD))
    return s


# An APB reset operation started this many cycles before the state copy
# gets its read to the core about 9 cycles into the copy
APB_RESET_LEAD = 5


def run_core_reset():
    """Core reset alone: inside writes, in mid-traffic, and the first access after it."""
    s = Scenario("core_reset")
    word = [100, 220, 300, 250, 120, -40, -180, -280]
    old_vertex = 0x0ABC123
    new_vertex = 0x0123ABC
    eye_mask(s)
    s.write(vertex_address(1, 9), old_vertex)
    s.write(CTRL, CDR_EN | SYNC_NCO)
    s.barrier()

    # Control writes under reset pulses of 3, 8 and 40 cycles: the reset clears them
    for length in (3, 8, 40):
        for phase in (0, 2, 4, 7, 11, 17, 26, 38):
            s.operation(WRITE_RESET, addr=CTRL, data=MASK_EN | CDR_EN | HIST_EN, reset=(phase, length))
            s.constant(70 + phase + length, word)
            s.read(CTRL)
            s.barrier()
        for phase in (1, 9, 30):
            s.operation(WRITE_RESET, addr=CMD, data=ARM, reset=(phase, length))
            s.constant(70 + phase + length, word)
            s.read(STATUS)
            s.read(IRQ_STATUS)
            s.barrier()

    # Memory writes: the word is old or new
    for length, phase in ((3, 0), (3, 11), (8, 4), (8, 26), (40, 2), (40, 17)):
        s.operation(WRITE_RESET, addr=vertex_address(1, 9), data=new_vertex, reset=(phase, length))
        s.constant(70 + phase + length, word)
        s.operation(READ_OUTCOME, addr=vertex_address(1, 9), data=new_vertex)
        s.write(vertex_address(1, 9), old_vertex)
        s.barrier()

    # Resets from rst_n alone, and the first access after each
    for length, refused in ((3, False), (8, False), (40, True), (40, False)):
        s.constant(20, word)
        start = s.cursor
        if refused:
            s.read_error(ID, at=start + 15)
        for _ in range(length):
            s.add(word, reset_n=False)
        if refused:
            s.constant(40, word)
        else:
            s.operation(READ_EITHER, at=start + length + 3, addr=ID, expect=IDENTIFICATION, model=False)
            s.constant(4, word)
        s.read(ID)
        s.read(CTRL)
        s.constant(100, word)
        s.barrier()

    # Resets that the APB side misses, after the write has executed and while
    # its request is still raised: the refilled request synchronizer keeps
    # the core from executing the write a second time
    for length in (3, 4):
        s.idle(16)
        s.write(CTRL, CDR_EN | SYNC_NCO)
        s.barrier()
        s.operation(WRITE_RESET_UNSEEN, addr=CTRL, data=MASK_EN | CDR_EN | HIST_EN, reset=(0, length))
        s.constant(80, word)
        s.read(CTRL)
        s.barrier()
    s.operation(WRITE_RESET_UNSEEN, addr=CMD, data=START, reset=(0, 4))
    s.constant(80, word)
    s.read(STATUS)
    s.constant(200, word)
    s.read(STATUS)
    s.barrier()
    s.idle(20)
    read_all(s, (STATUS, POINTS_TESTED, CROSSINGS, IRQ_STATUS, NCO_FREQ_NOW, vertex_address(1, 9))
             + HITS)

    # Hit counters in mid-traffic, then cleared by a reset from rst_n
    s.write_bound(2, [(0, RESET_BAND)])
    s.write_bound(3, [(0, -RESET_BAND)])
    s.write(CTRL, MASK_EN | CDR_EN | SYNC_NCO)
    s.arm()
    s.add(word, sync=True)
    s.constant(RESET_HIT_WORDS - 1, word)
    s.idle(20)
    counted = [s.read(addr) for addr in (POINTS_TESTED, HIT_WORDS) + HITS]
    s.barrier()
    s.constant(20, word)
    for _ in range(12):
        s.add(word, reset_n=False)
    s.constant(40, word)
    cleared = [s.read(addr) for addr in HITS + (POINTS_TESTED, HIT_WORDS)]
    s.constant(100, word)
    s.barrier()
    s.check("every hit counter counts before the reset",
            lambda o: all(s.value(o, read) for read in counted))
    s.check("every hit counter reads 0 after the reset",
            lambda o: not any(s.value(o, read) for read in cleared))
    return s


# Bands close enough to the word's extremes that each condition hits
RESET_HIT_WORDS = 120
RESET_BAND      = 240


def run_reset_trigger():
    """Core reset just before a trigger, then full load after a reset."""
    s = Scenario("reset_trigger")
    wave = Signal(2.0, seed=71)
    mask_alone = [(THRESHOLD, threshold(0, 40)), (NCO_FREQ, frequency(2.0)), (HOLDOFF, 2),
                  (CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)]
    eye_mask(s)

    # rst_n falls 1 to 6 cycles before a hit word's trigger
    for lead in (1, 2, 3, 4, 6):
        s.configure(mask_alone)
        s.arm()
        wave.restart()
        hits = s.traffic(wave, 130, sync_first=True, glitch_every=29, glitch_phase=7,
                         glitch_kind="lower")
        trigger = hits[-1] + 10
        s.traffic(wave, trigger - lead - s.cursor)
        s.check("trigger %d cycles after rst_n falls %s" % (lead, "fires" if lead < 3 else "is held"),
                lambda o, trigger=trigger, lead=lead: o.trigger[trigger] == (1 if lead < 3 else 0))
        for _ in range(12):
            s.add(wave.word(), reset_n=False)
        s.traffic(wave, 24)
        s.idle(16)
        s.read(CTRL)
        s.read(STATUS)

    # Full load after a reset in the mask-alone load; timestamps count from the reset
    s.configure(mask_alone)
    s.arm()
    wave.restart()
    s.traffic(wave, 200, sync_first=True, glitch_every=29, glitch_phase=11)
    for i in range(40):
        s.add(wave.word(), reset_n=False, sync=i == 20)
    released = s.cursor + 3
    s.traffic(wave, 30)
    s.idle(16)
    s.configure([(THRESHOLD, threshold(-20, 70)), (RECORD_LEN, 16), (IRQ_ENABLE, RECORD_DONE),
                 (HIST_CFG, 7), (NCO_FREQ, FREQUENCY_4G25), (CTRL, ALL_ON), (CMD, ARM)])
    s.idle(s.latest_end() + 2000 - s.cursor)
    wave = Signal(4.25, seed=73)
    tag = record_tag(s, released, s.cursor + 20)
    s.write(CMD, START, at=tag)
    _, last = record_steps(tag, released, 16)
    s.traffic(wave, last + 40 - s.cursor, glitch_every=19, glitch_phase=9, glitch_kind="eye",
              ready=ready_pattern(12))
    s.idle(20)
    wait_record(s)
    read_all(s, (STATUS, HIT_WORDS, TRIGGERS, REC_WRITTEN, POINTS_TESTED, WINDOWS, BIN_UPDATES,
                 TIE_COUNT, IRQ_STATUS) + RESULTS + HITS)
    s.read(histogram_address(0, 64))
    return s


def run_mask_bounds():
    """Steep bounds, each mask condition, hold-off and arming errors."""
    s = Scenario("mask_bounds")
    wave = Signal(4.0, seed=83)
    s.write_bound(0, STEEP_TOP)
    s.write_bound(1, STEEP_BOTTOM)
    s.write_bound(2, STEEP_UPPER)
    s.write_bound(3, STEEP_LOWER)
    full_load_rate(s)
    s.configure([(THRESHOLD, threshold(0, 40)), (MASK_CTRL, 1),
                 (CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)])

    # Arming: a second ARM, status and a vertex read while it runs
    s.write(CMD, ARM)
    s.write_error(CMD, ARM, model=False)
    s.read(STATUS, expect=ARMING, mask=ARMED | ARMING, model=False)
    s.read(vertex_address(2, 3))
    s.poll_stall(STATUS, ARMED, ARMED | ARMING)
    wave.restart()
    s.traffic(wave, 1, sync_first=True)

    # Conditions and hold-off, changed in gaps of lost words. The hit
    # counters of each stretch are read in the gap after it.
    phase_reads = []
    for control, holdoff in PHASE_CONTROLS:
        s.write(MASK_CTRL, control, at=s.cursor + 4)
        s.write(HOLDOFF, holdoff)
        phase_reads.append([s.read(addr) for addr in (POINTS_TESTED,) + HITS][1:])
        for _ in range(PHASE_GAP):
            wave.skip()
            s.add(valid=False)
        s.traffic(wave, 130)
        if control == 7:
            for samples in SATURATING:
                wave.skip()
                s.add(samples)
        s.traffic(wave, 130)
    s.idle(300)
    read_all(s, (POINTS_TESTED, HIT_WORDS, TRIGGERS, REC_WRITTEN, REC_DROPPED, MASK_CTRL, HOLDOFF,
                 IRQ_STATUS))
    phase_reads.append(hit_ratio(s)[1])
    for bound in range(4):
        s.read(vertex_address(bound, 1))

    # Bands inside the eye. The same words pass with every condition on, with
    # the eye off and with the bands off; every point meets at least one
    # condition, and points between a band and the eye's edge meet two.
    s.write_bound(0, [(0, OVERLAP_TOP)])
    s.write_bound(1, [(0, -OVERLAP_TOP)])
    s.write_bound(2, [(0, OVERLAP_BAND)])
    s.write_bound(3, [(0, -OVERLAP_BAND)])
    s.configure([(CMD, CLEAR)])
    s.arm()
    overlap_reads = [[s.read(addr) for addr in (POINTS_TESTED,) + HITS]]
    held_reads = []
    for control in OVERLAP_CONTROLS:
        s.write(MASK_CTRL, control)
        s.barrier()
        for index, samples in enumerate(OVERLAP_WORDS):
            s.add(samples, sync=index == 0)
        s.idle(40)
        held_reads.append([s.read(addr) for addr in HITS])
        overlap_reads.append([s.read(addr) for addr in (POINTS_TESTED,) + HITS])

    # Bursts in sustained traffic that hits eye and upper at every point:
    # whenever the burst executes, both copies equal POINTS_TESTED. The
    # CLEAR after each burst lands on the traffic as well.
    s.configure([(MASK_CTRL, EYE | UPPER | LOWER), (CMD, CLEAR)])
    s.barrier()
    s.add(OVERLAP_WORDS[0], sync=True)
    for words in BURST_WORDS:
        s.constant(words, OVERLAP_WORDS[0])
        hit_ratio(s, mask=0)
        s.figure(FIGURE_HIT_EQUAL, expect=EYE | UPPER)
        s.write(CMD, CLEAR)
    s.constant(BURST_WORDS[-1], OVERLAP_WORDS[0])
    s.idle(40)
    s.barrier()

    # Bands crossed inside the eye, so that every used point meets all three
    # conditions. A word enters the four counters at one edge, so each copy
    # equals POINTS_TESTED wherever the burst and the CLEARs land. The first
    # burst follows a CLEAR with no word in flight, where a counter that
    # takes its words an edge late or early falls behind or runs ahead, and
    # the others follow a CLEAR on the traffic. Records are off, because
    # every word hits.
    s.write_bound(2, [(0, -CROSSED_BAND)])
    s.write_bound(3, [(0, CROSSED_BAND)])
    s.configure([(CTRL, MASK_EN | CDR_EN | SYNC_NCO), (CMD, CLEAR)])
    s.arm()
    s.add(CROSSED_WORD, sync=True)
    crossed_bursts = []
    for words in CROSSED_STRETCHES:
        crossed_traffic(s, words)
        crossed_bursts.append(hit_ratio(s, mask=0))
        s.figure(FIGURE_HIT_EQUAL, expect=EYE | UPPER | LOWER)
        s.write(CMD, CLEAR)
    crossed_traffic(s, CROSSED_STRETCHES[-1])
    s.idle(40)
    s.write(CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)
    s.barrier()

    # Bounds of 16 vertices. The top has no last flag, so vertex 15 ends it,
    # and the bottom flags vertex 15. Their first and last vertices alone
    # would close the eye, so every eye hit rests on the vertices between.
    # The six-vertex eye is then armed over them, and vertices 6 to 15 of
    # the long bounds, left in the memory, must be ignored.
    long_hits = []
    for top, bottom, flagged in ((LONG_TOP, LONG_BOTTOM, False), (EYE_TOP, EYE_BOTTOM, True)):
        s.write_bound(0, top, flagged=flagged)
        s.write_bound(1, bottom)
        s.configure([(MASK_CTRL, EYE), (HOLDOFF, 0), (CMD, CLEAR)])
        s.arm()
        wave.restart()
        s.traffic(wave, LONG_WORDS, sync_first=True, glitch_every=LONG_GLITCH_EVERY, glitch_kind="eye")
        s.idle(40)
        read_all(s, (POINTS_TESTED, HIT_WORDS, TRIGGERS, REC_WRITTEN))
        long_hits.append(s.read(HITS_EYE))
    s.barrier()

    # Point 15 before a lost word. With no crossing since trg_sync the phases
    # are fixed, and point 15 of word 1 lies at 0.294 UI, inside the eye.
    # Before a lost word it reads 61 on a rising edge and must not hit, nor
    # end a crossing at the threshold of 50; before a valid word it hits.
    s.write_bound(0, SQUARE_TOP)
    s.write_bound(1, SQUARE_BOTTOM)
    standard_phases(s)
    s.configure([(THRESHOLD, threshold(50, 40)), (MASK_CTRL, 1), (HOLDOFF, 0), (CMD, CLEAR)])
    s.arm()
    s.add(LOW_WORD, sync=True)
    s.add(RISING_WORD)
    s.idle(40)
    read_all(s, (POINTS_TESTED, CROSSINGS, HIT_WORDS, TRIGGERS, REC_WRITTEN) + HITS)
    s.barrier()
    s.add(LOW_WORD, sync=True)
    s.add(RISING_WORD)
    s.add(HIGH_WORD)
    s.idle(40)
    read_all(s, (POINTS_TESTED, CROSSINGS, HIT_WORDS, TRIGGERS, REC_WRITTEN) + HITS)

    # Hits decided by the range pre-test. Flat bounds put every amplitude
    # outside each bound's range, so no segment compare is used. Each
    # condition hits once at every point index, at that point alone.
    s.write_bound(0, [(0, DECIDED_TOP)])
    s.write_bound(1, [(0, -DECIDED_TOP)])
    s.write_bound(2, [(0, DECIDED_BAND)])
    s.write_bound(3, [(0, -DECIDED_BAND)])
    s.configure([(MASK_CTRL, 7), (HOLDOFF, 0), (CMD, CLEAR)])
    s.arm()
    s.idle(1, sync_first=True)
    for condition in DECIDED_CONDITIONS:
        for k in range(16):
            for samples in decided_words(condition, k):
                s.add(samples)

            # A lost word between stretches that end and begin at different
            # levels, since a jump across a word boundary puts a midpoint in the eye
            s.add(valid=False)
    s.idle(40)
    read_all(s, (POINTS_TESTED, HIT_WORDS, TRIGGERS, REC_WRITTEN, REC_DROPPED))
    decided = [s.read(addr) for addr in HITS]
    s.check("at least 300 records", lambda o: len(o.records) >= 300)
    s.check("hit counters move only for enabled conditions, and each one moves",
            lambda o: phase_counts(s, o, phase_reads))
    s.check("16 decided hits of each condition",
            lambda o: [s.value(o, read) for read in decided] == [16] * 3)
    s.check("overlapping bounds count a point in two counters, and not while disabled",
            lambda o: overlap_counts(s, o, overlap_reads))
    s.check("crossed bands: every tested point hits all three conditions",
            lambda o: all(s.value(o, points)
                          and [s.value(o, read) for read in hits] == [s.value(o, points)] * 3
                          for points, hits in crossed_bursts))
    s.check("HITS reads between POINTS_TESTED reads return the earlier copies",
            lambda o: all([s.value(o, read) for read in held] == [s.value(o, read) for read in copy[1:]]
                          for held, copy in zip(held_reads, overlap_reads)))
    s.check("steep segments, vertices on and off the breakpoints", steep_coverage)
    s.check("eye hits with bounds of 16 vertices and with six vertices over them",
            lambda o: all(s.value(o, read) for read in long_hits))
    s.check("the first and last vertices of the long bounds close the eye", long_chord_closed)
    s.check("point 15 at 61 in the eye, hit only before a valid word", point_15_records)
    s.check("a hit by each condition at every point, decided by the pre-test", decided_records)
    return s


# Stretches of the condition phases, each after a gap of lost words long
# enough for its writes and the reads of the stretch before it
PHASE_CONTROLS = ((1, 0), (2, 5), (4, 37), (7, 1), (3, 0), (6, 300), (0, 0))
PHASE_GAP      = 420


def phase_counts(s, outcome, reads):
    """Reads in the gap after each stretch: counters of disabled conditions hold."""
    moved = [False] * 3
    for (control, _), before, after in zip(PHASE_CONTROLS, reads, reads[1:]):
        for condition, delta in enumerate(hit_deltas(s, outcome, before, after)):
            if not control >> condition & 1 and delta:
                return False
            moved[condition] |= delta > 0
    return all(moved)


# Flat bounds with the bands inside the eye, and words at every level
OVERLAP_TOP      = 100
OVERLAP_BAND     = 50
OVERLAP_CONTROLS = (EYE | UPPER | LOWER, UPPER | LOWER, EYE)
OVERLAP_WORDS    = ([75] * 8, [75] * 8, [-75] * 8, [-75] * 8, [0] * 8, [200] * 8, [-300] * 8)
BURST_WORDS      = (30, 420)


def overlap_counts(s, outcome, reads):
    """Every point hits in the first pass, so the counts exceed the points;
    the later passes repeat it and leave their disabled counters alone."""
    passes = [hit_deltas(s, outcome, before, after) for before, after in zip(reads, reads[1:])]
    points, eye, upper, lower = passes[0]
    if not (eye and upper and lower and eye + upper + lower > points):
        return False
    if any(other[0] != points for other in passes[1:]):
        return False
    return passes[1][1:] == [0, upper, lower] and passes[2][1:] == [eye, 0, 0]


# The upper band below the lower one, both inside the eye of the overlap
# section, so that a point at 0 is in the eye, above the upper band and
# below the lower one. A lost word every 47 steps adds words of 15 points.
CROSSED_BAND      = 50
CROSSED_WORD      = [0] * 8
CROSSED_STRETCHES = (30, 420, 420)
CROSSED_LOST      = 47


def crossed_traffic(s, words):
    for _ in range(words):
        if s.cursor % CROSSED_LOST == 0:
            s.add(valid=False)
        else:
            s.add(CROSSED_WORD)


# The eye of EYE_TOP and EYE_BOTTOM drawn with 16 vertices each, and eye
# glitches in a stretch of 4 Gb/s traffic
LONG_TOP    = [(0, -100), (256, -60), (512, -20), (768, 20), (1024, 50), (1300, 80), (1600, 110),
               (1900, 115), (2200, 115), (2500, 110), (2800, 80), (3072, 50), (3328, 20),
               (3584, -20), (3840, -60), (4095, -100)]
LONG_BOTTOM = [(phase, -amplitude) for phase, amplitude in LONG_TOP]
LONG_WORDS        = 160
LONG_GLITCH_EVERY = 5


def long_chord_closed(outcome):
    """Breakpoints of a long bound taken from its vertices 0 and 15 alone
    leave no eye, so a hit of the long eye needs the other vertices."""
    top = breakpoints(vertex_words([LONG_TOP[0], LONG_TOP[-1]]) + [0] * 14, SEGMENTS)
    bottom = breakpoints(vertex_words([LONG_BOTTOM[0], LONG_BOTTOM[-1]]) + [0] * 14, SEGMENTS)
    return len(LONG_TOP) == 16 and all(t <= b for t, b in zip(top, bottom))


# An eye of +/-150 from 0.25 to 0.75 UI; outside it the bounds cross
SQUARE_TOP    = [(0, -2048), (1024, 150), (3072, 150), (4095, -2048)]
SQUARE_BOTTOM = [(0, 2047), (1024, -150), (3072, -150), (4095, 2047)]

# A rising edge at the end of word 1, and a high word after it
LOW_WORD    = [-300] * 8
RISING_WORD = [-300] * 7 + [40]
HIGH_WORD   = [40, 40, 300, 300, 300, 300, 300, 300]


def standard_phases(s):
    """The standard grade's NCO_FREQ for fixed words drawn at its point phases.

    At the fast grade's 4 Gb/s value point 14 of the rising word lies at
    0.25 UI, on the eye's edge, and would hit ahead of point 15.
    """
    if frequency(4.0) != NCO_RESET:
        s.write(NCO_FREQ, NCO_RESET)


# Flat bounds and the levels around a hit that the pre-test decides
DECIDED_TOP        = 100
DECIDED_BAND       = 400
DECIDED_LEVEL      = 300
DECIDED_CONDITIONS = (EYE, UPPER, LOWER)
DECIDED_HITS       = 16 * len(DECIDED_CONDITIONS)


def decided_words(condition, k):
    """Three words whose middle one hits at point k alone.

    An eye midpoint lies on a step from +300 to -300. A band midpoint
    overshoots two samples on the band, which do not hit themselves.
    """
    sign = -1 if condition == LOWER else 1
    samples = [sign * DECIDED_LEVEL] * 24
    i = 8 + k // 2
    if condition == EYE and k % 2 == 0:
        samples[i] = 0
    elif condition == EYE:
        samples[i + 1:] = [-DECIDED_LEVEL] * (23 - i)
    elif k % 2 == 0:
        samples[i] = sign * (DECIDED_BAND + 50)
    else:
        samples[i:i + 2] = [sign * DECIDED_BAND] * 2
    return samples[0:8], samples[8:16], samples[16:24]


def decided_records(outcome):
    """The last 48 records hit at point k alone, by one condition, with an
    amplitude outside the range of every bound that the condition uses."""
    records = outcome.records[-DECIDED_HITS:]
    armed = outcome.model.armed_mask
    inside = {EYE: lambda a: armed.maximum[1] < a < armed.minimum[0],
              UPPER: lambda a: a > armed.maximum[2],
              LOWER: lambda a: a < armed.minimum[3]}
    for index, record in enumerate(records):
        condition = DECIDED_CONDITIONS[index // 16]
        amplitude = (record >> 48) & 0x3FF
        amplitude -= (amplitude & 0x200) << 1
        if (record >> 32) & 15 != index % 16 or (record >> 36) & 7 != condition:
            return False
        if (record >> 40) & 31 != 1 or not inside[condition](amplitude):
            return False
    return len(records) == DECIDED_HITS


def point_15_records(outcome):
    """Word 1 before a lost word leaves no record; before a valid word its
    first hit point is point 15 at 61, the same amplitude."""
    lost = interpolate(tuple(LOW_WORD), tuple(RISING_WORD), None)[15]
    kept = interpolate(tuple(LOW_WORD), tuple(RISING_WORD), tuple(HIGH_WORD))[15]
    records = outcome.records[-4 - DECIDED_HITS:-DECIDED_HITS]
    rising = [record for record in records if record & 0xFFFFFFFF == 1]
    if lost != 61 or kept != 61 or len(rising) != 1:
        return False
    record = rising[0]
    return (record >> 32) & 15 == 15 and (record >> 48) & 0x3FF == 61 and (record >> 36) & 7 == 1


def steep_coverage(outcome):
    """Every steep bound has a segment of slope 1,000 or more and a
    breakpoint interpolated between vertices; some vertices sit on breakpoints."""
    positions = [j * 4096 // SEGMENTS for j in range(SEGMENTS + 1)]
    on = 0

    # Expanded here, since the run arms other bounds after them
    for vertices in (STEEP_TOP, STEEP_BOTTOM, STEEP_UPPER, STEEP_LOWER):
        values = breakpoints(vertex_words(vertices) + [0] * (16 - len(vertices)), SEGMENTS)
        phases = [phase for phase, _ in vertices]
        on += sum(1 for phase in phases if phase in positions)
        if max(abs(values[j + 1] - values[j]) for j in range(SEGMENTS)) < 1000:
            return False
        if not any(phases[i] < position < phases[i + 1]
                   for position in positions for i in range(len(phases) - 1)):
            return False
    return on > 0


def run_record_burst():
    """Bursts of hit words, with the controller ready, not ready and in between."""
    s = Scenario("record_burst")
    word = [150, 40, -90, -200, -60, 70, 180, 90]
    eye_mask(s)
    s.write_bound(2, [(0, -600)])
    s.configure([(MASK_CTRL, 2), (HOLDOFF, 100), (IRQ_ENABLE, REC_DROP),
                 (CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)])
    s.arm()
    s.idle(1, sync_first=True)

    # Ready high: every record leaves
    s.constant(300, word)
    s.idle(40)
    read_all(s, (REC_WRITTEN, REC_DROPPED, HIT_WORDS, TRIGGERS, IRQ_STATUS))
    check_irq(s)
    s.barrier()

    # Ready low: 257 kept, the rest dropped and counted
    s.idle(10, ready=False, sync_first=True)
    s.constant(300, word, ready=False)
    s.idle(30, ready=False)
    s.idle(700)
    s.constant(5, word)
    s.idle(40)
    read_all(s, (REC_WRITTEN, REC_DROPPED, HIT_WORDS, TRIGGERS, IRQ_STATUS))
    check_irq(s)
    s.write(IRQ_STATUS, REC_DROP)
    check_irq(s)
    s.read(IRQ_STATUS)

    # Ready on and off: the FIFO fills part way and drains in order
    s.barrier()
    s.idle(1, sync_first=True)
    toggling = ready_pattern(6)
    for _ in range(120):
        s.add(word, ready=toggling(s.cursor))
    for _ in range(500):
        s.add(valid=False, ready=toggling(s.cursor))
    s.idle(40)
    read_all(s, (REC_WRITTEN, REC_DROPPED, HIT_WORDS))

    # Records off, then counters cleared
    s.write(CTRL, MASK_EN | CDR_EN | SYNC_NCO)
    s.barrier()
    s.constant(40, word)
    s.idle(40)
    read_all(s, (REC_WRITTEN, HIT_WORDS, TRIGGERS))
    s.write(CTRL, MASK_EN | REC_EN)
    s.barrier()
    s.constant(40, word)
    s.idle(40)
    read_all(s, (REC_WRITTEN, HIT_WORDS, POINTS_TESTED, CROSSINGS) + HITS)
    s.write(CMD, CLEAR)
    read_all(s, (REC_WRITTEN, REC_DROPPED, HIT_WORDS, TRIGGERS, POINTS_TESTED, CROSSINGS) + HITS)

    # Ready rises with the output register full and ten records behind it,
    # as 100 more arrive one a cycle: writes keep the port, none is lost.
    # Point 15 of these words never hits, so a lost word after them changes
    # no record.
    s.write_bound(2, [(0, 100)])
    s.write(CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)
    s.arm()
    s.idle(1, sync_first=True)
    for i in range(HELD_BURST):
        s.add(EDGE_WORD, ready=i > 20)
    s.idle(600)
    read_all(s, (REC_WRITTEN, REC_DROPPED, IRQ_STATUS))

    # The same start with a longer burst: the macro fills, and then one
    # record in two is dropped until the burst ends
    s.write(CMD, CLEAR)
    s.barrier()
    s.idle(1, sync_first=True)
    for i in range(LONG_BURST):
        s.add(EDGE_WORD, ready=i > 20)
    s.idle(800)
    read_all(s, (REC_WRITTEN, REC_DROPPED, HIT_WORDS, IRQ_STATUS))
    s.check("300, 262 and 120 records, then the held and the long burst", burst_records)
    return s


# Hit words of the last two record_burst phases. Above a band at 100 the
# edge word hits at points 0 to 6 only, with or without a valid next word.
EDGE_WORD       = [300, 300, 300, 300, -300, -300, -300, -300]
HELD_BURST      = 111
LONG_BURST      = 400
EARLIER_RECORDS = 300 + 257 + 5 + 120


def burst_records(outcome):
    """The held burst delivers all its records in order; the long one keeps
    its order, loses records only once the path holds 257, and flags the loss."""
    records = outcome.records
    held = records[EARLIER_RECORDS:EARLIER_RECORDS + HELD_BURST]
    long_burst = records[EARLIER_RECORDS + HELD_BURST:]
    if [record & 0xFFFFFFFF for record in held] != list(range(1, HELD_BURST + 1)):
        return False
    if any(record >> 39 & 1 for record in held):
        return False
    stamps = [record & 0xFFFFFFFF for record in long_burst]
    if stamps != sorted(set(stamps)) or len(stamps) + outcome.model.counters.record_dropped != LONG_BURST:
        return False
    first_gap = next((i for i in range(len(stamps)) if stamps[i] != i + 1), None)
    return first_gap is not None and first_gap >= 257 and long_burst[first_gap] >> 39 & 1 == 1


def run_registers():
    """Reset values, fields, errors, interrupts and a short record."""
    s = Scenario("registers")
    settings = (CTRL, IRQ_ENABLE, THRESHOLD, NCO_FREQ, LOOP_GAIN, HIST_CFG, RECORD_LEN, RATIO,
                HOLDOFF, MASK_CTRL)

    # Reset values
    read_all(s, (ID, CMD, STATUS, IRQ_STATUS) + settings + COUNTERS
             + (NCO_PHASE, NCO_FREQ_NOW) + RESULTS + (FRAME_SEQ,))

    # Writable fields
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0x00000000):
        for addr in settings:
            s.write(addr, pattern)
            s.read(addr)
    s.write(POINTS_TESTED, 0xFFFFFFFF)
    s.write(ID, 0)
    s.write(FRAME_SEQ, 0xFFFF)
    for addr in HITS:
        s.write(addr, 0xFFFFFFFF)
    read_all(s, (POINTS_TESTED, ID, FRAME_SEQ) + HITS)
    s.write(vertex_address(3, 15), 0xFFFFFFFF)
    s.write(vertex_address(0, 0), 0x5A5A5A5A)
    read_all(s, (vertex_address(3, 15), vertex_address(0, 0)))

    # Refused transfers
    for addr in (0x0500, 0x07FC, 0x0800, 0x0FFC, 0x2200, 0x3000, 0x4000, 0x8000, 0xFFFC):
        s.read_error(addr)
        s.write_error(addr, 0x1)
    s.write_error(histogram_address(1, 3), 0x1)
    s.write_error(frame_address(2), 0x1)
    s.read_error(histogram_address(0, 0))
    s.read_error(frame_address(0))

    # Interrupts and a short record
    s.configure([(RECORD_LEN, 5), (CTRL, SPEC_EN | HIST_EN), (IRQ_ENABLE, ARM_DONE)])
    for b in range(4):
        s.write(vertex_address(b, 0), 1 << 24)
    s.arm()
    s.read(IRQ_STATUS)
    check_irq(s)
    s.write(IRQ_ENABLE, RECORD_DONE | SPEC_DONE)
    check_irq(s)
    s.write(IRQ_STATUS, ARM_DONE)
    s.read(IRQ_STATUS)
    s.write(CMD, START)
    s.write_error(CMD, START)
    s.read_error(histogram_address(2, 9))
    s.barrier()
    s.idle(160, sync_first=True)
    s.write_error(CMD, START | ARM)
    s.read(STATUS, mask=STATE_MASK)
    s.read(IRQ_STATUS)
    s.idle(500)
    wait_record(s)
    read_all(s, (STATUS, IRQ_STATUS, WINDOWS, BIN_UPDATES, TIE_COUNT, FLOOR_LO, PJ_COUNT))
    check_irq(s)
    s.write(IRQ_STATUS, RECORD_DONE)
    check_irq(s)
    s.write(IRQ_STATUS, SPEC_DONE)
    check_irq(s)
    for lane in range(4):
        s.read(histogram_address(lane, 64 + lane))
        s.read(histogram_address(lane, 127 - lane, upper=True))
    s.read(frame_address(63))
    s.write(CMD, CLEAR | START)
    s.read(STATUS)

    # Registers that read 0
    for addr in (0x038, 0x03C, 0x0A8, 0x200, 0x3FC):
        s.write(addr, 0xFFFFFFFF)
        s.read(addr)

    # Oscillator phase held by four UI a word: one late crossing moves it once
    s.barrier()
    s.configure([(NCO_FREQ, FREQUENCY_4G25), (LOOP_GAIN, loop_gain(2, 31)),
                 (THRESHOLD, threshold(0, 40)), (CTRL, CDR_EN | SYNC_NCO)])
    s.barrier()
    low = [-300] * 8
    s.constant(1, low)
    s.steps[-1] = (s.steps[-1][0] | FLAG_SYNC, s.steps[-1][1])
    s.constant(20, low)
    s.constant(1, [-300, -300, -300, 300, 300, 300, 300, 300])
    s.constant(40, [300] * 8)
    s.idle(20)
    phase = s.read(NCO_PHASE)
    read_all(s, (NCO_FREQ_NOW, CROSSINGS))

    # Eight crossings a word: four timed, four dropped
    s.barrier()
    s.constant(1, [300] * 8)
    for _ in range(6):
        s.constant(1, [300, -300] * 4)
    s.idle(30)
    read_all(s, (CROSSINGS, CROSS_DROPPED))

    # Midpoints exactly on the threshold, without hysteresis: point 15 is low
    # and arms the rise, yet the next word's point 0 above it is no candidate.
    # At seven eighths of a UI a point every TIE is positive, so the frequency
    # holds and the phase reads the same whenever the read executes.
    s.configure([(THRESHOLD, threshold(EXACT_LEVEL, 0)), (NCO_FREQ, 0xE00000),
                 (LOOP_GAIN, loop_gain(15, 31))])
    s.barrier()
    s.add(EXACT_WORDS[0], sync=True)
    for i in range(1, 24):
        s.add(EXACT_WORDS[i % 4])
    s.idle(30)
    exact_phase = s.read(NCO_PHASE)
    read_all(s, (NCO_FREQ_NOW, CROSSINGS, CROSS_DROPPED))

    # Hit counters: START keeps them and CLEAR clears them. The flat bounds at
    # 0 make every point above 0 an upper hit and every point below a lower hit.
    wait_record(s, spectrum=False)
    s.configure([(MASK_CTRL, UPPER | LOWER), (CTRL, MASK_EN | CDR_EN | SYNC_NCO)])
    s.barrier()
    s.add(EXACT_WORDS[0], sync=True)
    for i in range(1, 24):
        s.add(EXACT_WORDS[i % 4])
    s.idle(30)
    counted = [s.read(addr) for addr in (POINTS_TESTED,) + HITS]
    s.write(CMD, START)
    kept = [s.read(addr) for addr in HITS + (POINTS_TESTED,) + HITS]
    s.write(CMD, CLEAR)
    cleared = [s.read(addr) for addr in HITS + (POINTS_TESTED,) + HITS]

    # Reads at POINTS_TESTED's offset that end with pslverr, outside the
    # regions, take no copy, and nor do reads of it in the register pages
    # without registers, whose value is not compared. The copies stay those
    # of the last POINTS_TESTED read while the counters have moved on.
    s.barrier()
    exact_stretch(s)
    copied = [s.read(addr) for addr in (POINTS_TESTED,) + HITS]
    s.barrier()
    exact_stretch(s)
    for addr in REFUSED_ALIASES:
        s.read_error(addr)
    read_all(s, PAGE_ALIASES, mask=0)
    held = [s.read(addr) for addr in HITS]
    recopied = [s.read(addr) for addr in (POINTS_TESTED,) + HITS]
    s.check("upper and lower hits kept by START and cleared by CLEAR",
            lambda o: all(s.value(o, counted[index]) for index in (0, 2, 3))
            and [s.value(o, read) for read in kept] == [s.value(o, read) for read in counted[1:]
                                                         + counted]
            and not any(s.value(o, read) for read in cleared))
    s.check("copies held across refused and aliased reads, then taken again",
            lambda o: [s.value(o, read) for read in held] == [s.value(o, read) for read in copied[1:]]
            and [s.value(o, read) for read in recopied] == [2 * s.value(o, read) for read in copied]
            and s.value(o, copied[2]) and s.value(o, copied[3]))
    s.check("NCO_PHASE moved and held", lambda o: s.value(o, phase) != 0)
    s.check("point 15 on the threshold before a higher point 0", exact_midpoints)
    s.check("NCO_PHASE moved by the exact-threshold words", lambda o: s.value(o, exact_phase) != 0)
    return s


# Low words end on EXACT_LEVEL by a midpoint, with point 14 below it in the
# first and above it in the third; each high word starts above the level.
EXACT_LEVEL = 64
EXACT_WORDS = ([-200, -200, -200, -200, -200, -200, 0, 40],
               [90, 150, 300, 300, 300, 300, 300, 300],
               [-200, -200, 120, 120, 120, 120, 120, 70],
               [70, 120, 300, 300, 300, 300, 300, 300])


# Addresses with POINTS_TESTED's offset in bits 7:0, outside the regions
# and in the register region
REFUSED_ALIASES = (0x0540, 0x0840, 0x2240, 0x4040, 0xC040)
PAGE_ALIASES    = (0x0140, 0x0240, 0x0340)


def exact_stretch(s):
    """24 exact-threshold words from trg_sync, then idle words to let them count."""
    s.add(EXACT_WORDS[0], sync=True)
    for i in range(1, 24):
        s.add(EXACT_WORDS[i % 4])
    s.idle(30)


def exact_midpoints(outcome):
    for low in (0, 2):
        before, word, after = (tuple(EXACT_WORDS[(low + k) % 4]) for k in (-1, 0, 1))
        if interpolate(before, word, after)[15] != EXACT_LEVEL or after[0] <= EXACT_LEVEL:
            return False
    return True


# ----------------------------------------------------------------------------
# Trigger interrupt
# ----------------------------------------------------------------------------

# Reads whose TRIGGER bit depends on the edge at which they execute compare
# the other bits here. The bench checks the bit at the exact edge.
BESIDE_TRIGGER = 0xFFFFFFFF & ~TRIGGER

# Trials of a sweep. Each one adds a word ahead of the access, which moves
# the access by 941 ps against apb_pclk.
PHASE_TRIALS = 17

# Words from an access's tag to the hit word. With these the trigger falls
# from about five edges before to five edges after the access's execution.
TRIAL_LEADS = (3, 4)

# Words after the hit word, which hold the next access until the trigger is out
TRIAL_TAIL = 24


def hit(s, wave):
    """Traffic up to and including one word with a sample above the upper band."""
    while True:
        samples = wave.word()
        changed = glitch(samples, "upper")
        if changed is not None:
            s.add(changed)
            return s.cursor - 1
        s.add(samples)


def trigger_setup(s):
    """Bands alone at +/-420, so only a word with a glitch hits."""
    s.configure([(THRESHOLD, threshold(0, 40)), (MASK_CTRL, UPPER | LOWER), (HOLDOFF, 4),
                 (CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)])
    s.arm()


def resume(s):
    """Stall until every operation has ended, then restart the words.

    The stall's length differs between the model's timelines and the bench,
    so the word before the restart must be invalid in both.
    """
    s.barrier()
    s.idle(1, sync_first=True)


def phase_trial(s, wave, trial, access, lead=TRIAL_LEADS[0]):
    """An access tagged a few words before a hit word, after a stall that
    ends on an apb_pclk edge and one more word for each trial; returns the
    hit word's step."""
    resume(s)
    s.traffic(wave, 4 + trial)
    access(s)
    s.traffic(wave, lead)
    step = hit(s, wave)
    s.traffic(wave, TRIAL_TAIL)
    return step


def run_trigger_irq():
    """IRQ_STATUS and IRQ_ENABLE bit 4 against triggers, clears and resets."""
    s = Scenario("trigger_irq")
    wave = Signal(4.0, seed=97)
    hits = []

    # Reset values and release detection
    eye_mask(s)
    read_all(s, (IRQ_STATUS, IRQ_ENABLE))
    s.write(IRQ_ENABLE, REC_DROP)
    s.write(IRQ_ENABLE, REC_DROP | TRIGGER)
    detected = s.read(IRQ_ENABLE)
    s.write(IRQ_ENABLE, REC_DROP)
    restored = s.read(IRQ_ENABLE)
    s.write(IRQ_ENABLE, 0)
    trigger_setup(s)

    # Set by a trigger in traffic, kept by a write of 0 and cleared by a write of 1
    s.traffic(wave, 60, sync_first=True)
    hits.append(hit(s, wave))
    s.traffic(wave, 20)
    first_set = s.read(IRQ_STATUS)
    s.read(TRIGGERS)
    s.write(IRQ_STATUS, 0xF)
    kept = s.read(IRQ_STATUS)
    s.write(IRQ_STATUS, TRIGGER)
    cleared = s.read(IRQ_STATUS)
    s.traffic(wave, 300)

    # Clears, reads and counter reads around a trigger at every phase
    trials = [(lead, trial) for lead in TRIAL_LEADS for trial in range(PHASE_TRIALS)]
    for lead, trial in trials:
        hits.append(phase_trial(s, wave, trial, lambda s: s.write(IRQ_STATUS, TRIGGER), lead))
        s.read(IRQ_STATUS, mask=BESIDE_TRIGGER)
    for lead, trial in trials:
        s.write(IRQ_STATUS, TRIGGER)
        hits.append(phase_trial(s, wave, trial, lambda s: s.read(IRQ_STATUS, mask=BESIDE_TRIGGER), lead))
    for lead, trial in trials:
        hits.append(phase_trial(s, wave, trial, lambda s: s.read(TRIGGERS, mask=0), lead))
    s.read(TRIGGERS)

    # Enable writes around a trigger at every phase, with TRIGGER clear
    for trial in range(PHASE_TRIALS // 2):
        s.write(IRQ_STATUS, TRIGGER)
        s.write(IRQ_ENABLE, 0)
        hits.append(phase_trial(s, wave, 2 * trial, lambda s: s.write(IRQ_ENABLE, TRIGGER)))
        check_irq(s)
    s.write(IRQ_STATUS, TRIGGER)
    check_irq(s)

    # apb_irq from a trigger with the enable set, then the clear
    for trial in range(PHASE_TRIALS // 2):
        resume(s)
        s.traffic(wave, 8 + 2 * trial)
        hits.append(hit(s, wave))
        s.traffic(wave, 30)
        check_irq(s)
        s.write(IRQ_STATUS, TRIGGER)
        check_irq(s)

    # Enable cleared and set again while TRIGGER is set
    resume(s)
    s.traffic(wave, 10)
    hits.append(hit(s, wave))
    s.traffic(wave, 30)
    check_irq(s)
    s.write(IRQ_ENABLE, 0)
    check_irq(s)
    held = s.read(IRQ_STATUS)
    s.traffic(wave, 150)
    resume(s)
    s.traffic(wave, 10)
    hits.append(hit(s, wave))
    s.traffic(wave, 30)
    check_irq(s)
    s.write(IRQ_ENABLE, TRIGGER)
    check_irq(s)
    s.traffic(wave, 150)

    # Core reset alone in traffic with both bits set, and the first access
    # after it; rst_n falls one or two words before a trigger, which fires
    resets = []
    for length, offset, lead in CORE_RESETS:
        resume(s)
        s.traffic(wave, 10)
        s.write(IRQ_ENABLE, TRIGGER)
        hits.append(hit(s, wave))
        s.traffic(wave, 60)
        check_irq(s)
        resume(s)
        s.traffic(wave, 10)
        if lead:
            trigger = hit(s, wave) + TIE_STAGE
            hits.append(trigger - TIE_STAGE)
            s.traffic(wave, trigger - lead - s.cursor)
            s.check("trigger %d words after rst_n falls fires" % lead,
                    lambda o, trigger=trigger: o.trigger[trigger] == 1)
        start = s.cursor
        if length > 40:
            s.read_error(IRQ_STATUS, at=start + 10)
        for _ in range(length):
            s.add(wave.word(), reset_n=False)
        first, second = (IRQ_STATUS, IRQ_ENABLE) if len(resets) % 2 == 0 else (IRQ_ENABLE, IRQ_STATUS)
        s.operation(READ_EITHER, at=start + length + offset, addr=first, expect=0, model=False)
        s.operation(READ_EITHER, addr=second, expect=0, model=False)
        s.traffic(wave, 4)
        resets.append([s.read(addr) for addr in (IRQ_STATUS, IRQ_ENABLE)])
        check_irq(s)
        s.traffic(wave, 100)
        s.idle(20)
        trigger_setup(s)

    # APB reset alone in traffic: a trigger inside it sets TRIGGER, and both
    # bits keep their values; the first access after the reset reads them
    s.write(IRQ_ENABLE, TRIGGER)
    s.write(IRQ_STATUS, TRIGGER)
    resume(s)
    s.traffic(wave, 10)
    s.operation(APB_RESET, addr=IRQ_STATUS, hold=2, length=8)
    inside = [s.read(addr) for addr in (IRQ_STATUS, IRQ_ENABLE)]
    check_irq(s)
    s.traffic(wave, APB_RESET_HIT)
    hits.append(hit(s, wave))
    s.traffic(wave, 250)
    resume(s)
    s.traffic(wave, 10)
    s.operation(APB_RESET, addr=IRQ_ENABLE, hold=2, length=6)
    across = [s.read(addr) for addr in (IRQ_STATUS, IRQ_ENABLE)]
    check_irq(s)
    s.traffic(wave, 250)
    s.idle(20)
    read_all(s, (TRIGGERS, IRQ_STATUS, IRQ_ENABLE))

    s.check("every hit word triggers once, and nothing else does",
            lambda o: [step for step in range(len(o.trigger)) if o.trigger[step]]
            == [step + TIE_STAGE for step in hits])
    s.check("release detection reads bit 4 and the old value after it",
            lambda o: s.value(o, detected) == REC_DROP | TRIGGER and s.value(o, restored) == REC_DROP)
    s.check("set in traffic, kept by a write of 0, cleared by a write of 1",
            lambda o: [s.value(o, read) & TRIGGER for read in (first_set, kept, cleared)]
            == [TRIGGER, TRIGGER, 0])
    s.check("kept while the enable is cleared", lambda o: s.value(o, held) & TRIGGER)
    s.check("both bits 0 after each core reset",
            lambda o: not any(s.value(o, read) & TRIGGER for reads in resets for read in reads))
    s.check("both bits kept across each APB reset",
            lambda o: all(s.value(o, read) & TRIGGER for read in inside + across))
    return s


# Core resets: cycles, first access in cycles after rst_n rises, and words
# from the fall of rst_n to a trigger
CORE_RESETS = ((8, 6, 2), (12, 10, 1), (100, 14, 0), (20, 18, 0))

# Words from the APB reset's tag to a hit word whose trigger falls inside it
APB_RESET_HIT = 45


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

RUNS = {
    "workload":      run_workload,
    "idle":          run_idle,
    "mask_alone":    run_mask_alone,
    "cdr_lock":      run_cdr_lock,
    "spectrum":      run_spectrum,
    "apb_reset":     run_apb_reset,
    "core_reset":    run_core_reset,
    "reset_trigger": run_reset_trigger,
    "mask_bounds":   run_mask_bounds,
    "record_burst":  run_record_burst,
    "registers":     run_registers,
    "trigger_irq":   run_trigger_irq,
}


def generate(name):
    scenario = RUNS[name]()
    outcomes = [simulate(scenario, timeline) for timeline in TIMELINES]
    trigger, expected, problems = merge(scenario, outcomes)
    for message, function in scenario.checks:
        if not function(outcomes[0]):
            problems.append("scenario check failed: " + message)
    cycles = max(outcome.model.edge for outcome in outcomes)
    path = write_case(scenario, trigger, expected, outcomes[0].records, cycles)
    triggers = sum(1 for code in trigger.values() if code == TRIGGER_HIGH)
    print("%-14s %6d steps %5d operations %5d records %5d triggers  %s"
          % (name, len(scenario.steps), len(scenario.operations), len(outcomes[0].records),
             triggers, os.path.relpath(path, ROOT)))
    for problem in problems:
        print("    " + problem)
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench case files from the reference model.")
    parser.add_argument("runs", nargs="*", choices=[[]] + list(RUNS), help="runs to write (default: all)")
    parser.add_argument("--grade", choices=list(GRADES), default=STANDARD.name,
                        help="speed grade (default: standard); another grade writes the power "
                             "loads and the rate-dependent runs, into tests/cases/GRADE/")
    arguments = parser.parse_args()
    grade = GRADES[arguments.grade]
    use_grade(grade)
    names = list(RUNS) if grade is STANDARD else list(GRADE_RUNS)
    foreign = [name for name in arguments.runs if name not in names]
    if foreign:
        parser.error("the %s grade has no case %s" % (grade.name, ", ".join(foreign)))
    os.makedirs(CASE_FOLDER, exist_ok=True)
    passed = True
    for name in arguments.runs or names:
        passed &= generate(name)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
