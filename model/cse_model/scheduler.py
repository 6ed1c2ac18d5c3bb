# ============================================================================
# scheduler.py : scheduler, measurement and register ring model
# ============================================================================
"""Control units, driven by events in the order in which the hardware sees them."""

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------
QUEUE_ENTRIES = 8
AGE_LIMIT = 256
WAIT_LIMIT = 224
HOLD_MARGIN = 4
TIMING_TOLERANCE = 7
TRACKED_ENTRIES = 32
RECORD_FIRST = 32
RECORD_ENTRIES = 96
SLOTS = 4
NEVER_SERVED = 256
PRIMARY_SEQUENCES = 3
TURN_ENTRIES = 4
# At 7.68 Msps the chain is free within CHAIN_SPAN samples of its admitted
# end sample, so it refuses a timing that ends less than CHAIN_SPAN -
# AGE_LIMIT samples later. A listed timing may move by TIMING_TOLERANCE, so
# a candidate yields to a listed timing at most YIELD_REACH samples after it.
CHAIN_SPAN = 925
YIELD_REACH = CHAIN_SPAN - AGE_LIMIT - 1 + TIMING_TOLERANCE

REPORT_CELL = 0x1
REPORT_MEASURE = 0x2
REPORT_DROP = 0x3

DROP_LATE = 0
DROP_OVERWRITTEN = 1
DROP_QUEUE_FULL = 2

MASK12 = 0xFFF
MASK24 = 0xFFFFFF


# ----------------------------------------------------------------------------
# Report words
# ----------------------------------------------------------------------------
def drop_report(end_index, hypothesis, metric, reason):
    return ((REPORT_DROP << 60) | ((end_index & MASK12) << 48)
            | ((hypothesis & 0xF) << 44) | ((metric & 0xFFFF) << 28)
            | ((reason & 0x3) << 26))


def cell_report(cell_id, block_index, end_index, hypothesis, offset, metric,
                slot, combined):
    return ((REPORT_CELL << 60) | ((cell_id & 0x3FF) << 50)
            | ((block_index & 0x7) << 47) | ((end_index & MASK12) << 35)
            | ((hypothesis & 0xF) << 31) | ((offset & MASK12) << 19)
            | ((metric & 0xFFFF) << 3) | ((slot & 0x3) << 1)
            | (1 if combined else 0))


# ----------------------------------------------------------------------------
# Measurement entries
# ----------------------------------------------------------------------------
SUM_MAX = (1 << 22) - 1
COUNT_MAX = 255


def measure_fields(word):
    return (word >> 44) & 0xFF, (word >> 22) & SUM_MAX, word & SUM_MAX


def measure_word(count, power, quality):
    return (count << 44) | (power << 22) | quality


def measure_update(word, power, quality):
    """Entry after one block: saturating count and sums."""
    count, power_sum, quality_sum = measure_fields(word)
    count = min(count + 1, COUNT_MAX)
    power_sum = min(power_sum + (power & MASK24), SUM_MAX)
    quality_sum = min(quality_sum + (quality & MASK24), SUM_MAX)
    return measure_word(count, power_sum, quality_sum)


def measure_report(entry, word):
    return (REPORT_MEASURE << 60) | ((entry & 0xFF) << 52) | (word & ((1 << 52) - 1))


class Measure:
    """Measurement memory: clear, update and ring access, each whole."""

    def __init__(self):
        self.memory = [0] * 256

    def clear(self):
        self.memory = [0] * 256

    def update(self, entry, power, quality):
        self.memory[entry] = measure_update(self.memory[entry], power, quality)
        return measure_report(entry, self.memory[entry])

    def read(self, entry):
        return self.memory[entry]

    def write(self, entry, data):
        self.memory[entry] = data & ((1 << 52) - 1)


# ----------------------------------------------------------------------------
# Cell list entries
# ----------------------------------------------------------------------------
@dataclass
class CellEntry:
    valid: int = 0
    cell_id: int = 0
    phase_valid: int = 0
    phase: int = 0
    last_end: int = 0
    burst: int = 0
    slot: int = 0
    assigned: int = 0

    def pack(self):
        return (self.valid | (self.cell_id << 1) | (self.phase_valid << 11)
                | (self.phase << 12) | (self.last_end << 22)
                | (self.burst << 34) | (self.slot << 50)
                | (self.assigned << 52))

    @staticmethod
    def unpack(word):
        return CellEntry(word & 1, (word >> 1) & 0x3FF, (word >> 11) & 1,
                         (word >> 12) & 0x3FF, (word >> 22) & MASK12,
                         (word >> 34) & 0xFFFF, (word >> 50) & 3,
                         (word >> 52) & 1)


