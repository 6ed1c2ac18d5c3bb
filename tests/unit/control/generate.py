# ============================================================================
# generate.py : command files and expected logs for the control testbench
# ============================================================================
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from cse_model import array  # noqa: E402
from cse_model import scheduler as model  # noqa: E402

LONG_GAP = 60
SAMPLE_SPACING = 8
# One sample every 146 core cycles (7.68 Msps) while windows are drained
WINDOW_SPACING = 145


# ----------------------------------------------------------------------------
# Register block as seen from the ring
# ----------------------------------------------------------------------------
class Registers:
    def __init__(self, bench):
        self.bench = bench
        self.values = {0x1: 0, 0x3: 0xFFFF, 0x4: 0x7FFF, 0x5: 153600,
                       0x6: 0, 0x7: 1, 0x8: 8}
        self.replicas = [0] * 256
        self.measure = [0] * 256
        self.cell_list = bench.scheduler.cell_list

    def reset(self):
        self.values = {0x1: 0, 0x3: 0xFFFF, 0x4: 0x7FFF, 0x5: 153600,
                       0x6: 0, 0x7: 1, 0x8: 8}
        self.measure = [0] * 256

    def read(self, address):
        bench = self.bench
        if address == 0x0:
            return model.IDENTITY
        if address == 0x2:
            return (1 | (bench.search_running << 1) | (0 << 2) | (bench.chain_busy << 3))
        if address == 0x9:
            return 0
        if address == 0xA:
            return 0x42
        if address == 0xB:
            return bench.sample_count & 0xFFFFFF
        if address == 0xC:
            return (bench.scheduler.drop_count << 16) | bench.scheduler.admit_count
        if address == 0xD:
            return bench.scheduler.burst_count
        if address in self.values:
            return self.values[address]
        if 0x1000 <= address <= 0x10FF:
            return self.replicas[address & 0xFF]
        if 0x2000 <= address <= 0x21FF:
            return (0x1ABCDEF << 9) | (address & 0x1FF)
        if 0x3000 <= address <= 0x30FF:
            return self.measure[address & 0xFF]
        if 0x4000 <= address <= 0x407F:
            return self.cell_list[address & 0x7F]
        raise ValueError(hex(address))

    def write(self, address, data):
        masks = {0x1: 0x1, 0x3: 0xFFFF, 0x4: 0x7FFF, 0x5: 0xFFFFFF, 0x6: 0xFFFFFF,
                 0x7: 0xF, 0x8: 0xFF}
        if address in masks:
            self.values[address] = data & masks[address]
        elif address == 0x9:
            self.bench.scheduler.frame_phase(data & 0x1F, (data >> 5) & 0x3FF, (data >> 15) & 1)
        elif 0x1000 <= address <= 0x10FF:
            if not self.bench.search_running:
                self.replicas[address & 0xFF] = data & 0x3FFFFFFF
        elif 0x3000 <= address <= 0x30FF:
            self.measure[address & 0xFF] = data & ((1 << 52) - 1)
        elif 0x4000 <= address <= 0x407F:
            self.cell_list[address & 0x7F] = data
        self.bench.apply_settings()


