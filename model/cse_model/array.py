# ============================================================================
# array.py : ingress, sample buffer, correlator array and peak unit
# ============================================================================
"""Bit-accurate model of cse_ingress, cse_sample_buffer, cse_correlator and
cse_peak.

Samples are 64-bit words as they arrive on sample_data. Replica words are
30-bit integers as written to the replica window. Correlations are signed
Python integers already wrapped to 24 bits.
"""

import numpy

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
LANES = 64
GROUP_LANES = 32
SEARCH_LANES = 30
HYPOTHESES = 15
ANTENNAS = 2
TAPS = 256
HALF_TAPS = 128

ACCUMULATOR_BITS = 24
INPUT_BITS = 15
INDEX_BITS = 12
INDEX_MODULUS = 1 << INDEX_BITS

BANKS = 4
BANK_WORDS = 256
BUFFER_SAMPLES = BANKS * BANK_WORDS

# Replica delay between group A and group B, in steps (section 4.2 of the
# specification derives it).
REPLICA_DELAY = 128

# Ingress drop rule
WAITING_LIMIT = 4
DROP_COUNT_MAX = 0xFFFF
SAMPLE_COUNT_BITS = 24

# Symbol loads
SYMBOL_TAPS = 256
LOAD_FIFO_ENTRIES = 4
LOAD_AGE_LIMIT = 1016

# Peak unit
METRIC_SHIFT = 8
METRIC_MAX = 0xFFFF
CANDIDATE_WORDS = 256
DRAIN_BATCHES = 8
BATCH_LANES = 4


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def wrap(value, bits):
    """Two's complement wrap of value to a signed field of bits."""
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def index_distance(newer, older):
    """Signed distance newer - older of two 12-bit sample indices."""
    return wrap(newer - older, INDEX_BITS)


# ----------------------------------------------------------------------------
# Sample word
# ----------------------------------------------------------------------------
def sample_word(i0, q0, i1, q1):
    """Pack four signed 16-bit components into a 64-bit sample word."""
    word = 0
    for position, value in enumerate((i0, q0, i1, q1)):
        word |= to_unsigned(value, 16) << (16 * position)
    return word


def sample_component(word, antenna, quadrature):
    """Signed 16-bit component of a sample word."""
    position = 2 * antenna + (1 if quadrature else 0)
    return wrap((word >> (16 * position)) & 0xFFFF, 16)


def lane_input(word, antenna):
    """The 15 most significant bits of I and Q, as signed 15-bit values."""
    in_phase = sample_component(word, antenna, False) >> 1
    quadrature = sample_component(word, antenna, True) >> 1
    return in_phase, quadrature


# ----------------------------------------------------------------------------
# Sample buffer layout
# ----------------------------------------------------------------------------
def bank_of(index):
    return index % BANKS


