#!/usr/bin/env python3
# ============================================================================
# generate.py : input files of the core datapath unit test
# ============================================================================
"""Writes samples, gaps, replica words and a command list for one case.

Usage: generate.py CASE OUTPUT_DIR
"""

import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from cse_model import array  # noqa: E402

# ----------------------------------------------------------------------------
# Command codes of tb_array.sv
# ----------------------------------------------------------------------------
SEARCH = 1
THRESHOLD = 2
MASK = 3
ADMIT = 4
LOAD = 5
REPLICA_READ = 6
REPLICA_WRITE = 7
CANDIDATE_READ = 8
OVERRUN_CLEAR = 9
READY = 10
STATUS = 11
WAIT = 12

REAL_TIME_SPACING = 1.125e9 / 7.68e6

# An index argument with this bit counts back from the newest write.
RELATIVE = 1 << 31


class Case:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.samples = []
        self.gaps = []
        self.commands = []
        self.replicas = [self.random.getrandbits(30) for _ in range(array.TAPS)]
        self.expect = {"refused": [], "overrun_final": None, "first_window": None,
                       "all_on_time": False}
        self.reset_sample = 0

    # Samples
    def noise(self, count, amplitude, spacing):
        for _ in range(count):
            values = [self.random.randint(-amplitude, amplitude) for _ in range(4)]
            self.samples.append(array.sample_word(*values))
        self._spacing(count, spacing)

    def _spacing(self, count, spacing):
        start = len(self.gaps)
        for position in range(count):
            if callable(spacing):
                self.gaps.append(spacing())
            else:
                total = int((start + position + 1) * spacing) - int((start + position) * spacing)
                self.gaps.append(max(4, total))

    def plant(self, end_sample, hypothesis, amplitude):
        """Make the window that ends on end_sample match one hypothesis."""
        for tap in range(array.TAPS):
            index = end_sample - (array.TAPS - 1) + tap
            sign_i, sign_q = array.replica_signs(self.replicas[tap], hypothesis)
            value_i = -amplitude if sign_i else amplitude
            value_q = -amplitude if sign_q else amplitude
            self.samples[index] = array.sample_word(value_i, value_q, value_i, value_q)

    def overlay(self, end_sample, hypothesis, amplitude):
        """Add a match of one hypothesis to the window that ends on end_sample."""
        for tap in range(array.TAPS):
            index = end_sample - (array.TAPS - 1) + tap
            sign_i, sign_q = array.replica_signs(self.replicas[tap], hypothesis)
            step_i = -amplitude if sign_i else amplitude
            step_q = -amplitude if sign_q else amplitude
            word = self.samples[index]
            values = [array.sample_component(word, antenna, quadrature)
                      + (step_q if quadrature else step_i)
                      for antenna in range(2) for quadrature in (0, 1)]
            self.samples[index] = array.sample_word(*(max(-32768, min(32767, v)) for v in values))

    # Commands
    def at(self, sample, code, first=0, second=0):
        self.commands.append((sample, code, first, second))

    def threshold(self, sample, first, second=None, third=None):
        """Thresholds of primary sequences 0, 1 and 2; one value sets all three."""
        second = first if second is None else second
        third = first if third is None else third
        self.at(sample, THRESHOLD, first | (second << 16), third)

    def load_replicas(self, sample=0):
        for address, word in enumerate(self.replicas):
            self.at(sample, REPLICA_WRITE, address, word)
            self.expect["refused"].append(0)

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "samples.hex"), "w") as handle:
            handle.writelines("%016x\n" % word for word in self.samples)
        with open(os.path.join(directory, "gaps.hex"), "w") as handle:
            handle.writelines("%04x\n" % gap for gap in self.gaps)
        # The testbench takes the commands in list order, so they are sorted
        # by their trigger sample, keeping the order of equal triggers.
        commands = sorted(self.commands, key=lambda command: command[0])
        with open(os.path.join(directory, "commands.hex"), "w") as handle:
            for command in commands:
                handle.writelines("%08x\n" % value for value in command)
        with open(os.path.join(directory, "sizes.hex"), "w") as handle:
            handle.write("%08x\n%08x\n%08x\n" % (len(self.samples), len(commands), self.reset_sample))
        with open(os.path.join(directory, "case.json"), "w") as handle:
            json.dump({"replicas": self.replicas, "samples": self.samples,
                       "expect": self.expect}, handle)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def workload():
    """Real-time input with peaks, admissions, loads and window accesses."""
    case = Case(1)
    case.noise(1500, 6000, REAL_TIME_SPACING)
    case.plant(420, 3, 1500)
    case.plant(733, 11, 32767)
    case.plant(1000, 7, 4000)
    case.expect["first_window"] = 255
    case.expect["overrun_final"] = 0
    case.expect["all_on_time"] = True

    case.at(0, READY, 1)
    case.load_replicas(0)
    for address in (0, 1, 77, 255):
        case.at(0, REPLICA_READ, address)
    case.threshold(100, 2600)
    case.at(100, MASK, 0x7FFF)
    case.at(100, SEARCH, 1)
    case.at(400, REPLICA_WRITE, 5, 0x12345678 & 0x3FFFFFFF)
    case.expect["refused"].append(1)
    case.at(401, REPLICA_READ, 5)
    case.at(430, ADMIT, 420, 3)
    case.at(500, MASK, 0x5555)
    case.at(560, LOAD, 240)
    case.threshold(600, 400)
    case.threshold(900, 2600)
    case.at(650, MASK, 0x7FFF)
    case.at(740, ADMIT, 733, 11)
    case.at(760, ADMIT, 741, 2)
    case.at(800, LOAD, 900)
    case.at(1010, ADMIT, 1000, 7)
    case.at(1250, LOAD, 60)
    for address in (0, 1, 2, 256, 257):
        case.at(1400, CANDIDATE_READ, address)
    case.at(1490, STATUS)
    return case