# ----------------------------------------------------------------------------
# Bench model: commands and what the log must show
# ----------------------------------------------------------------------------
class Bench:
    def __init__(self):
        self.commands = []
        self.scheduler = model.Scheduler()
        self.node = model.RingNode()
        self.registers = Registers(self)
        self.registers.measure = self.scheduler.measure.memory
        self.frames = []
        self.sample_count = 0
        self.search_running = 0
        self.chain_busy = 0
        self.tag = 0
        self.thresholds = []
        self.threshold = 0xFFFFFFFFFFFF
        self.peaks = []
        self.drains = []
        self.windows_on = False
        self.window_lag = 0
        self.window_metrics = {}
        self.send_held = False

    def follow_threshold(self):
        newest = self.scheduler.newest_index
        value = self.scheduler.peak_threshold_word((newest + 1 - self.window_lag) & 0xFFF)
        if value != self.threshold:
            self.thresholds.append("%012x" % value)
            self.threshold = value

    def command(self, text):
        self.commands.append(text)

    def apply_settings(self):
        settings = self.scheduler.settings
        values = self.registers.values
        settings.threshold = values[0x3]
        settings.mask = values[0x4]
        settings.burst_period = values[0x5]
        settings.search_window = values[0x6]
        settings.combine_period = values[0x7]
        settings.peak_hold = values[0x8]
        self.node.replica_locked = bool(values[0x1] & 1) or bool(self.search_running)

    # Ring ----------------------------------------------------------------
    def frame(self, hops, command, address, data=0, gap=LONG_GAP, asynchronous=False):
        self.tag = (self.tag + 1) & 0x3F
        frame = model.make_frame(hops, command, self.tag, address, data)
        self.command(("frame_async " if asynchronous else "frame ") + " ".join("%02x" % b for b in frame))
        out = self.node.frame(frame)
        self.frames.append(out)
        self.follow_threshold()
        if gap:
            self.command("ring_cycles %x" % gap)
            self.settle()
        return out

    def settle(self):
        """A long gap: the access in flight has crossed and been performed."""
        if self.node.access is None:
            return
        write, address, data = self.node.access
        if write:
            self.registers.write(address, data)
            self.node.complete()
        else:
            self.node.complete(self.registers.read(address))

    def write(self, address, data, **options):
        return self.frame(0, model.COMMAND_WRITE, address, data, **options)

    def read(self, address, **options):
        out = self.frame(0, model.COMMAND_READ, address, **options)
        self.frame(0, model.COMMAND_POLL, 0)
        return out

    # Sample stream and chain -------------------------------------------------
    def samples(self, count, spacing=SAMPLE_SPACING):
        self.command("samples %x %x" % (count, spacing))
        self.command("wait 10")
        self.sample_count += count
        for _ in range(count):
            self.scheduler.samples(1)
            self.follow_threshold()
            if self.windows_on:
                self.drain((self.scheduler.newest_index - self.window_lag) & 0xFFF)
                self.follow_threshold()
            self.progress()

    def drain(self, window):
        """The peak unit's choice in one window, against the thresholds of that window."""
        word = self.scheduler.peak_threshold_word(window)
        self.drains.append("%03x %012x" % (window, word))
        values = self.window_metrics.get(window, [0] * 15)
        thresholds = tuple((word >> (16 * sequence)) & 0xFFFF for sequence in range(3))
        hypothesis = array.peak_choice(values, self.scheduler.settings.mask, thresholds)
        if hypothesis is not None:
            record = array.candidate_record(values[hypothesis], window, hypothesis, 0, window % 2)
            self.peaks.append("%09x" % record)
            self.scheduler.peak(record)

    def windows(self, on, lag=0):
        self.command("windows %x %x" % (on, lag))
        self.windows_on = bool(on)
        self.window_lag = lag

    def metrics(self, window, values):
        """Metrics of the 15 hypotheses in one window, zero where not given."""
        line = [0] * 15
        for hypothesis, value in values.items():
            line[hypothesis] = value
        self.command("metrics %x %s" % (window, " ".join("%x" % value for value in line)))
        self.window_metrics[window] = line

    def send_hold(self, level):
        self.command("send_hold %x" % level)
        self.command("wait 20")
        self.send_held = bool(level)
        self.progress()

    def progress(self):
        while self.scheduler.sending is not None and not self.send_held:
            self.scheduler.send_done()
        if not self.chain_busy:
            self.scheduler.try_admit()

    def peak(self, end_index, hypothesis, metric):
        record = (metric & 0xFFFF) | ((end_index & 0xFFF) << 16) | ((hypothesis & 0xF) << 28)
        self.command("peak %x" % record)
        self.command("wait 10")
        self.scheduler.peak(record)
        self.follow_threshold()
        self.progress()

    def busy(self, level):
        self.command("busy %x" % level)
        self.command("wait 150")
        self.chain_busy = level
        self.progress()

    def cell(self, cell_id, metric, offset):
        self.command("cell %x %x %x" % (cell_id, metric, offset & 0xFFF))
        self.command("wait 4")
        self.scheduler.cell(cell_id, metric, offset)

    def block(self, index, power, quality, wait=True):
        self.command("block %x %x %x" % (index, power, quality))
        if wait:
            self.command("wait_combine %x" % (len(self.scheduler.combines) + 1))
            self.command("wait 40")
        self.scheduler.block(index, power, quality)
        self.progress()

    def done(self):
        self.command("done")
        self.command("wait 150")
        self.scheduler.chain_done()
        self.progress()

    def dropped(self):
        self.command("dropped")
        self.command("wait 150")
        self.scheduler.chain_dropped()
        self.progress()

    def expected(self):
        def text(frame):
            return " ".join("%02x" % b for b in frame)

        frames = []
        for frame in self.frames:
            if frame and isinstance(frame[0], list):
                frames.append([text(choice) for choice in frame])
            else:
                frames.append(text(frame))
        return {
            "frames": frames,
            "reports": ["%016x" % r for r in self.scheduler.reports],
            "admits": ["%03x %x" % a for a in self.scheduler.admissions],
            "combines": ["%d %d %d %d %03x %03x" % (c["slot"], c["first"], c["correct"], c["known"],
                                                     c["reference"], c["frame"])
                         for c in self.scheduler.combines],
            "sends": ["%d" % s for s in self.scheduler.sends],
            "thresholds": self.thresholds,
            "peaks": self.peaks,
            "drains": self.drains,
        }


def start(bench, clear_cells=False):
    bench.command("reset")
    bench.command("wait_ready")
    if clear_cells:
        for entry in range(32):
            bench.write(0x4000 + entry, 0)