def phase_merge(word, phase, phase_valid):
    """FRAME_PHASE write: bits 21:11 only."""
    return (word & ~(0x7FF << 11)) | ((phase & 0x3FF) << 12) | ((phase_valid & 1) << 11)


def primary_of(hypothesis):
    """Primary sequence N_ID2 of a hypothesis."""
    return hypothesis // 5


def record_word(timing, sequence, primary):
    return (timing & MASK24) | ((sequence & 0xFF) << 24) | ((primary & 0x3) << 32)


# ----------------------------------------------------------------------------
# Sample arithmetic
# ----------------------------------------------------------------------------
def sample_age(newest_index, end_index):
    """Samples written after the end sample (12-bit indices)."""
    return (newest_index - end_index) & MASK12


def candidate_timing(position, age, period):
    """Burst position of a sample that is age samples older than the newest.

    position is the burst position of the next sample (samples taken in the
    current burst period). Returns (timing, in_previous_burst).
    """
    raw = position - 1 - age
    if period == 0:
        return raw & MASK24, 0
    if raw < 0:
        return raw + period, 1
    return raw, 0


def timing_match(first, second):
    difference = (first - second) & MASK24
    return difference <= TIMING_TOLERANCE or difference >= (1 << 24) - TIMING_TOLERANCE


def same_timing(timing, primary, word):
    """A record word is the timing of a candidate: same sequence, within 8 samples."""
    return ((word >> 32) & 0x3) == primary and timing_match(timing, word & MASK24)


def frame_number(phase, burst):
    return (phase + 2 * burst) & 0x3FF


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------
@dataclass
class Candidate:
    end_index: int
    hypothesis: int
    metric: int
    timing: int
    blocked: bool = False
    yielded: bool = False


@dataclass
class TurnEntry:
    primary: int
    timing: int
    served: bool
    stamp: int
    period: bool = False


@dataclass
class Slot:
    state: str = "free"          # free, filling, closed, sending
    cell_id: int = 0
    known: int = 0
    reference: int = 0
    frame: int = 0
    bursts: int = 0
    last_burst: int = 0
    order: int = 0


@dataclass
class Settings:
    threshold: int = 0xFFFF
    mask: int = 0x7FFF
    burst_period: int = 153600
    search_window: int = 0
    combine_period: int = 1
    peak_hold: int = 8