def address_of(index):
    return (index // BANKS) % BANK_WORDS


# ----------------------------------------------------------------------------
# Replica words
# ----------------------------------------------------------------------------
def replica_signs(word, hypothesis):
    """In-phase and quadrature sign bits of one hypothesis (1 is negative)."""
    return (word >> (2 * hypothesis)) & 1, (word >> (2 * hypothesis + 1)) & 1


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------
def tap_terms(in_phase, quadrature, sign_i, sign_q):
    """Products of one tap: y times the conjugate of the replica signs.

    The in-phase term is s_I*y_I + s_Q*y_Q and the quadrature term is
    s_I*y_Q - s_Q*y_I, with s = +1 for a sign bit 0 and -1 for 1.
    """
    s_i = -1 if sign_i else 1
    s_q = -1 if sign_q else 1
    return s_i * in_phase + s_q * quadrature, s_i * quadrature - s_q * in_phase


def accumulate(pairs):
    """Sum of (I, Q) terms, wrapped to the 24-bit accumulators."""
    total_i = 0
    total_q = 0
    for term_i, term_q in pairs:
        total_i = wrap(total_i + term_i, ACCUMULATOR_BITS)
        total_q = wrap(total_q + term_q, ACCUMULATOR_BITS)
    return total_i, total_q


def correlate(samples, replicas, end_index, hypothesis, antenna,
              first_tap=0, last_tap=TAPS - 1):
    """Correlation of the window that ends on end_index, over a tap range.

    samples maps a sample index (modulo 4096) to its word. Tap k takes
    sample end_index - 255 + k and replica word k.
    """
    terms = []
    for tap in range(first_tap, last_tap + 1):
        index = (end_index - (TAPS - 1) + tap) % INDEX_MODULUS
        in_phase, quadrature = lane_input(samples[index], antenna)
        sign_i, sign_q = replica_signs(replicas[tap], hypothesis)
        terms.append(tap_terms(in_phase, quadrature, sign_i, sign_q))
    return accumulate(terms)


def lane_hypothesis(lane):
    return lane // 2


def lane_antenna(lane):
    return lane % 2


def window_results_by_tap(samples, replicas, end_index):
    """The 30 search-lane results (I, Q) of one window, tap by tap."""
    return [correlate(samples, replicas, end_index, lane_hypothesis(lane),
                      lane_antenna(lane))
            for lane in range(SEARCH_LANES)]


def window_results(samples, replicas, end_index):
    """The 30 search-lane results (I, Q) of one window, lane order.

    Same values as window_results_by_tap, formed as one matrix product.
    The sum is wrapped once, which equals wrapping after every tap.
    """
    indices = [(end_index - (TAPS - 1) + tap) % INDEX_MODULUS for tap in range(TAPS)]
    words = numpy.array([samples[index] for index in indices], dtype=numpy.uint64)
    fields = [((words >> numpy.uint64(16 * position)) & numpy.uint64(0xFFFF)).astype(numpy.int64)
              for position in range(4)]
    fields = [numpy.where(field >= 0x8000, field - 0x10000, field) >> 1 for field in fields]
    in_phase = numpy.stack([fields[0], fields[2]], axis=1)
    quadrature = numpy.stack([fields[1], fields[3]], axis=1)
    replica_words = numpy.array(replicas[:TAPS], dtype=numpy.int64)
    bits = (replica_words[:, None] >> numpy.arange(2 * HYPOTHESES)[None, :]) & 1
    sign_i = 1 - 2 * bits[:, 0::2]
    sign_q = 1 - 2 * bits[:, 1::2]
    total_i = sign_i.T @ in_phase + sign_q.T @ quadrature
    total_q = sign_i.T @ quadrature - sign_q.T @ in_phase
    return [(wrap(int(total_i[lane_hypothesis(lane), lane_antenna(lane)]), ACCUMULATOR_BITS),
             wrap(int(total_q[lane_hypothesis(lane), lane_antenna(lane)]), ACCUMULATOR_BITS))
            for lane in range(SEARCH_LANES)]


def window_group(end_index):
    """0 for group A (even end sample), 1 for group B (odd)."""
    return end_index % 2


# ----------------------------------------------------------------------------
# Estimator lanes
# ----------------------------------------------------------------------------
def partial_correlations(samples, replicas, end_index, hypothesis):
    """The eight partial correlations in partial_data order.

    The order is ant0 first I, ant0 first Q, ant0 second I, ant0 second Q,
    then the same for antenna 1, where first is taps 0 to 127 and second is
    taps 128 to 255.
    """
    values = []
    for antenna in range(ANTENNAS):
        first = correlate(samples, replicas, end_index, hypothesis, antenna,
                          0, HALF_TAPS - 1)
        second = correlate(samples, replicas, end_index, hypothesis, antenna,
                           HALF_TAPS, TAPS - 1)
        values.extend([first[0], first[1], second[0], second[1]])
    return values


def pack_partials(values):
    """192-bit partial_data word, value 0 in bits 23:0."""
    word = 0
    for position, value in enumerate(values):
        word |= to_unsigned(value, ACCUMULATOR_BITS) << (ACCUMULATOR_BITS * position)
    return word


# ----------------------------------------------------------------------------
# Peak unit
# ----------------------------------------------------------------------------
def magnitude(in_phase, quadrature):
    """max(|I|, |Q|) + (min(|I|, |Q|) >> 1) of 24-bit values."""
    first = abs(in_phase)
    second = abs(quadrature)
    return max(first, second) + (min(first, second) >> 1)


def metric(results, hypothesis):
    """Primary metric and saturation flag of one hypothesis."""
    total = (magnitude(*results[2 * hypothesis])
             + magnitude(*results[2 * hypothesis + 1]))
    shifted = total >> METRIC_SHIFT
    if shifted > METRIC_MAX:
        return METRIC_MAX, 1
    return shifted, 0


def primary_sequence(hypothesis):
    """N_ID2 of a hypothesis (interface, section 6.4)."""
    return hypothesis // 5


def unpack_thresholds(word):
    """The three 16-bit thresholds of peak_threshold, sequence 0 first."""
    return tuple((word >> (16 * sequence)) & 0xFFFF for sequence in range(3))


def peak_choice(values, mask, thresholds):
    """Candidate hypothesis from the 15 metrics of one window, or None.

    A hypothesis takes part when its mask bit is set and its metric is
    strictly above the threshold of its own primary sequence. The largest
    metric among those wins, the lowest hypothesis on a tie.
    """
    best = None
    for hypothesis in range(HYPOTHESES):
        if not (mask >> hypothesis) & 1:
            continue
        if values[hypothesis] <= thresholds[primary_sequence(hypothesis)]:
            continue
        if best is None or values[hypothesis] > values[best]:
            best = hypothesis
    return best


def peak_search(results, mask, thresholds):
    """Candidate of one window from its lane results.

    thresholds holds one threshold for each primary sequence. Returns
    (candidate, metric, hypothesis, saturated), with zeros when there is no
    candidate.
    """
    metrics = [metric(results, hypothesis) for hypothesis in range(HYPOTHESES)]
    best = peak_choice([value for value, _ in metrics], mask, thresholds)
    if best is None:
        return False, 0, 0, 0
    return True, metrics[best][0], best, metrics[best][1]


def candidate_record(metric_value, end_index, hypothesis, saturated, group):
    """34-bit candidate record (interface, section 6.4)."""
    return (metric_value
            | (end_index % INDEX_MODULUS) << 16
            | hypothesis << 28
            | saturated << 32
            | group << 33)


def record_fields(record):
    return {
        "metric": record & 0xFFFF,
        "end_index": (record >> 16) & 0xFFF,
        "hypothesis": (record >> 28) & 0xF,
        "saturated": (record >> 32) & 1,
        "group": (record >> 33) & 1,
    }


class CandidateMemory:
    """Two banks of records, each written at its own wrapping pointer."""

    def __init__(self):
        self.banks = [[None] * CANDIDATE_WORDS for _ in range(2)]
        self.pointers = [0, 0]

    def write(self, group, record):
        address = self.pointers[group]
        self.banks[group][address] = record
        self.pointers[group] = (address + 1) % CANDIDATE_WORDS
        return (group << 8) | address

    def read(self, window_address):
        return self.banks[(window_address >> 8) & 1][window_address & 0xFF]


def peak_events(samples, replicas, end_indices, mask, thresholds, memory=None):
    """Candidate records of a list of windows, as (record, peak_address)."""
    memory = memory or CandidateMemory()
    events = []
    for end_index in end_indices:
        results = window_results(samples, replicas, end_index)
        found, value, hypothesis, saturated = peak_search(results, mask, thresholds)
        if found:
            group = window_group(end_index)
            record = candidate_record(value, end_index, hypothesis, saturated, group)
            events.append((record, memory.write(group, record)))
    return events


# ----------------------------------------------------------------------------
# Ingress drop rule
# ----------------------------------------------------------------------------
def drop_decision(next_index, array_next_end):
    """True when a sample that would take next_index must be dropped."""
    return index_distance(next_index, array_next_end) >= WAITING_LIMIT


def saturating_add(value, increment, maximum):
    return min(value + increment, maximum)


# ----------------------------------------------------------------------------
# Symbol loads
# ----------------------------------------------------------------------------
def load_outcome(newest_index, first_index):
    """'wait', 'send' or 'overwritten' for a load of samples first to first+255.

    newest_index is the newest written sample when the decision is made.
    """
    age = index_distance(newest_index, first_index)
    if age < SYMBOL_TAPS - 1:
        return "wait"
    if age > LOAD_AGE_LIMIT:
        return "overwritten"
    return "send"


# ----------------------------------------------------------------------------
# Sweep schedule
# ----------------------------------------------------------------------------
def sweep_reads(step, delay=REPLICA_DELAY, first_even_end=256):
    """Sample indices that groups A and B read at one step of a steady sweep.

    Group A sweeps windows first_even_end, +2, ... from step 0. Group B
    takes replica word k delay steps after group A, and the window it ends
    between A's windows e and e + 2 is e + 1.
    """
    tap_a = step % TAPS
    window_a = first_even_end + 2 * (step // TAPS)
    read_a = window_a - (TAPS - 1) + tap_a
    tap_b = (step - delay) % TAPS
    window_b = first_even_end + 1 + 2 * ((step - delay) // TAPS)
    read_b = window_b - (TAPS - 1) + tap_b
    return read_a, read_b


def bank_clashes(delay, steps=4 * TAPS, first_even_end=1000):
    """Steps at which groups A and B read one bank, for a given delay."""
    clashes = []
    for step in range(steps):
        read_a, read_b = sweep_reads(step, delay, first_even_end)
        if bank_of(read_a) == bank_of(read_b):
            clashes.append((step, read_a, read_b))
    return clashes


def estimator_reads(step, candidate_end, follow_group, delay=REPLICA_DELAY,
                    first_even_end=256):
    """Sample index the estimator lanes read at a step, or None.

    The lanes start on the first window of the followed group that begins
    at or after step 0 and whose end differs from candidate_end by 2
    modulo 4.
    """
    offset = 0 if follow_group == 0 else delay
    base_end = first_even_end + follow_group
    if step < offset:
        return None
    window = (step - offset) // TAPS
    tap = (step - offset) % TAPS
    start_window = 0
    while (base_end + 2 * start_window - candidate_end) % 4 != 2:
        start_window += 1
    if window != start_window:
        return None
    return candidate_end - (TAPS - 1) + tap


def three_bank_check(delay=REPLICA_DELAY, first_even_end=256):
    """Steps where A, B and the estimator lanes meet on one bank.

    Every candidate end of both parities within a few windows is tried.
    """
    faults = []
    for candidate_end in range(first_even_end - 8, first_even_end):
        group = candidate_end % 2
        for step in range(6 * TAPS):
            read_e = estimator_reads(step, candidate_end, group, delay,
                                     first_even_end)
            if read_e is None:
                continue
            read_a, read_b = sweep_reads(step, delay, first_even_end)
            banks = {bank_of(read_a), bank_of(read_b), bank_of(read_e)}
            if len(banks) != 3:
                faults.append((candidate_end, step, read_a, read_b, read_e))
    return faults


def window_end_spacing(delay=REPLICA_DELAY):
    """Steps from a group A window end to the next B end, and from B to A."""
    return delay, TAPS - delay


# ----------------------------------------------------------------------------
# Cycle model of the sweep, for the timing margins
# ----------------------------------------------------------------------------
class SweepModel:
    """Cycle model of the sweep control in cse_correlator.

    It follows the issue stage only: a window ends two cycles after the
    issue of its last tap, and a write in cycle W lets a read issue in W
    (forwarded) or later. Its purpose is the timing analysis of the
    specification, not a check of every register.
    """

    def __init__(self, delay=REPLICA_DELAY):
        self.delay = delay
        self.cycle = 0
        self.tap_a = 0
        self.end_a = 256
        self.valid_a = True
        self.end_b = 255
        self.valid_b = False
        self.announced = -1
        self.ends = []
        self.bank_faults = []

    def _read(self, end_index, tap):
        return end_index - (TAPS - 1) + tap

    def run(self, write_cycles, cycles, first_end=255):
        """write_cycles: cycle of the write of sample 0, 1, ...

        first_end must be odd here (the reset case).
        """
        self.end_a = first_end - 1
        self.valid_a = False
        self.end_b = first_end - 2
        self.valid_b = False
        writes = {cycle: index for index, cycle in enumerate(write_cycles)}
        tap_offset = self.delay
        for cycle in range(cycles):
            self.cycle = cycle
            written_next = writes.get(cycle)
            tap_b = (self.tap_a - tap_offset) % TAPS
            read_a = self._read(self.end_a, self.tap_a)
            read_b = self._read(self.end_b, tap_b)
            available = self.announced if written_next is None else written_next
            ready_a = (not self.valid_a) or read_a <= available
            ready_b = (not self.valid_b) or read_b <= available
            clash = False
            if written_next is not None:
                bank = bank_of(written_next)
                if self.valid_a and read_a != written_next and bank_of(read_a) == bank:
                    clash = True
                if self.valid_b and read_b != written_next and bank_of(read_b) == bank:
                    clash = True
                self.announced = written_next
            if not (ready_a and ready_b) or clash:
                continue
            if self.valid_a and self.valid_b and bank_of(read_a) == bank_of(read_b):
                self.bank_faults.append((cycle, read_a, read_b))
            if self.tap_a == TAPS - 1:
                if self.valid_a:
                    self.ends.append((self.end_a, cycle + 2, written_next == read_a))
                self.end_a += 2
                self.valid_a = True
            if tap_b == TAPS - 1:
                if self.valid_b:
                    self.ends.append((self.end_b, cycle + 2, written_next == read_b))
                self.end_b += 2
                self.valid_b = True
            self.tap_a = (self.tap_a + 1) % TAPS
        return self.ends


def uniform_writes(count, spacing, start=10):
    """Write cycles of count samples at a spacing in cycles (may be fractional)."""
    return [start + int(n * spacing) for n in range(count)]