# ----------------------------------------------------------------------------
# Scenario: every command and status of the ring
# ----------------------------------------------------------------------------
def scenario_ring():
    bench = Bench()
    start(bench)

    # Read and poll
    bench.read(0x0000)
    bench.frame(0, model.COMMAND_POLL, 0)
    bench.frame(0, model.COMMAND_READ, 0x0000, gap=0)
    bench.frame(0, model.COMMAND_POLL, 0)
    bench.frame(0, model.COMMAND_POLL, 0)

    # Writes and read-back
    bench.write(0x0003, 0x1234)
    bench.read(0x0003)
    bench.write(0x0008, 0x0000000000000155)
    bench.read(0x0008)
    bench.write(0x0000, 0x55)
    bench.write(0x000B, 0x55)
    bench.write(0x0100, 0x55)
    bench.read(0x0100)
    bench.read(0x2200)
    bench.frame(0, 3, 0x0003, 0x77)

    # One access at a time: replica accesses wait for the array
    bench.write(0x1010, 0x00FF, gap=0)
    bench.write(0x0004, 0x0F0F, gap=0)
    bench.frame(0, model.COMMAND_READ, 0x1010, gap=0)
    bench.command("ring_cycles %x" % LONG_GAP)
    bench.settle()
    bench.read(0x0004)
    bench.read(0x1010)
    bench.frame(0, model.COMMAND_READ, 0x1010, gap=0)
    bench.frame(0, model.COMMAND_POLL, 0, gap=0)
    bench.frame(0, model.COMMAND_READ, 0x0003, gap=0)
    bench.command("ring_cycles %x" % LONG_GAP)
    bench.settle()
    bench.frame(0, model.COMMAND_READ, 0x0004)
    bench.frame(0, model.COMMAND_POLL, 0)
    bench.frame(0, model.COMMAND_POLL, 0)

    # Frames for other nodes and a short frame
    bench.frame(3, model.COMMAND_WRITE, 0x0003, 0x9999)
    bench.frame(0xFF, model.COMMAND_READ, 0x0000)
    bench.read(0x0003)
    bench.command("short_frame 8 00 00 00 03 00 00 00 00")
    bench.frames.append([0xFF, 0, 0, 3, 0, 0, 0, 0])
    bench.command("ring_cycles %x" % LONG_GAP)
    bench.read(0x0003)

    # Memory windows
    bench.write(0x1005, 0x2AAAAAAA)
    bench.read(0x1005)
    bench.read(0x2105)
    bench.write(0x2105, 1)
    bench.write(0x3011, 0x0123456789ABCDEF)
    bench.read(0x3011)
    bench.write(0x4003, 0xFEDCBA9876543210)
    bench.read(0x4003)
    bench.write(0x0009, (1 << 15) | (0x2A5 << 5) | 3)
    bench.read(0x4003)
    bench.read(0x0009)

    # Replica writes refused while the search is enabled or running
    bench.write(0x0001, 1)
    bench.write(0x1006, 0x1111)
    bench.read(0x0001)
    bench.write(0x0001, 0)
    bench.command("search 1")
    bench.command("ring_cycles 10")
    bench.search_running = 1
    bench.apply_settings()
    bench.write(0x1007, 0x2222)
    bench.read(0x0002)
    bench.command("search 0")
    bench.command("ring_cycles 10")
    bench.search_running = 0
    bench.apply_settings()
    bench.write(0x1007, 0x3333)
    bench.read(0x1007)
    bench.read(0x1006)

    # Counters and overrun clear
    bench.read(0x000A)
    bench.read(0x000B)
    bench.read(0x000C)
    bench.read(0x000D)
    bench.write(0x0001, 2)
    bench.read(0x0001)
    return bench


# ----------------------------------------------------------------------------
# Scenario: one-sided resets in mid-access (finding R7)
# ----------------------------------------------------------------------------
def core_reset(bench, cycles):
    bench.command("core_reset %x" % cycles)
    bench.node.lose_engine()


def core_ready(bench):
    bench.command("wait_ready")
    bench.node.engine_ready = True
    bench.registers.reset()
    bench.scheduler.reset()
    bench.registers.measure = bench.scheduler.measure.memory
    bench.apply_settings()


