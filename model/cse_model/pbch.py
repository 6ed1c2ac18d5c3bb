# =============================================================================
# pbch.py : broadcast-channel unit, bit-accurate model
# =============================================================================
"""Bit-accurate model of the broadcast-channel unit (cse_pbch).

Bins are tuples (ant0 I, ant0 Q, ant1 I, ant1 Q) of 16-bit integers, indexed
by subcarrier k of the SS/PBCH block (0 to 239).
"""

from . import nr

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
LLR_BITS = 864
LLR_MAX = 127
SLOT_WORDS = 108
LLR_GAIN_NUMERATOR = 3744 << 24
DIVIDER_BITS = 36
QUALITY_SCALE = 96
QUALITY_OFFSET = 16
POWER_SHIFT = 20
MEASURE_MAX = (1 << 24) - 1

# Subcarrier runs of each block symbol (3GPP TS 38.211, section 7.4.3.1)
RUNS = {
    1: [(0, 239)],
    2: [(0, 47), (192, 239)],
    3: [(0, 239)],
}

# First DMRS sequence index and first LLR of each symbol
DMRS_FIRST = {1: 0, 2: 60, 3: 84}
LLR_FIRST = {1: 0, 2: 360, 3: 504}

# Polar code and payload tables (3GPP TS 38.212, sections 5.3.1, 5.4.1.1, 7.1.1)
INPUT_INTERLEAVER = nr.INPUT_INTERLEAVER
INFO_POSITIONS = nr.INFORMATION_SET
SUBBLOCK_PATTERN = nr.SUBBLOCK_PATTERN
PAYLOAD_PATTERN = nr.PAYLOAD_PATTERN

# Interleaved payload position of system frame number bit b (b = 9 is the MSB)
SFN_POSITION = {9 - j: PAYLOAD_PATTERN[j] for j in range(10)}

# Positions that the payload scrambling skips: half frame, SFN bits 2 and 1
UNSCRAMBLED = (PAYLOAD_PATTERN[10], PAYLOAD_PATTERN[7], PAYLOAD_PATTERN[8])
SCRAMBLED_POSITIONS = [i for i in range(32) if i not in UNSCRAMBLED]
PAYLOAD_SEGMENT = 29


# -----------------------------------------------------------------------------
# Small helpers
# -----------------------------------------------------------------------------
def saturate(value, limit):
    return max(-limit, min(limit, value))