def overload():
    """Input far above the array's rate, then back to real time."""
    case = Case(2)
    case.noise(700, 6000, lambda: case.random.randint(4, 60))
    case.noise(500, 6000, REAL_TIME_SPACING)
    case.plant(900, 9, 32767)
    case.expect["overrun_final"] = 0

    case.at(0, READY, 1)
    case.load_replicas(0)
    case.threshold(0, 2600)
    case.at(0, SEARCH, 1)
    case.at(300, STATUS)
    case.at(600, LOAD, RELATIVE | 300)
    case.at(650, STATUS)
    case.at(800, OVERRUN_CLEAR)
    case.at(805, STATUS)
    case.at(910, ADMIT, RELATIVE | 10, 9)
    case.at(950, ADMIT, RELATIVE | 3, 4)
    case.at(1190, STATUS)
    return case


def stopstart():
    """Search stopped and restarted, with an estimator job while stopped."""
    case = Case(3)
    case.noise(1100, 6000, REAL_TIME_SPACING)
    case.plant(480, 5, 20000)

    # Hypothesis 14 all negative and a window of full-scale negative samples
    # make I = 2^23, which wraps to -2^23, and a saturated metric.
    case.replicas = [word | (3 << 28) for word in case.replicas]
    for index in range(800 - 255, 801):
        case.samples[index] = array.sample_word(-32768, -32768, -32768, -32768)
    case.expect["first_window"] = 255
    case.expect["overrun_final"] = 0

    case.at(0, READY, 1)
    case.load_replicas(0)
    case.threshold(100, 2600)
    case.at(100, SEARCH, 1)
    case.at(500, SEARCH, 0)
    case.at(520, ADMIT, 480, 5)
    case.at(600, REPLICA_WRITE, 9, 0x3ABCDEF1)
    case.expect["refused"].append(0)
    case.at(601, REPLICA_READ, 9)
    case.at(700, SEARCH, 1)
    case.at(900, SEARCH, 0)
    case.at(904, SEARCH, 1)
    case.at(1090, STATUS)
    return case