def scenario_resets():
    bench = Bench()
    start(bench)
    bench.write(0x0003, 0x1111)

    # Ring reset right after a write frame: performed once or not at all.
    # The next frame starts in the first cycle after the synchronized
    # reset is released.
    bench.write(0x0003, 0x2222, gap=0)
    bench.command("ring_reset 3")
    bench.command("ring_cycles 2")
    bench.node.ring_reset()
    bench.write(0x0004, 0x0033)
    bench.read(0x0004)
    bench.read(0x0003)
    performed = list(bench.frames[-1])
    performed[4:12] = [0, 0, 0, 0, 0, 0, 0x22, 0x22]
    bench.frames[-1] = [bench.frames[-1], performed]

    # Ring reset in the middle of a read: the data is lost.
    bench.write(0x0008, 0x44)
    bench.frame(0, model.COMMAND_READ, 0x0008, gap=0)
    bench.command("ring_cycles 1")
    bench.command("ring_reset 2")
    bench.command("ring_cycles 2")
    bench.node.ring_reset()
    bench.frame(0, model.COMMAND_POLL, 0)
    bench.read(0x0008)

    # Core reset right after a write frame, then an access at once.
    bench.write(0x0006, 0x5555, gap=0)
    core_reset(bench, 8)
    bench.frame(0, model.COMMAND_WRITE, 0x0007, 0x3, gap=0)
    core_ready(bench)
    bench.frame(0, model.COMMAND_WRITE, 0x0007, 0x5)
    bench.read(0x0006)
    bench.read(0x0007)
    bench.read(0x0003)

    # Core reset while read data waits for its poll: the data is lost.
    bench.frame(0, model.COMMAND_READ, 0x0000)
    core_reset(bench, 8)
    core_ready(bench)
    bench.frame(0, model.COMMAND_POLL, 0)
    bench.read(0x0000)

    # Core reset while a read crosses
    bench.frame(0, model.COMMAND_READ, 0x0003, gap=0)
    core_reset(bench, 4)
    bench.frame(0, model.COMMAND_POLL, 0, gap=0)
    core_ready(bench)
    bench.frame(0, model.COMMAND_POLL, 0)
    bench.read(0x0003)
    return bench


# ----------------------------------------------------------------------------
# Scenario: short core resets right after a write frame
# ----------------------------------------------------------------------------
def scenario_short_resets():
    """A write accepted at byte 12 and cut by a short core reset.

    The reset starts 0 to 13 core cycles after the ring edge that drives
    byte 12 and lasts 4 to 11 core cycles, so the node raises its request
    while the core is in reset or just out of it. The write must not be
    performed, and its register or entry reads the reset value.
    """
    bench = Bench()
    start(bench)
    targets = [(0x0001, 1), (0x0003, 0x1234), (0x3005, 0x0000012300000456)]
    trial = 0
    for delay in range(14):
        for length in (4, 6, 8, 11):
            address, data = targets[trial % len(targets)]
            trial += 1
            bench.write(address, data, gap=0, asynchronous=True)
            bench.command("ring_cycles d")
            if delay:
                bench.command("core_cycles %x" % delay)
            core_reset(bench, length)
            core_ready(bench)
            bench.read(address)
    return bench


# ----------------------------------------------------------------------------
# Scenario: two cells that overlap in every burst
# ----------------------------------------------------------------------------
BURST = 1000


def to_sample(bench, target, spacing=SAMPLE_SPACING):
    if target > bench.sample_count:
        bench.samples(target - bench.sample_count, spacing)


class MetricOrder(model.Scheduler):
    """Admission in metric order alone: the rule that starves a weaker cell."""

    def lookup(self, timing, primary):
        return model.NEVER_SERVED


class SharedHold(model.Scheduler):
    """One peak hold and timing identity for all primary sequences.

    A peak raises the threshold of every hypothesis, and two timings within
    8 samples are one whatever their sequences. This rule never serves the
    weaker of two cells whose blocks end within the hold.
    """

    def peak_thresholds(self, window=None):
        window = self.newest_index if window is None else window
        values = [held for held in self.held if held is not None]
        if values and model.sample_age(window, values[0].end_index) <= self.settings.peak_hold:
            return (values[0].metric,) * model.PRIMARY_SEQUENCES
        return (self.settings.threshold,) * model.PRIMARY_SEQUENCES

    def peak(self, record):
        # Every peak is filed under sequence 0, so they share one hold.
        super().peak(record & ~(0xF << 28))
        held = self.held[0]
        if held is not None and held.end_index == (record >> 16) & 0xFFF:
            held.hypothesis = (record >> 28) & 0xF

    def lookup(self, timing, primary):
        for step in range(self.record_count):
            address = model.RECORD_FIRST + (self.record_write - 1 - step) % model.RECORD_ENTRIES
            word = self.cell_list[address]
            if model.timing_match(timing, word & model.MASK24):
                return (self.sequence - (word >> 24)) & 0xFF
        return model.NEVER_SERVED


