# ----------------------------------------------------------------------------
# trigger.py
# Trigger hold-off, hit records and record FIFO
# ----------------------------------------------------------------------------

from collections import deque

FIFO_DEPTH = 256
PATH_DEPTH = FIFO_DEPTH + 1
LOSS_BIT   = 1 << 39


def record_word(timestamp, first, flags, count, amplitude, phase_bits):
    return (timestamp
            | first << 32
            | flags << 36
            | count << 40
            | (amplitude & 0x3FF) << 48
            | phase_bits << 58)


class TriggerUnit:

    def __init__(self):
        self.fifo = deque()
        self.reset()

    def reset(self):
        self.last_trigger = None
        self.fifo.clear()
        self.output_valid = 0
        self.output_data = 0
        self.loss = 0
        self.read_before = False

    def fire(self, word_index, holdoff):
        """Apply the hold-off to a hit word; True when it triggers."""
        if self.last_trigger is not None and word_index - self.last_trigger <= holdoff:
            return False
        self.last_trigger = word_index
        return True

    def step(self, ready, record, counters):
        """One edge of the record path; record is None without a new one."""
        if self.output_valid and ready:
            self.output_valid = 0

        # arrival
        if record is not None:
            if not self.fifo and not self.output_valid:
                self.output_data = record | self.loss
                self.output_valid = 1
                self.loss = 0
                counters.record_written += 1
            elif len(self.fifo) + self.output_valid < PATH_DEPTH:
                self.fifo.append(record | self.loss)
                self.loss = 0
                counters.record_written += 1
            else:
                self.loss = LOSS_BIT
                counters.record_dropped += 1
                counters.drop_event = True

        # The macro gives at most one read every second edge, so a burst drains
        # at one record per two cycles while the FIFO holds records.
        if self.fifo and not self.output_valid and not self.read_before:
            self.output_data = self.fifo.popleft()
            self.output_valid = 1
            self.read_before = True
        else:
            self.read_before = False