def limit():
    """Samples 128 cycles apart, the fastest input that the array keeps up with."""
    case = Case(4)
    case.noise(1000, 6000, 128)
    case.plant(600, 8, 9000)
    case.expect["first_window"] = 255
    case.expect["overrun_final"] = 0
    case.expect["all_on_time"] = True

    case.at(0, READY, 1)
    case.load_replicas(0)
    case.threshold(100, 380)
    case.at(100, SEARCH, 1)
    case.at(610, ADMIT, 600, 8)
    case.at(612, LOAD, 350)
    case.at(700, ADMIT, RELATIVE | 1, 13)
    case.at(990, STATUS)
    return case


def fast():
    """Samples 127 cycles apart, just faster than the array: drops must come."""
    case = Case(5)
    case.noise(1500, 6000, 127)
    case.expect["first_window"] = 255
    case.expect["drops_seen"] = True

    case.at(0, READY, 1)
    case.load_replicas(0)
    case.threshold(100, 380)
    case.at(100, SEARCH, 1)
    case.at(1490, STATUS)
    return case


def reset():
    """A core reset in mid-traffic, during an estimator job and a load."""
    case = Case(6)
    case.noise(900, 6000, REAL_TIME_SPACING)
    case.plant(600, 4, 9000)
    case.expect["first_window"] = 255
    case.expect["overrun_final"] = 0
    case.reset_sample = 638

    case.at(0, READY, 1)
    case.load_replicas(0)
    case.threshold(100, 2600)
    case.at(100, SEARCH, 1)
    case.at(610, ADMIT, 600, 4)
    case.at(634, ADMIT, 630, 9)
    case.at(636, LOAD, 300)
    case.at(890, STATUS)
    return case


def sequences():
    """Each primary sequence compared with its own threshold."""
    case = Case(7)
    case.noise(900, 6000, REAL_TIME_SPACING)
    case.overlay(600, 7, 3000)
    case.overlay(600, 12, 2000)
    case.overlay(700, 7, 3000)
    case.overlay(705, 12, 2000)
    case.expect["first_window"] = 255
    case.expect["overrun_final"] = 0
    case.expect["all_on_time"] = True

    case.at(0, READY, 1)
    case.load_replicas(0)
    case.at(100, SEARCH, 1)

    # One sequence at a time above the noise
    case.threshold(300, 380, 0xFFFF, 0xFFFF)
    case.threshold(340, 0xFFFF, 380, 0xFFFF)
    case.threshold(380, 0xFFFF, 0xFFFF, 380)
    case.threshold(420, 380, 0xFFFF, 380)
    case.at(440, MASK, 0x5AF3)
    case.threshold(460, 380, 380, 380)
    case.at(480, MASK, 0x7FFF)

    # Sequence 1 held above its peaks: the weaker sequence 2 peaks in the
    # same window and 5 samples later are candidates.
    case.threshold(500, 2600)
    case.threshold(590, 2600, 0xFFFE, 2600)
    case.threshold(640, 2600)
    case.threshold(690, 2600, 0xFFFE, 2600)
    case.threshold(720, 2600)
    case.at(890, STATUS)
    return case


def replica():
    """Ring accesses of the replica memory while group A never waits."""
    case = Case(8)
    case.noise(700, 6000, 128)
    case.noise(100, 6000, REAL_TIME_SPACING)
    case.noise(2000, 6000, 4)
    case.noise(300, 6000, REAL_TIME_SPACING)
    case.expect["first_window"] = 255
    case.expect["drops_seen"] = True

    case.at(0, READY, 1)
    case.load_replicas(0)
    case.threshold(0, 2600)
    case.at(0, SEARCH, 1)

    # Accesses at spacings of 128 and 4 cycles
    for sample in (400, 1200, 2400):
        for address in (sample % 256, 0, 255, 128):
            case.at(sample, REPLICA_READ, address)
        case.at(sample, REPLICA_WRITE, 7, 0x2AAAAAAA)
        case.expect["refused"].append(1)
        case.at(sample, REPLICA_READ, 7)
        case.at(sample, STATUS)
    case.at(3090, STATUS)
    return case


CASES = {"reset": reset, "workload": workload, "overload": overload, "stopstart": stopstart,
         "limit": limit, "fast": fast, "sequences": sequences, "replica": replica}


if __name__ == "__main__":
    CASES[sys.argv[1]]().write(sys.argv[2])