def scenario_fairness(metric_order=False):
    bench = Bench()
    if metric_order:
        bench.scheduler = MetricOrder()
        bench.registers.cell_list = bench.scheduler.cell_list
        bench.registers.measure = bench.scheduler.measure.memory
    start(bench, clear_cells=True)
    bench.write(0x0005, BURST)
    bench.write(0x0008, 8)
    bench.command("ready_random 1")
    cells = {1: (100, 40000), 6: (200, 30000)}
    for burst in range(6):
        base = BURST * burst
        bench.busy(1)
        to_sample(bench, base + 300)
        bench.peak(base + 299, 1, 5000)
        to_sample(bench, base + 320)
        bench.peak(base + 319, 6, 3000)
        to_sample(bench, base + 345)
        bench.busy(0)
        bench.command("wait_admit %x" % (burst + 1))
        bench.command("wait 20")
        end_index, hypothesis = bench.scheduler.admissions[-1]
        cell_id, metric = cells[hypothesis]
        bench.cell(cell_id, metric, -5 - burst)
        bench.block(burst % 8, 1000 + burst, 2000 + 3 * burst)
        to_sample(bench, base + 700)
        bench.done()
    to_sample(bench, BURST * 6 + 10)
    bench.read(0x000C)
    bench.read(0x4000)
    bench.read(0x4001)
    bench.read(0x3000 + 8 * 0 + 2)
    return bench


# ----------------------------------------------------------------------------
# Scenario: two primary sequences 5 samples apart in every burst
# ----------------------------------------------------------------------------
def scenario_sequences(shared_hold=False):
    bench = Bench()
    if shared_hold:
        bench.scheduler = SharedHold()
        bench.registers.cell_list = bench.scheduler.cell_list
        bench.registers.measure = bench.scheduler.measure.memory
    start(bench, clear_cells=True)
    bench.write(0x0005, BURST)
    bench.write(0x0008, 8)
    bench.write(0x0003, 0x0400)
    bench.command("ready_random 1")

    # Cell 400 (N_ID2 1) and the weaker cell 599 (N_ID2 2) five samples
    # later, with a delayed path of 400 two samples after its peak, which
    # its own hold must absorb.
    cells = {7: (400, 40000), 12: (599, 30000)}
    for burst in range(6):
        base = BURST * burst
        bench.busy(1)
        to_sample(bench, base + 300)
        bench.peak(base + 299, 7, 5000)
        to_sample(bench, base + 302)
        bench.peak(base + 301, 8, 4000)
        to_sample(bench, base + 305)
        bench.peak(base + 304, 12, 3000)
        to_sample(bench, base + 345)
        bench.busy(0)
        bench.command("wait_admit %x" % (burst + 1))
        bench.command("wait 20")
        end_index, hypothesis = bench.scheduler.admissions[-1]
        cell_id, metric = cells[hypothesis]
        bench.cell(cell_id, metric, 3 + burst)
        bench.block(burst % 8, 1500 + burst, 2500 + 3 * burst)
        to_sample(bench, base + 700)
        bench.done()
    to_sample(bench, BURST * 6 + 10)
    bench.read(0x000C)
    bench.read(0x4000)
    bench.read(0x4001)
    for word in range(32, 38):
        bench.read(0x4000 + word)
    return bench


# ----------------------------------------------------------------------------
# Scenario: combining across bursts, eviction, chain drop, queue full
# ----------------------------------------------------------------------------
def scenario_combining():
    bench = Bench()
    start(bench, clear_cells=True)
    bench.write(0x0005, BURST)
    bench.write(0x0008, 4)
    bench.write(0x0007, 2)
    bench.command("ready_random 1")
    sample = 100

    def candidate(cell_id, hypothesis, metric, block_index, drop=False):
        nonlocal sample
        sample += 40
        to_sample(bench, sample)
        bench.peak(sample - 1, hypothesis, metric)
        to_sample(bench, sample + 12)
        sample += 12
        bench.command("wait_admit %x" % (len(bench.scheduler.admissions)))
        bench.command("wait 20")
        if drop:
            bench.dropped()
            return
        bench.cell(cell_id, metric, 7)
        bench.block(block_index, 0x3FFFFF, 0x10)
        bench.done()

    # Burst 0: cell 300 unknown, then the frame phase is written.
    candidate(300, 0, 9000, 0)
    bench.write(0x0009, (1 << 15) | (0x100 << 5) | 0)
    candidate(300, 0, 9000, 1)
    candidate(301, 5, 8000, 0)
    candidate(302, 10, 7000, 0, drop=True)
    sample = BURST + 100
    # Burst 1: cell 300 known (new slot), combined with burst 2.
    candidate(300, 0, 9000, 2)
    candidate(303, 1, 6000, 0)
    candidate(304, 2, 6100, 0)
    candidate(305, 3, 6200, 0)
    candidate(306, 4, 6300, 0)
    sample = 2 * BURST + 100
    candidate(300, 0, 9000, 3)
    candidate(300, 0, 9000, 4)
    sample = 3 * BURST + 100
    candidate(300, 0, 9000, 5)
    to_sample(bench, 4 * BURST + 50)

    # Queue full: nine candidates while the chain is held busy
    bench.command("ready_random 0")
    bench.busy(1)
    for number in range(9):
        sample += 20
        to_sample(bench, 4 * BURST + 100 + 20 * number)
        bench.peak(bench.sample_count - 1, number % 15, 1000 + 100 * ((number * 5) % 9))
    to_sample(bench, bench.sample_count + 300)
    bench.busy(0)
    bench.read(0x000C)
    bench.read(0x4000)
    bench.read(0x3001)
    return bench


