# ============================================================================
# sss.py : channel store and coherent secondary sequence search
# ============================================================================
"""Bit-accurate model of cse_sss.

Bins are the transform's output words ((I0, Q0), (I1, Q1)) in natural order.
Sequences follow 3GPP TS 38.211, sections 7.4.2.2 and 7.4.2.3.
"""

from . import nr

SEQUENCE_LENGTH = 127
FIRST_SUBCARRIER = 56
CELL_GROUPS = 336
PARALLEL = 8
PASSES = CELL_GROUPS // PARALLEL
STORE_WORDS = 64

# Quantization of the kept combined values
KEPT_BITS = 8
KEPT_SHIFT = 7
KEPT_LIMIT = (1 << (KEPT_BITS - 1)) - 1
STORE_LIMIT = 127


# ----------------------------------------------------------------------------
# Sequences
# ----------------------------------------------------------------------------
# The sequence registers' start windows are taken from these, and the unit
# test checks that they give the same sequences as nr.pss and nr.sss.
def m_sequence(taps, initial):
    """x(i + 7) = XOR of x(i + tap) over taps; initial gives x(0) .. x(6)."""
    x = list(initial)
    while len(x) < SEQUENCE_LENGTH + 16:
        i = len(x) - 7
        value = 0
        for tap in taps:
            value ^= x[i + tap]
        x.append(value)
    return x[:SEQUENCE_LENGTH]


PSS_X = m_sequence((4, 0), (0, 1, 1, 0, 1, 1, 1))
SSS_X0 = m_sequence((4, 0), (1, 0, 0, 0, 0, 0, 0))
SSS_X1 = m_sequence((1, 0), (1, 0, 0, 0, 0, 0, 0))


def pss(nid2):
    """Primary sequence d_PSS(n), n = 0..126, as +1 and -1."""
    return [int(value) for value in nr.pss(nid2)]


def sss(nid1, nid2):
    """Secondary sequence d_SSS(n), n = 0..126, as +1 and -1."""
    return [int(value) for value in nr.sss(nid1, nid2)]


def window(sequence, start, length):
    """Register image of sequence[start .. start + length - 1], bit k = element start + k."""
    value = 0
    for k in range(length):
        value |= sequence[(start + k) % SEQUENCE_LENGTH] << k
    return value


def pss_window(nid2):
    return window(PSS_X, 43 * nid2, 7)


def x0_window(group, nid2):
    """Start of x0 for a pass: m0 = 15 group + 5 N_ID2, group = N_ID1 / 112."""
    return window(SSS_X0, 15 * group + 5 * nid2, 7)


def x1_window(row):
    """Start of x1 for a pass: m1 = 8 row, row = (N_ID1 mod 112) / 8."""
    return window(SSS_X1, 8 * row, 8)


# ----------------------------------------------------------------------------
# Quantization
# ----------------------------------------------------------------------------
def sequence_bin(n):
    """Transform bin of sequence element n (subcarrier 56 + n)."""
    return (FIRST_SUBCARRIER + n - 120) % 256


def magnitude_shift(bins):
    """Shift that brings the largest component of the sequence bins into 8 bits."""
    mask = 0
    for n in range(SEQUENCE_LENGTH):
        for antenna in bins[sequence_bin(n)]:
            for value in antenna:
                mask |= value if value >= 0 else ~value
    return max(0, mask.bit_length() - 7)


def quantize(value, shift):
    rounding = (1 << shift) >> 1
    return max(-STORE_LIMIT, min(STORE_LIMIT, (value + rounding) >> shift))


# ----------------------------------------------------------------------------
# Channel store
# ----------------------------------------------------------------------------
def channel(bins, nid2):
    """8-bit channel estimate H[n][antenna] = (I, Q) and its shift."""
    shift = magnitude_shift(bins)
    d = pss(nid2)
    estimate = []
    for n in range(SEQUENCE_LENGTH):
        word = bins[sequence_bin(n)]
        estimate.append(tuple((d[n] * quantize(i, shift), d[n] * quantize(q, shift))
                              for i, q in word))
    return estimate, shift


def store_words(estimate):
    """Pack the channel into 64 store words, four 16-bit entries each.

    Entry e of word w is element n = 2 w + e / 2, antenna e mod 2, with I in
    the low byte and Q in the high byte. Element 127 does not exist and is 0.
    """
    words = []
    for w in range(STORE_WORDS):
        word = 0
        for e in range(4):
            n = 2 * w + (e >> 1)
            if n < SEQUENCE_LENGTH:
                i, q = estimate[n][e & 1]
                word |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * e)
        words.append(word)
    return words


def store_entry(words, n, antenna):
    entry = (words[n >> 1] >> (16 * (2 * (n & 1) + antenna))) & 0xFFFF
    i = entry & 0xFF
    q = entry >> 8
    return (i - 256 if i > 127 else i), (q - 256 if q > 127 else q)


# ----------------------------------------------------------------------------
# Coherent combining
# ----------------------------------------------------------------------------
def combine(bins, words):
    """Kept values Re(sum over antennas of conj(H) Y), quantized, and the Y shift."""
    shift = magnitude_shift(bins)
    kept = []
    for n in range(SEQUENCE_LENGTH):
        word = bins[sequence_bin(n)]
        total = 0
        for antenna in range(2):
            h_i, h_q = store_entry(words, n, antenna)
            y_i = quantize(word[antenna][0], shift)
            y_q = quantize(word[antenna][1], shift)
            total += h_i * y_i + h_q * y_q
        rounding = 1 << (KEPT_SHIFT - 1)
        kept.append(max(-KEPT_LIMIT, min(KEPT_LIMIT, (total + rounding) >> KEPT_SHIFT)))
    return kept, shift


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
def correlations(kept, nid2):
    """Correlation of the kept values with each of the 336 sequences."""
    return [sum(d * z for d, z in zip(sss(nid1, nid2), kept)) for nid1 in range(CELL_GROUPS)]


def search(kept, nid2):
    """Best N_ID1 (lowest on a tie), cell identity and 16-bit metric."""
    values = correlations(kept, nid2)
    best = 0
    for nid1 in range(1, CELL_GROUPS):
        if values[nid1] > values[best]:
            best = nid1
    metric = max(0, min(0xFFFF, values[best]))
    return {"nid1": best, "cell_id": 3 * best + nid2, "metric": metric}


def detect(bins0, bins2, nid2):
    """Whole secondary detection of one candidate from its two transforms."""
    estimate, channel_shift = channel(bins0, nid2)
    words = store_words(estimate)
    kept, data_shift = combine(bins2, words)
    result = search(kept, nid2)
    result.update(store=words, kept=kept, channel_shift=channel_shift, data_shift=data_shift)
    return result