class Scheduler:
    """Admission, cell list and combining decisions of the scheduler."""

    def __init__(self, settings=None, cell_list=None):
        self.settings = settings or Settings()
        self.cell_list = list(cell_list) if cell_list else [0] * 128
        self.measure = Measure()
        self.reset()

    def reset(self):
        self.sample_count = 0
        self.position = 0
        self.burst_count = 0
        self.held = [None] * PRIMARY_SEQUENCES
        self.wait_held = set()
        self.queue = [None] * QUEUE_ENTRIES
        self.turns = [None] * TURN_ENTRIES
        self.record_write = 0
        self.record_count = 0
        self.sequence = 0
        self.admit_count = 0
        self.drop_count = 0
        self.chain = None
        self.slots = [Slot() for _ in range(SLOTS)]
        self.slot_order = 0
        self.sending = None
        self.reports = []
        self.admissions = []
        self.combines = []
        self.sends = []
        self.waiting_block = None

    # ------------------------------------------------------------------
    # Sample stream and burst counter
    # ------------------------------------------------------------------
    @property
    def newest_index(self):
        return (self.sample_count - 1) & MASK12

    def samples(self, count=1):
        for _ in range(count):
            self.sample_count += 1
            period = self.settings.burst_period
            self.position += 1
            if period and self.position >= period:
                self.position -= period
                self.burst_count = (self.burst_count + 1) & 0xFFFF
                self._burst_end()
            elif not period:
                self.position &= MASK24
            self._release_held()
            self._expire()

    def _burst_end(self):
        for index, turn in enumerate(self.turns):
            if turn is not None:
                if turn.period:
                    self.turns[index] = None
                else:
                    turn.period = True
        period = max(self.settings.combine_period, 1)
        for slot in self._by_age("filling"):
            if not slot.known or slot.bursts >= period:
                slot.state = "closed"
        self._start_send()

    # ------------------------------------------------------------------
    # Peaks and the hold
    # ------------------------------------------------------------------
    def peak_thresholds(self, window=None):
        """Effective threshold of each primary sequence in a window, sequence 0 first.

        window is the window's end sample, the newest sample by default.
        """
        if window is None:
            window = self.newest_index
        values = []
        for held in self.held:
            if held is not None and sample_age(window, held.end_index) <= self.settings.peak_hold:
                values.append(held.metric)
            else:
                values.append(self.settings.threshold)
        return tuple(values)

    def peak_threshold_word(self, window=None):
        """peak_threshold as driven to the peak unit (48 bits), by default for the next window."""
        if window is None:
            window = self.newest_index + 1
        thresholds = self.peak_thresholds(window & MASK12)
        return sum(value << (16 * sequence) for sequence, value in enumerate(thresholds))

    def peak(self, record):
        metric = record & 0xFFFF
        end_index = (record >> 16) & MASK12
        hypothesis = (record >> 28) & 0xF
        age = sample_age(self.newest_index, end_index)
        timing, _ = candidate_timing(self.position, age, self.settings.burst_period)
        window = self.settings.search_window
        if window and timing >= window:
            return
        candidate = Candidate(end_index, hypothesis, metric, timing)
        primary = primary_of(hypothesis)
        held = self.held[primary]
        if held is not None:
            distance = (end_index - held.end_index) & MASK12
            if distance <= self.settings.peak_hold:
                if metric > held.metric:
                    self.held[primary] = candidate
                return
            self.wait_held.discard(primary)
            self.held[primary] = None
            self._insert(held)
        self.held[primary] = candidate

    def _release_held(self):
        for primary, held in enumerate(self.held):
            if held is None:
                continue
            if sample_age(self.newest_index, held.end_index) > self.settings.peak_hold + HOLD_MARGIN:
                self.wait_held.discard(primary)
                self.held[primary] = None
                self._insert(held)

    # ------------------------------------------------------------------
    # Queue
    # ------------------------------------------------------------------
    def _drop(self, candidate, reason):
        self.reports.append(drop_report(candidate.end_index, candidate.hypothesis,
                                        candidate.metric, reason))
        self.drop_count = (self.drop_count + 1) & 0xFFFF

    def _distance(self, later, earlier):
        """Burst positions from earlier to later, modulo BURST_PERIOD."""
        difference = later - earlier
        if difference < 0:
            difference += self.settings.burst_period
        return difference & MASK24

    def _insert(self, candidate):
        candidate.yielded = False
        candidate.blocked = self.chain is not None
        for index, entry in enumerate(self.queue):
            if entry is None:
                self._mark_held(candidate)
                self.queue[index] = candidate
                return
        smallest = min(range(QUEUE_ENTRIES), key=lambda k: (self.queue[k].metric, k))
        if candidate.metric > self.queue[smallest].metric:
            self._drop(self.queue[smallest], DROP_QUEUE_FULL)
            self._mark_held(candidate)
            self.queue[smallest] = candidate
        else:
            self._drop(candidate, DROP_QUEUE_FULL)

    def _mark_held(self, candidate):
        """A queued candidate waits for the other sequences' candidates held now."""
        own = primary_of(candidate.hypothesis)
        self.wait_held |= {primary for primary, held in enumerate(self.held)
                           if held is not None and primary != own}

    def _expire(self):
        for index, entry in enumerate(self.queue):
            if entry is not None and sample_age(self.newest_index, entry.end_index) > AGE_LIMIT:
                self._drop(entry, DROP_LATE)
                self._refused(entry)
                self.queue[index] = None

    # ------------------------------------------------------------------
    # Turn list
    # ------------------------------------------------------------------
    def _same_turn(self, turn, candidate):
        return turn.primary == primary_of(candidate.hypothesis) and timing_match(turn.timing, candidate.timing)

    def _refused(self, candidate):
        """A blocked candidate dropped as late enters the turn list."""
        if not candidate.blocked or not self.settings.burst_period:
            return
        primary = primary_of(candidate.hypothesis)
        since = self.lookup(candidate.timing, primary)
        served = since != NEVER_SERVED
        stamp = (self.sequence - since) & 0xFF if served else 0
        turn = TurnEntry(primary, candidate.timing, served, stamp)
        for index, entry in enumerate(self.turns):
            if entry is not None and self._same_turn(entry, candidate):
                self.turns[index] = turn
                return
        for index, entry in enumerate(self.turns):
            if entry is None:
                self.turns[index] = turn
                return

    def _yields(self, candidate, since):
        """A listed timing within YIELD_REACH after the candidate was served longer ago."""
        if not self.settings.burst_period:
            return False
        for turn in self.turns:
            if turn is None or self._same_turn(turn, candidate):
                continue
            if self._distance(turn.timing, candidate.timing) > YIELD_REACH:
                continue
            turn_since = (self.sequence - turn.stamp) & 0xFF if turn.served else NEVER_SERVED
            if turn_since > since:
                return True
        return False

    def lookup(self, timing, primary):
        """Admissions since the timing was last served, or NEVER_SERVED."""
        for step in range(self.record_count):
            address = RECORD_FIRST + (self.record_write - 1 - step) % RECORD_ENTRIES
            word = self.cell_list[address]
            if same_timing(timing, primary, word):
                return (self.sequence - (word >> 24)) & 0xFF
        return NEVER_SERVED

    def select(self):
        best = None
        best_key = None
        for index, entry in enumerate(self.queue):
            if entry is None or entry.yielded:
                continue
            key = (self.lookup(entry.timing, primary_of(entry.hypothesis)), entry.metric)
            if best is None or key > best_key:
                best, best_key = index, key
        return best

    def admission_waits(self):
        """A marked candidate is still held and no waiting one is WAIT_LIMIT old."""
        waiting = [entry for entry in self.queue if entry is not None]
        if any(sample_age(self.newest_index, entry.end_index) >= WAIT_LIMIT for entry in waiting):
            return False
        return bool(self.wait_held)

    def try_admit(self):
        """Admit a waiting candidate if the chain is free."""
        if self.chain is not None or self.admission_waits():
            return None
        while True:
            index = self.select()
            if index is None:
                return None
            candidate = self.queue[index]
            if sample_age(self.newest_index, candidate.end_index) > AGE_LIMIT:
                self.queue[index] = None
                self._drop(candidate, DROP_LATE)
                self._refused(candidate)
                continue
            if self._yields(candidate, self.lookup(candidate.timing, primary_of(candidate.hypothesis))):
                candidate.yielded = True
                continue
            self.queue[index] = None
            break
        period = self.settings.burst_period
        previous = 1 if (period and candidate.timing >= self.position) else 0
        burst = (self.burst_count - previous) & 0xFFFF
        address = RECORD_FIRST + self.record_write
        self.cell_list[address] = record_word(candidate.timing, self.sequence,
                                              primary_of(candidate.hypothesis))
        self.record_write = (self.record_write + 1) % RECORD_ENTRIES
        self.record_count = min(self.record_count + 1, RECORD_ENTRIES)
        self.sequence = (self.sequence + 1) & 0xFF
        self.admit_count = (self.admit_count + 1) & 0xFFFF
        self.wait_held.clear()
        self.turns = [None if turn is not None and self._same_turn(turn, candidate) else turn
                      for turn in self.turns]
        self.chain = {"candidate": candidate, "burst": burst, "cell": None}
        self.admissions.append((candidate.end_index, candidate.hypothesis))
        return candidate

    # ------------------------------------------------------------------
    # Chain results
    # ------------------------------------------------------------------
    def chain_dropped(self):
        candidate = self.chain["candidate"]
        self._drop(candidate, DROP_OVERWRITTEN)
        self.chain = None

    def chain_done(self):
        self.chain = None

    def cell(self, cell_id, metric, offset):
        self.chain["cell"] = (cell_id, metric, offset)

    def _find_entry(self, cell_id):
        free = None
        for index in range(TRACKED_ENTRIES):
            entry = CellEntry.unpack(self.cell_list[index])
            if entry.valid and entry.cell_id == cell_id:
                return index, "found", entry
            if not entry.valid and free is None:
                free = index
        if free is not None:
            return free, "new", CellEntry()
        return None, "none", CellEntry()

    def block(self, block_index, power, quality):
        cell_id = self.chain["cell"][0]
        index, kind, entry = self._find_entry(cell_id)
        known = entry.phase_valid if kind == "found" else 0
        phase = entry.phase if kind == "found" else 0
        self.chain["block"] = (block_index, power, quality, index, kind, known, phase)
        self._place_block()

    def _place_block(self):
        block_index, power, quality, index, kind, known, phase = self.chain["block"]
        cell_id, metric, offset = self.chain["cell"]
        burst = self.chain["burst"]
        period = max(self.settings.combine_period, 1)
        frame = frame_number(phase, burst) if known else 0
        command = None
        for number, slot in enumerate(self.slots):
            if slot.state != "filling" or slot.cell_id != cell_id:
                continue
            if slot.last_burst == burst:
                command = (number, 0)
            elif slot.known and known and slot.bursts < period:
                slot.bursts += 1
                slot.last_burst = burst
                slot.frame = frame
                command = (number, 0)
            else:
                slot.state = "closed"
                self._start_send()
            break
        if command is None:
            free = [n for n, s in enumerate(self.slots) if s.state == "free"]
            if not free:
                # A slot already closed or sending frees one, so none is evicted
                if not any(s.state in ("closed", "sending") for s in self.slots):
                    filling = self._by_age("filling")
                    if filling:
                        filling[0].state = "closed"
                        self._start_send()
                self.waiting_block = True
                return
            number = free[0]
            slot = self.slots[number]
            slot.state = "filling"
            slot.cell_id = cell_id
            slot.known = known
            slot.reference = frame
            slot.frame = frame
            slot.bursts = 1
            slot.last_burst = burst
            slot.order = self.slot_order
            self.slot_order += 1
            command = (number, 1)
        self.waiting_block = None
        number, first = command
        slot = self.slots[number]
        correct = 1 if (slot.known and slot.frame != slot.reference) else 0
        self.combines.append({"slot": number, "first": first, "correct": correct,
                              "known": slot.known, "reference": slot.reference,
                              "frame": slot.frame})
        candidate = self.chain["candidate"]
        if kind != "none":
            fresh = CellEntry.unpack(self.cell_list[index])
            if kind == "new":
                fresh = CellEntry()
            fresh.valid = 1
            fresh.cell_id = cell_id
            fresh.last_end = candidate.end_index
            fresh.burst = burst
            fresh.slot = number
            fresh.assigned = 1
            self.cell_list[index] = fresh.pack()
        combined = 1 if (slot.known and period > 1) else 0
        self.reports.append(cell_report(cell_id, block_index, candidate.end_index,
                                        candidate.hypothesis, offset, metric,
                                        number, combined))
        if kind != "none":
            self.reports.append(self.measure.update(8 * index + block_index, power, quality))

    # ------------------------------------------------------------------
    # Slots
    # ------------------------------------------------------------------
    def _by_age(self, state):
        chosen = [s for s in self.slots if s.state == state]
        return sorted(chosen, key=lambda s: s.order)

    def _start_send(self):
        if self.sending is not None:
            return
        closed = self._by_age("closed")
        if closed:
            slot = closed[0]
            slot.state = "sending"
            self.sending = self.slots.index(slot)
            self.sends.append(self.sending)

    def send_done(self):
        self.slots[self.sending].state = "free"
        self.sending = None
        self._start_send()
        if self.waiting_block:
            self._place_block()

    # ------------------------------------------------------------------
    # Register side
    # ------------------------------------------------------------------
    def frame_phase(self, entry, phase, phase_valid):
        self.cell_list[entry] = phase_merge(self.cell_list[entry], phase, phase_valid)


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
IDENTITY = 0x0C5E0001