# ----------------------------------------------------------------------------
# Scenario: measurement update against a ring access
# ----------------------------------------------------------------------------
def scenario_measure():
    bench = Bench()
    start(bench, clear_cells=True)
    bench.write(0x0005, BURST)
    bench.write(0x0008, 2)
    sample = 100
    cases = []
    for offset in range(0, 40, 3):
        sample += 30
        to_sample(bench, sample)
        bench.peak(sample - 1, 3, 4000)
        sample += 10
        to_sample(bench, sample)
        bench.command("wait_admit %x" % len(bench.scheduler.admissions))
        bench.command("wait 20")
        bench.cell(400, 4000, 0)
        value = 0x0000100000200000 + offset
        frame = model.make_frame(0, model.COMMAND_WRITE, 9, 0x3001, value)
        bench.command("frame_async " + " ".join("%02x" % b for b in frame))
        bench.command("wait %x" % offset)
        bench.block(1, 0x100, 0x200 + offset)
        bench.command("ring_cycles %x" % LONG_GAP)
        bench.done()
        frame = model.make_frame(0, model.COMMAND_READ, 0x20 + offset, 0x3001)
        bench.command("frame " + " ".join("%02x" % b for b in frame))
        bench.command("ring_cycles %x" % LONG_GAP)
        frame = model.make_frame(0, model.COMMAND_POLL, 0, 0)
        bench.command("frame " + " ".join("%02x" % b for b in frame))
        bench.command("ring_cycles %x" % LONG_GAP)
        cases.append({"value": value, "power": 0x100, "quality": 0x200 + offset, "entry": 1})
    return bench, cases


# ----------------------------------------------------------------------------
# Scenario: peak hold, replacement and the search window
# ----------------------------------------------------------------------------
def scenario_hold():
    bench = Bench()
    start(bench, clear_cells=True)
    bench.write(0x0005, BURST)
    bench.write(0x0008, 6)
    bench.write(0x0003, 0x0800)
    bench.write(0x0006, 500)
    bench.busy(1)

    # A larger peak within the hold replaces the held one, a smaller one
    # is ignored, and a peak after the hold releases it.
    to_sample(bench, 200)
    bench.peak(199, 2, 3000)
    to_sample(bench, 203)
    bench.peak(202, 3, 3500)
    to_sample(bench, 205)
    bench.peak(204, 4, 3400)
    to_sample(bench, 215)
    bench.peak(214, 5, 2500)
    to_sample(bench, 240)

    # Release by a later peak of the same sequence, 8 samples on, and a
    # peak of another sequence within that hold, which is held apart
    to_sample(bench, 400)
    bench.peak(399, 1, 3000)
    to_sample(bench, 408)
    bench.peak(407, 2, 2900)
    to_sample(bench, 410)
    bench.peak(409, 6, 2800)
    to_sample(bench, 430)

    # Outside the search window: ignored
    to_sample(bench, 600)
    bench.peak(599, 6, 9000)
    to_sample(bench, 640)

    # Hold of zero
    bench.write(0x0008, 0)
    to_sample(bench, 700)
    bench.peak(699, 7, 2000)
    to_sample(bench, 701)
    bench.peak(700, 8, 2100)
    to_sample(bench, 720)

    # Next burst: in the window again
    to_sample(bench, BURST + 100)
    bench.peak(BURST + 99, 9, 1500)
    to_sample(bench, BURST + 120)
    bench.busy(0)
    for _ in range(4):
        admitted = len(bench.scheduler.admissions)
        if bench.scheduler.chain is None:
            break
        bench.command("wait_admit %x" % admitted)
        bench.command("wait 20")
        bench.dropped()
    bench.read(0x000C)
    return bench


# ----------------------------------------------------------------------------
# Scenario: two primary sequences 5 samples apart with an idle chain
# ----------------------------------------------------------------------------
def scenario_alternation():
    bench = Bench()
    start(bench, clear_cells=True)
    bench.write(0x0005, 1458)
    bench.write(0x0008, 8)
    bench.write(0x0003, 1352)
    bench.command("ready_random 1")

    # Cell 400 (N_ID2 1) ends first and cell 599 (N_ID2 2), 2.5 dB weaker,
    # 5 samples later. Each chain ends long before the next burst, so the
    # chain is idle when 400's candidate reaches the queue.
    cells = {7: (400, 3359), 10: (599, 2478)}
    for burst, end in enumerate((425, 1882, 3342)):
        to_sample(bench, end + 1)
        bench.peak(end, 7, 3359)
        to_sample(bench, end + 6)
        bench.peak(end + 5, 10, 2478)
        to_sample(bench, end + 40)
        bench.command("wait_admit %x" % (burst + 1))
        bench.command("wait 20")
        end_index, hypothesis = bench.scheduler.admissions[-1]
        cell_id, metric = cells[hypothesis]
        bench.cell(cell_id, metric, 4 - burst)
        bench.block(burst, 1700 + burst, 2700 + 5 * burst)
        to_sample(bench, end + 900)
        bench.done()
    to_sample(bench, 4400)
    bench.read(0x000C)
    for word in range(32, 35):
        bench.read(0x4000 + word)
    return bench