def clamp_signed(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def gold(c_init, length, offset=0):
    """Bits c(offset) .. c(offset + length - 1), 3GPP TS 38.211, section 5.2.1."""
    return [int(bit) for bit in nr.gold_sequence(c_init, offset + length)[offset:]]


def dmrs_init(cell_id, block_index):
    """c_init of the DMRS sequence, 3GPP TS 38.211, section 7.4.1.4.1."""
    step = block_index + 1
    return (step * ((cell_id >> 2) + 1) << 11) + (step << 6) + (cell_id & 3)


def subcarrier_bin(k):
    return (k - 120) % 256


def dmrs_positions(run, v):
    first, last = run
    return list(range(first + v, last + 1, 4))


def divide(numerator, divisor):
    """Restoring divider of the unit: DIVIDER_BITS quotient bits, all ones for 0."""
    if divisor == 0:
        return (1 << DIVIDER_BITS) - 1
    return min(numerator // divisor, (1 << DIVIDER_BITS) - 1)


# -----------------------------------------------------------------------------
# Symbol 2 store and input quantization
# -----------------------------------------------------------------------------
def store_entries():
    """Subcarriers of symbol 2 in store order (entry e holds subcarrier k)."""
    return [k for run in RUNS[2] for k in range(run[0], run[1] + 1)]


def input_shift(symbol2):
    """Shift s so that symbol 2 fits in 7 bits: OR of |x| with ~x for negatives."""
    collected = 0
    for k in store_entries():
        for x in symbol2[k]:
            collected |= x if x >= 0 else ~x
    return max(0, collected.bit_length() - 6)


def quantize(bin_value, shift):
    return tuple(clamp_signed(x >> shift, 8) for x in bin_value)


def store_words(symbol2, shift):
    """Words 432 to 479: two subcarriers a word, bytes ant0 I, ant0 Q, ant1 I, ant1 Q."""
    words = []
    entries = store_entries()
    for e in range(0, len(entries), 2):
        word = 0
        for half in range(2):
            values = quantize(symbol2[entries[e + half]], shift)
            for lane, x in enumerate(values):
                word |= (x & 0xFF) << (32 * half + 8 * lane)
        words.append(word)
    return words


# -----------------------------------------------------------------------------
# DMRS channel values, block index decision and estimation
# -----------------------------------------------------------------------------
def channel(y, a, b):
    """H = Y conj(r) with r = a + jb, a and b = +1 or -1, for both antennas."""
    out = []
    for ant in range(2):
        re = y[2 * ant]
        im = y[2 * ant + 1]
        out.append((a * re + b * im, a * im - b * re))
    return out


def dmrs_runs(symbols, cell_id, c_init):
    """Channel values of the DMRS of symbols 1 and 2, one list per run."""
    bits = gold(c_init, 168)
    v = cell_id & 3
    runs = []
    m = 0
    for number in (1, 2):
        for run in RUNS[number]:
            values = []
            for k in dmrs_positions(run, v):
                a = 1 - 2 * bits[2 * m]
                b = 1 - 2 * bits[2 * m + 1]
                values.append(channel(symbols[number][k], a, b))
                m += 1
            runs.append(values)
    return runs


def decision_metric(runs):
    metric = 0
    for values in runs:
        for j in range(1, len(values)):
            for ant in range(2):
                now = values[j][ant]
                before = values[j - 1][ant]
                metric += now[0] * before[0] + now[1] * before[1]
    return metric


def decide(symbols, cell_id):
    """Block index with the largest metric, the lowest on a tie."""
    best_index = 0
    best_metric = None
    metrics = []
    for index in range(8):
        metric = decision_metric(dmrs_runs(symbols, cell_id, dmrs_init(cell_id, index)))
        metrics.append(metric)
        if best_metric is None or metric > best_metric:
            best_metric = metric
            best_index = index
    return best_index, metrics


def estimate(runs):
    """Signal sum S and second-difference noise sum N over interior DMRS."""
    signal = 0
    noise = 0
    for values in runs:
        for j in range(1, len(values) - 1):
            for ant in range(2):
                now = values[j][ant]
                before = values[j - 1][ant]
                after = values[j + 1][ant]
                signal += now[0] ** 2 + now[1] ** 2
                e_re = 2 * now[0] - before[0] - after[0]
                e_im = 2 * now[1] - before[1] - after[1]
                noise += e_re ** 2 + e_im ** 2
    return signal, noise


def block_power(signal, noise, shift):
    excess = max(0, 6 * signal - noise)
    return min(MEASURE_MAX, excess >> (POWER_SHIFT - 2 * shift))


def block_quality(signal, noise):
    ratio = divide(QUALITY_SCALE * signal, noise)
    return min(MEASURE_MAX, max(0, ratio - QUALITY_OFFSET))


def llr_gain(noise):
    """Mantissa and right shift of the LLR gain 3744 / N."""
    gain = divide(LLR_GAIN_NUMERATOR, noise)
    exponent = max(0, gain.bit_length() - 8)
    mantissa = gain >> exponent
    return mantissa, max(0, 24 - exponent)


# -----------------------------------------------------------------------------
# Equalization and LLRs
# -----------------------------------------------------------------------------
def scale_llr(value, mantissa, shift):
    product = value * mantissa
    if shift > 0:
        product = (product + (1 << (shift - 1))) >> shift
    return saturate(product, LLR_MAX)


def equalize(symbol, number, cell_id, c_init, mantissa, shift, block_index):
    """Descrambled LLRs of one symbol in codeword order."""
    v = cell_id & 3
    first_llr = LLR_FIRST[number]
    dmrs_bits = gold(c_init, 2 * 144)
    scrambling = gold(cell_id, LLR_BITS, LLR_BITS * block_index)
    m = DMRS_FIRST[number]
    llrs = []
    for run in RUNS[number]:
        first, last = run
        positions = dmrs_positions(run, v)
        count = len(positions)
        lower = upper = None
        for group in range(count + 1):
            if group < count:
                a = 1 - 2 * dmrs_bits[2 * m]
                b = 1 - 2 * dmrs_bits[2 * m + 1]
                m += 1
                fresh = channel(symbol[positions[group]], a, b)
                lower = fresh if group == 0 else upper
                upper = fresh
            else:
                lower = upper
            base = first + v + 4 * group - 4
            for weight in (1, 2, 3):
                k = base + weight
                if k < first or k > last:
                    continue
                y = symbol[k]
                z_re = 0
                z_im = 0
                for ant in range(2):
                    h_re = (4 - weight) * lower[ant][0] + weight * upper[ant][0]
                    h_im = (4 - weight) * lower[ant][1] + weight * upper[ant][1]
                    y_re = y[2 * ant]
                    y_im = y[2 * ant + 1]
                    z_re += h_re * y_re + h_im * y_im
                    z_im += h_re * y_im - h_im * y_re
                for value in (z_re, z_im):
                    index = first_llr + len(llrs)
                    llr = scale_llr(value, mantissa, shift)
                    if scrambling[index]:
                        llr = -llr
                    llrs.append(llr)
    return llrs


def process_block(cell_id, symbol1, symbol2, symbol3):
    """One block from its three transform outputs (dicts or lists by subcarrier)."""
    shift = input_shift(symbol2)
    quantized = {
        1: [quantize(symbol1[k], shift) for k in range(240)],
        2: [quantize(symbol2[k], shift) if (k < 48 or k >= 192) else None for k in range(240)],
        3: [quantize(symbol3[k], shift) for k in range(240)],
    }
    index, metrics = decide(quantized, cell_id)
    c_init = dmrs_init(cell_id, index)
    signal, noise = estimate(dmrs_runs(quantized, cell_id, c_init))
    mantissa, llr_shift = llr_gain(noise)
    llrs = []
    for number in (1, 2, 3):
        llrs += equalize(quantized[number], number, cell_id, c_init, mantissa, llr_shift, index)
    return {
        "shift": shift,
        "block_index": index,
        "metrics": metrics,
        "signal": signal,
        "noise": noise,
        "power": block_power(signal, noise, shift),
        "quality": block_quality(signal, noise),
        "mantissa": mantissa,
        "llr_shift": llr_shift,
        "llrs": llrs,
        "store": store_words(symbol2, shift),
    }


# -----------------------------------------------------------------------------
# Difference encoder
# -----------------------------------------------------------------------------
def payload_difference(cell_id, frame_a, frame_b):
    """Interleaved, scrambled payload difference a'(frame_a) xor a'(frame_b)."""
    delta = [0] * 32
    changed = frame_a ^ frame_b
    for bit, position in SFN_POSITION.items():
        delta[position] ^= (changed >> bit) & 1
    segment_a = (frame_a >> 1) & 3
    segment_b = (frame_b >> 1) & 3
    scrambling = gold(cell_id, 4 * PAYLOAD_SEGMENT)
    for segment in (segment_a, segment_b):
        for j, position in enumerate(SCRAMBLED_POSITIONS):
            delta[position] ^= scrambling[PAYLOAD_SEGMENT * segment + j]
    return delta


def info_bits(payload):
    """Polar input u at the information positions, after CRC and interleaving."""
    coded = list(payload) + [int(bit) for bit in nr.crc24c(payload)]
    return {INFO_POSITIONS[k]: coded[INPUT_INTERLEAVER[k]] for k in range(56)}


def codeword_bit(info, k):
    """Rate-matched bit k from the information bits: x_i = xor of u_j, i within j."""
    n = k % 512
    i = SUBBLOCK_PATTERN[n >> 4] * 16 + (n & 15)
    value = 0
    for j, u in info.items():
        if (i & ~j) == 0:
            value ^= u
    return value


def difference_word(info, word):
    """Eight difference bits of LLR word `word`, bit t for LLR 8 word + t."""
    bits = 0
    for t in range(8):
        bits |= codeword_bit(info, 8 * word + t) << t
    return bits


def codeword_difference(cell_id, frame_a, frame_b):
    info = info_bits(payload_difference(cell_id, frame_a, frame_b))
    return [codeword_bit(info, k) for k in range(LLR_BITS)]


# -----------------------------------------------------------------------------
# Combining, slots and the LLR port
# -----------------------------------------------------------------------------
def combine(slot, llrs, first, correct, difference):
    """New slot contents from a block's LLRs (lists of 864 integers)."""
    out = []
    for i in range(LLR_BITS):
        value = llrs[i]
        if correct and difference[i]:
            value = -value
        if first:
            out.append(value)
        else:
            out.append(saturate(slot[i] + value, LLR_MAX))
    return out


def pack_words(llrs):
    words = []
    for w in range(len(llrs) // 8):
        word = 0
        for t in range(8):
            word |= (llrs[8 * w + t] & 0xFF) << (8 * t)
        words.append(word)
    return words


def header_beat(cell_id, frame, known, bursts, blocks, slot):
    return (cell_id | (frame << 10) | (known << 20) | (bursts << 21)
            | (blocks << 25) | (slot << 33))


def slot_beats(slot_llrs, header):
    """The 55 beats of a slot: header, then 16 LLRs a beat."""
    words = pack_words(slot_llrs)
    beats = [header]
    for b in range(54):
        beats.append(words[2 * b] | (words[2 * b + 1] << 64))
    return beats


class Slot:
    """Header fields and LLRs of one combining slot."""

    def __init__(self):
        self.llrs = [0] * LLR_BITS
        self.cell_id = 0
        self.frame = 0
        self.known = 0
        self.bursts = 0
        self.blocks = 0
        self.last_frame = 0

    def take(self, cell_id, llrs, first, correct, known, reference_frame, frame):
        difference = [0] * LLR_BITS
        if correct:
            difference = codeword_difference(cell_id, reference_frame, frame)
        self.llrs = combine(self.llrs, llrs, first, correct, difference)
        if first:
            self.cell_id = cell_id
            self.known = known
            self.frame = frame if known else 0
            self.bursts = 1
            self.blocks = 1
        else:
            if known and frame != self.last_frame:
                self.bursts = min(15, self.bursts + 1)
            self.blocks = min(255, self.blocks + 1)
        self.last_frame = frame

    def header(self, slot):
        return header_beat(self.cell_id, self.frame, self.known, self.bursts, self.blocks, slot)

    def free(self):
        self.cell_id = 0
        self.frame = 0
        self.known = 0
        self.bursts = 0
        self.blocks = 0
        self.last_frame = 0