REGISTERS = {
    0x0000: ("IDENTITY", "ro"),
    0x0001: ("CONTROL", "rw"),
    0x0002: ("STATUS", "ro"),
    0x0003: ("THRESHOLD", "rw"),
    0x0004: ("HYPOTHESIS_MASK", "rw"),
    0x0005: ("BURST_PERIOD", "rw"),
    0x0006: ("SEARCH_WINDOW", "rw"),
    0x0007: ("COMBINE_PERIOD", "rw"),
    0x0008: ("PEAK_HOLD", "rw"),
    0x0009: ("FRAME_PHASE", "wo"),
    0x000A: ("DROP_COUNT", "ro"),
    0x000B: ("SAMPLE_COUNT", "ro"),
    0x000C: ("ADMIT_COUNT", "ro"),
    0x000D: ("BURST_COUNT", "ro"),
}

WINDOWS = (
    (0x1000, 0x10FF, "replicas", "rw"),
    (0x2000, 0x21FF, "candidates", "ro"),
    (0x3000, 0x30FF, "measurements", "rw"),
    (0x4000, 0x407F, "cell_list", "rw"),
)


def address_kind(address):
    """Return (name, access) for a mapped address, or None."""
    if address in REGISTERS:
        return REGISTERS[address]
    for first, last, name, access in WINDOWS:
        if first <= address <= last:
            return name, access
    return None