# ----------------------------------------------------------------------------
# Scenarios: a fifth cell while four slots are filling
# ----------------------------------------------------------------------------
def served_block(bench, cell_id, hypothesis, end, block_index, wait=True):
    """One candidate through the chain: peak, admission, cell and block."""
    to_sample(bench, end + 1)
    bench.peak(end, hypothesis, 6000)
    to_sample(bench, end + 12)
    bench.command("wait_admit %x" % len(bench.scheduler.admissions))
    bench.command("wait 20")
    bench.cell(cell_id, 6000, 3)
    bench.block(block_index, 0x1000 + end, 0x20, wait=wait)
    if wait:
        bench.done()


def scenario_eviction():
    bench = Bench()
    start(bench, clear_cells=True)
    bench.write(0x0005, 7310)
    bench.write(0x0008, 4)
    bench.command("ready_random 1")

    # Only the oldest slot leaves at cell 83's block, and cell 753's second
    # block joins its first in one slot.
    for cell_id, hypothesis, end, block_index in ((581, 11, 442, 0), (753, 0, 1576, 1),
                                                   (529, 6, 2706, 2), (676, 8, 3855, 3),
                                                   (83, 12, 4990, 4), (753, 0, 6130, 5)):
        served_block(bench, cell_id, hypothesis, end, block_index)
    to_sample(bench, 7330)
    bench.read(0x4001)
    return bench


def scenario_eviction_phase():
    bench = Bench()
    start(bench, clear_cells=True)
    bench.write(0x0005, 1200)
    bench.write(0x0008, 4)
    bench.write(0x0007, 2)
    bench.write(0x4000, 1 | (581 << 1) | (1 << 11) | (40 << 12))
    bench.write(0x4001, 1 | (753 << 1) | (1 << 11) | (90 << 12))

    # Burst 0: two known cells combine across bursts and two unknown cells
    # fill the other slots, which the burst end closes. The first of them
    # is held in sending while cell 83's block of burst 1 is decided, so no
    # slot is evicted and the known slots keep combining.
    for cell_id, hypothesis, end, block_index in ((581, 11, 150, 0), (753, 0, 350, 1),
                                                   (529, 6, 550, 2), (676, 8, 750, 3)):
        served_block(bench, cell_id, hypothesis, end, block_index)
    bench.send_hold(1)
    served_block(bench, 83, 12, 1300, 4, wait=False)
    bench.command("wait 40")
    bench.send_hold(0)
    bench.command("wait_combine %x" % len(bench.scheduler.combines))
    bench.command("wait 40")
    bench.done()
    served_block(bench, 581, 11, 1500, 5)
    served_block(bench, 753, 0, 1700, 6)
    to_sample(bench, 2420)
    bench.read(0x4000)
    bench.read(0x4001)
    return bench


# ----------------------------------------------------------------------------
# Scenario: two primary sequences that end too far apart to wait together
# ----------------------------------------------------------------------------
TURN_BURST = 1948
# The chain ends this many samples after the admitted candidate's end sample
CHAIN_SAMPLES = 1100


def scenario_turn(distance, earlier, pattern, later_bursts=None, shifts=None):
    """Cells 400 and 599, the later one distance samples after the earlier.

    pattern gives, for each burst, the candidate that the turn rule admits
    (0 for the earlier, 1 for the later, None for no admission). The later
    cell's block comes in the first later_bursts bursts, by default in all.
    shifts moves both blocks of each burst by that many samples.
    Returns the bench and the expected admissions with their bursts.
    """
    bench = Bench()
    start(bench, clear_cells=True)
    bench.write(0x0005, TURN_BURST)
    bench.write(0x0008, 8)
    bench.write(0x0003, 1628)
    bench.command("ready_random 1")

    # Cell 400 (N_ID2 1) at 0 dB and cell 599 (N_ID2 2) at -2.5 dB
    cells = {7: (400, 3133), 12: (599, 2350)}
    order = (7, 12) if earlier == 400 else (12, 7)
    if later_bursts is None:
        later_bursts = len(pattern)
    turns = []
    for burst, turn in enumerate(pattern):
        admitted = len(bench.scheduler.admissions)
        first = TURN_BURST * burst + 424 + (shifts[burst] if shifts else 0)
        ends = {order[0]: first}
        if burst < later_bursts:
            ends[order[1]] = first + distance
        for hypothesis in order[:len(ends)]:
            to_sample(bench, ends[hypothesis] + 1, WINDOW_SPACING)
            bench.peak(ends[hypothesis], hypothesis, cells[hypothesis][1])
        if turn is not None:
            turns.append([burst + 1, "%03x %x" % (ends[order[turn]] & 0xFFF, order[turn])])

        # Every candidate of the burst has reached the queue
        to_sample(bench, max(ends.values()) + 40, WINDOW_SPACING)
        if len(bench.scheduler.admissions) == admitted:
            continue
        bench.command("wait_admit %x" % len(bench.scheduler.admissions))
        bench.command("wait 20")
        end_index, hypothesis = bench.scheduler.admissions[-1]
        cell_id, metric = cells[hypothesis]
        bench.cell(cell_id, metric, 6 + burst)
        bench.block(burst, 1800 + burst, 2900 + 7 * burst)
        to_sample(bench, ends[hypothesis] + CHAIN_SAMPLES, WINDOW_SPACING)
        bench.done()
    to_sample(bench, TURN_BURST * len(pattern) + 10)
    bench.read(0x000C)
    for word in range(32, 32 + len(turns)):
        bench.read(0x4000 + word)
    return bench, turns


# ----------------------------------------------------------------------------
# Scenario: the raised threshold of a sequence, windows on time and late
# ----------------------------------------------------------------------------
def scenario_threshold():
    bench = Bench()
    start(bench, clear_cells=True)
    bench.write(0x0008, 12)
    bench.write(0x0003, 1000)
    bench.busy(1)

    # On time, PEAK_HOLD 12: window 643 still compares sequence 1 against
    # the metric of window 631, and window 644 against THRESHOLD.
    bench.metrics(631, {7: 3000})
    bench.metrics(640, {8: 2500})
    bench.metrics(643, {9: 2600, 12: 1500})
    bench.metrics(644, {8: 2000})
    to_sample(bench, 620)
    bench.windows(1, 0)
    to_sample(bench, 660, WINDOW_SPACING)
    bench.windows(0)

    # Three samples late, PEAK_HOLD 2: window 1265 keeps sequence 1 at 4,284
    # and takes hypothesis 13, and window 1266 takes hypothesis 7.
    bench.write(0x0008, 2)
    bench.metrics(1263, {7: 4284})
    bench.metrics(1264, {7: 4100})
    bench.metrics(1265, {6: 4200, 13: 2500})
    bench.metrics(1266, {7: 4009, 13: 3000})
    to_sample(bench, 1250)
    bench.windows(1, 3)
    to_sample(bench, 1280, WINDOW_SPACING)
    bench.windows(0)
    to_sample(bench, 1600)
    bench.read(0x000C)
    return bench


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    scenarios = {
        "ring": scenario_ring(),
        "resets": scenario_resets(),
        "short_resets": scenario_short_resets(),
        "fairness": scenario_fairness(),
        "sequences": scenario_sequences(),
        "combining": scenario_combining(),
        "hold": scenario_hold(),
        "alternation": scenario_alternation(),
        "eviction": scenario_eviction(),
        "eviction_phase": scenario_eviction_phase(),
        "threshold": scenario_threshold(),
    }
    turns = {}
    scenarios["turn"], turns["turn"] = scenario_turn(34, 599, (0, 1, 0, 1))
    scenarios["turn_far"], turns["turn_far"] = scenario_turn(398, 400, (0, 1, 0, 1))
    scenarios["turn_once"], turns["turn_once"] = scenario_turn(150, 599, (0, None, 0, 0), later_bursts=1)
    scenarios["turn_moving"], turns["turn_moving"] = scenario_turn(34, 599, (0, 1, 0, 1), shifts=(0, -1, 1, 0))
    measure_bench, cases = scenario_measure()
    for name, bench in scenarios.items():
        with open(os.path.join(out, name + ".txt"), "w") as handle:
            handle.write("\n".join(bench.commands) + "\n")
        expected = bench.expected()
        expected["unchecked"] = {}
        if name in turns:
            expected["turns"] = turns[name]
        if name == "resets":
            expected["thresholds"] = None
            expected["unchecked"]["thresholds"] = ("a THRESHOLD write cut by a ring reset may or may not "
                                                   "be performed, and the read-back frame allows both")
        with open(os.path.join(out, name + ".json"), "w") as handle:
            json.dump(expected, handle, indent=1)
    # Expected log of the starving rule, which the bench must fail
    expected = scenarios["fairness"].expected()
    expected["admits"] = scenario_fairness(metric_order=True).expected()["admits"]
    with open(os.path.join(out, "fairness_metric.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    # Expected log of one shared hold and timing, which the bench must fail
    expected = scenarios["sequences"].expected()
    expected["admits"] = scenario_sequences(shared_hold=True).expected()["admits"]
    with open(os.path.join(out, "sequences_shared.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    with open(os.path.join(out, "measure.txt"), "w") as handle:
        handle.write("\n".join(measure_bench.commands) + "\n")
    with open(os.path.join(out, "measure.json"), "w") as handle:
        json.dump({"cases": cases}, handle, indent=1)


if __name__ == "__main__":
    main()