# ----------------------------------------------------------------------------
# Ring node
# ----------------------------------------------------------------------------
COMMAND_WRITE = 0
COMMAND_READ = 1
COMMAND_POLL = 2

STATUS_ACCEPTED = 0x01
STATUS_DATA_VALID = 0x02
STATUS_NOT_READY = 0x03
STATUS_PENDING = 0x04
STATUS_REFUSED = 0x05
STATUS_ERROR = 0x06
STATUS_NO_READ = 0x07

FRAME_BYTES = 13


def make_frame(hops, command, tag, address, data=0):
    return ([hops & 0xFF, ((command & 3) << 6) | (tag & 0x3F),
             (address >> 8) & 0xFF, address & 0xFF]
            + [(data >> (8 * (7 - k))) & 0xFF for k in range(8)] + [0])


def frame_data(frame):
    value = 0
    for k in range(8):
        value = (value << 8) | frame[4 + k]
    return value


@dataclass
class RingNode:
    """Frame handling of the ring node with the crossing as one event.

    access holds the accepted access until complete() is called, which
    stands for the acknowledge crossing back. read_state is none, crossing
    or ready.
    """
    engine_ready: bool = True
    replica_locked: bool = False
    access: tuple = None
    read_state: str = "none"
    read_tag: int = 0
    read_data: int = 0
    performed: list = field(default_factory=list)

    def status_for(self, command, address):
        if not self.engine_ready:
            return STATUS_NOT_READY
        if command == 3:
            return STATUS_ERROR
        kind = address_kind(address)
        if kind is None:
            return STATUS_ERROR
        if self.access is not None or self.read_state != "none":
            return STATUS_NOT_READY
        if command == COMMAND_WRITE:
            name, access = kind
            if access == "ro":
                return STATUS_REFUSED
            if name == "replicas" and self.replica_locked:
                return STATUS_REFUSED
        return STATUS_ACCEPTED

    def frame(self, frame):
        out = list(frame)
        out[0] = (frame[0] - 1) & 0xFF
        if frame[0] != 0 or len(frame) < FRAME_BYTES:
            return out
        command = frame[1] >> 6
        tag = frame[1] & 0x3F
        address = (frame[2] << 8) | frame[3]
        if command == COMMAND_POLL:
            if not self.engine_ready:
                status = STATUS_NOT_READY
            elif self.read_state == "ready":
                status = STATUS_DATA_VALID
                out[1] = (frame[1] & 0xC0) | self.read_tag
                for k in range(8):
                    out[4 + k] = (self.read_data >> (8 * (7 - k))) & 0xFF
                self.read_state = "none"
            elif self.read_state == "crossing":
                status = STATUS_PENDING
            else:
                status = STATUS_NO_READ
        else:
            status = self.status_for(command, address)
            if status == STATUS_ACCEPTED:
                write = command == COMMAND_WRITE
                self.access = (write, address, frame_data(frame))
                if not write:
                    self.read_state = "crossing"
                    self.read_tag = tag
        out[12] = status
        return out

    def complete(self, read_data=0):
        write, address, data = self.access
        self.performed.append(self.access)
        self.access = None
        if not write:
            self.read_state = "ready"
            self.read_data = read_data

    def lose_engine(self):
        """Engine not ready: an access in flight is dropped, read data lost."""
        self.engine_ready = False
        self.access = None
        self.read_state = "none"

    def ring_reset(self):
        self.access = None
        self.read_state = "none"
