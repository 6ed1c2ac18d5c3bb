# =====================================================================
# nr.py
# NR synchronization signals and broadcast channel chain
# =====================================================================

from functools import lru_cache

import numpy as np

# ---------------------------------------------------------------------
# Block layout
# ---------------------------------------------------------------------

BLOCK_SUBCARRIERS = 240
BLOCK_SYMBOLS = 4
SYNC_FIRST = 56
SYNC_LAST = 182
SEQUENCE_LENGTH = 127
PBCH_BITS = 864
PBCH_DATA_ELEMENTS = 432
PBCH_DMRS_ELEMENTS = 144
L_MAX = 8

# ---------------------------------------------------------------------
# Pseudo-random sequence
# ---------------------------------------------------------------------


@lru_cache(maxsize=4096)
def _gold(c_init, length):
    # 3GPP TS 38.211, section 5.2.1
    offset = 1600
    total = offset + length
    x1 = np.zeros(total + 59, dtype=np.uint8)
    x2 = np.zeros(total + 59, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    # Steps of 28 never read a value of the same step
    for n in range(0, total, 28):
        x1[n + 31:n + 59] = x1[n + 3:n + 31] ^ x1[n:n + 28]
        x2[n + 31:n + 59] = x2[n + 3:n + 31] ^ x2[n + 2:n + 30] ^ x2[n + 1:n + 29] ^ x2[n:n + 28]
    sequence = x1[offset:total] ^ x2[offset:total]
    sequence.setflags(write=False)
    return sequence


def gold_sequence(c_init, length):
    """Pseudo-random sequence c(n), n = 0 .. length - 1, as 0/1 values."""
    return _gold(int(c_init), int(length)).copy()


# ---------------------------------------------------------------------
# Primary and secondary sequences
# ---------------------------------------------------------------------


def _m_sequence(taps, initial):
    # x(i + 7) = sum of x(i + t) over taps, modulo 2
    x = np.zeros(SEQUENCE_LENGTH + 7, dtype=np.int64)
    x[:7] = initial
    for i in range(SEQUENCE_LENGTH):
        x[i + 7] = sum(x[i + t] for t in taps) & 1
    return x[:SEQUENCE_LENGTH]


@lru_cache(maxsize=None)
def _pss_base():
    # 3GPP TS 38.211, section 7.4.2.2: [x(6) .. x(0)] = [1 1 1 0 1 1 0]
    return _m_sequence((4, 0), [0, 1, 1, 0, 1, 1, 1])


@lru_cache(maxsize=None)
def _sss_bases():
    # 3GPP TS 38.211, section 7.4.2.3: [x(6) .. x(0)] = [0 0 0 0 0 0 1]
    start = [1, 0, 0, 0, 0, 0, 0]
    return _m_sequence((4, 0), start), _m_sequence((1, 0), start)


def pss(n_id2):
    """Primary sequence d_PSS(n), n = 0 .. 126, as +1/-1."""
    if n_id2 not in (0, 1, 2):
        raise ValueError("N_ID2 must be 0, 1 or 2")
    n = np.arange(SEQUENCE_LENGTH)
    x = _pss_base()
    return 1 - 2 * x[(n + 43 * n_id2) % SEQUENCE_LENGTH]


def sss(n_id1, n_id2):
    """Secondary sequence d_SSS(n), n = 0 .. 126, as +1/-1."""
    if not 0 <= n_id1 < 336 or n_id2 not in (0, 1, 2):
        raise ValueError("N_ID1 must be 0 .. 335 and N_ID2 0 .. 2")
    x0, x1 = _sss_bases()
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    n = np.arange(SEQUENCE_LENGTH)
    return (1 - 2 * x0[(n + m0) % SEQUENCE_LENGTH]) * (1 - 2 * x1[(n + m1) % SEQUENCE_LENGTH])


def split_cell_id(cell_id):
    """Physical cell identity 3 N_ID1 + N_ID2 as (N_ID1, N_ID2)."""
    if not 0 <= cell_id < 1008:
        raise ValueError("cell identity must be 0 .. 1007")
    return cell_id // 3, cell_id % 3


# ---------------------------------------------------------------------
# Broadcast channel reference signal and scrambling
# ---------------------------------------------------------------------


def pbch_dmrs(cell_id, block_index):
    """PBCH DMRS r(m), m = 0 .. 143, for L_max = 8."""
    # 3GPP TS 38.211, section 7.4.1.4.1, i_SSB with L_max = 8
    i_ssb = block_index & 7
    c_init = (1 << 11) * (i_ssb + 1) * (cell_id // 4 + 1) + (1 << 6) * (i_ssb + 1) + cell_id % 4
    c = gold_sequence(c_init, 2 * PBCH_DMRS_ELEMENTS).astype(np.float64)
    return ((1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])) / np.sqrt(2)


def pbch_scrambling(cell_id, block_index):
    """Second scrambling sequence of the 864 PBCH bits, c(i + v M_bit)."""
    # 3GPP TS 38.211, section 7.3.3.1, v from the 3 LSBs for L_max = 8
    v = block_index & 7
    c = gold_sequence(cell_id, (v + 1) * PBCH_BITS)
    return c[v * PBCH_BITS:(v + 1) * PBCH_BITS].copy()


def qpsk(bits):
    """QPSK symbols of a bit sequence (3GPP TS 38.211, section 5.1.3)."""
    b = np.asarray(bits, dtype=np.float64)
    return ((1 - 2 * b[0::2]) + 1j * (1 - 2 * b[1::2])) / np.sqrt(2)


# ---------------------------------------------------------------------
# Block mapping
# ---------------------------------------------------------------------


def _pbch_subcarriers(symbol):
    if symbol in (1, 3):
        return list(range(BLOCK_SUBCARRIERS))
    if symbol == 2:
        return list(range(0, 48)) + list(range(192, 240))
    return []


def pbch_positions(cell_id):
    """(symbol, subcarrier) of the 432 data and 144 DMRS elements, in mapping order."""
    # 3GPP TS 38.211, section 7.4.3.1, k first and then l
    v = cell_id % 4
    data = []
    dmrs = []
    for symbol in (1, 2, 3):
        for k in _pbch_subcarriers(symbol):
            if k % 4 == v:
                dmrs.append((symbol, k))
            else:
                data.append((symbol, k))
    return data, dmrs


def block_grid(cell_id, block_index, codeword):
    """Resource grid of one SS/PBCH block, 4 symbols by 240 subcarriers.

    codeword holds the 864 rate-matched bits before the second scrambling.
    """
    n_id1, n_id2 = split_cell_id(cell_id)
    grid = np.zeros((BLOCK_SYMBOLS, BLOCK_SUBCARRIERS), dtype=np.complex128)
    grid[0, SYNC_FIRST:SYNC_LAST + 1] = pss(n_id2)
    grid[2, SYNC_FIRST:SYNC_LAST + 1] = sss(n_id1, n_id2)

    bits = np.asarray(codeword, dtype=np.uint8) ^ pbch_scrambling(cell_id, block_index)
    data, dmrs = pbch_positions(cell_id)
    symbols = qpsk(bits)
    for (l, k), value in zip(data, symbols):
        grid[l, k] = value
    for (l, k), value in zip(dmrs, pbch_dmrs(cell_id, block_index)):
        grid[l, k] = value
    return grid


# ---------------------------------------------------------------------
# BCH payload generation
# ---------------------------------------------------------------------

# 3GPP TS 38.212, Table 7.1.1-1, interleaving pattern G(j)
PAYLOAD_PATTERN = (16, 23, 18, 17, 8, 30, 10, 6, 24, 7, 0, 5, 3, 2, 1, 4,
                   9, 11, 12, 13, 14, 15, 19, 20, 21, 22, 25, 26, 27, 28, 29, 31)

MIB_BITS = 24
MIB_FRAME_BITS = range(1, 7)
PAYLOAD_BITS = 32


def _field(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def mib_bits(frame, subcarrier_spacing_common=1, subcarrier_offset=0,
             dmrs_position=0, coreset_zero=0, search_space_zero=0,
             not_barred=1, intra_frequency_not_allowed=0):
    """The 24 bits of the BCH message carrying a MIB, as the payload's a-bar_0 .. a-bar_23."""
    # Message choice, then the MIB fields in order (3GPP TS 38.331, section 6.2.2)
    bits = [0]
    bits += _field(frame >> 4, 6)
    bits += _field(subcarrier_spacing_common, 1)
    bits += _field(subcarrier_offset, 4)
    bits += _field(dmrs_position, 1)
    bits += _field(coreset_zero, 4)
    bits += _field(search_space_zero, 4)
    bits += _field(not_barred, 1)
    bits += _field(intra_frequency_not_allowed, 1)
    bits += [0]
    return np.array(bits, dtype=np.uint8)


def bch_payload(frame, half_frame=0, subcarrier_offset_msb=0, **mib_fields):
    """Payload a-bar_0 .. a-bar_31: the MIB and the eight timing bits (section 7.1.1)."""
    if not 0 <= frame < 1024:
        raise ValueError("frame number must be 0 .. 1023")
    payload = list(mib_bits(frame, **mib_fields))
    payload += [(frame >> 3) & 1, (frame >> 2) & 1, (frame >> 1) & 1, frame & 1]
    payload += [half_frame & 1]
    payload += [subcarrier_offset_msb & 1, 0, 0]
    return np.array(payload, dtype=np.uint8)


def _is_frame_bit(i):
    return i in MIB_FRAME_BITS or MIB_BITS <= i < MIB_BITS + 4


def interleave_payload(payload):
    """Payload interleaving of 3GPP TS 38.212, section 7.1.1."""
    a = np.zeros(PAYLOAD_BITS, dtype=np.uint8)
    j_frame = 0
    j_half = 10
    j_block = 11
    j_other = 14
    for i, bit in enumerate(payload):
        if _is_frame_bit(i):
            a[PAYLOAD_PATTERN[j_frame]] = bit
            j_frame += 1
        elif i == MIB_BITS + 4:
            a[PAYLOAD_PATTERN[j_half]] = bit
        elif i >= MIB_BITS + 5:
            a[PAYLOAD_PATTERN[j_block]] = bit
            j_block += 1
        else:
            a[PAYLOAD_PATTERN[j_other]] = bit
            j_other += 1
    return a


# Interleaved positions of the half-frame bit and of the 3rd and 2nd frame LSBs
UNSCRAMBLED_POSITIONS = (PAYLOAD_PATTERN[10], PAYLOAD_PATTERN[7], PAYLOAD_PATTERN[8])


def payload_scrambling(cell_id, frame):
    """Scrambling sequence s_0 .. s_31 of 3GPP TS 38.212, section 7.1.2, for L_max = 8."""
    m = PAYLOAD_BITS - 3
    v = (frame >> 1) & 3
    c = gold_sequence(cell_id, (v + 1) * m)
    s = np.zeros(PAYLOAD_BITS, dtype=np.uint8)
    j = 0
    for i in range(PAYLOAD_BITS):
        if i in UNSCRAMBLED_POSITIONS:
            continue
        s[i] = c[j + v * m]
        j += 1
    return s


# ---------------------------------------------------------------------
# CRC, polar code and rate matching
# ---------------------------------------------------------------------

CRC24C = 0xB2B117
CRC_BITS = 24


def crc24c(bits):
    """CRC24C parity bits p_0 .. p_23 (3GPP TS 38.212, section 5.1)."""
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24C
    return np.array(_field(register, CRC_BITS), dtype=np.uint8)


POLAR_N = 512
POLAR_K = 56

# 3GPP TS 38.212, section 5.3.1.1 with Table 5.3.1.1-1, I_IL = 1, evaluated for K = 56
INPUT_INTERLEAVER = (0, 2, 3, 5, 7, 10, 11, 12, 14, 15, 18, 19, 21, 24, 26, 30,
                     31, 32, 1, 4, 6, 8, 13, 16, 20, 22, 25, 27, 33, 9, 17, 23,
                     28, 34, 29, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47,
                     48, 49, 50, 51, 52, 53, 54, 55)

# 3GPP TS 38.212, section 5.3.1.2 with Table 5.3.1.2-1: the 56 most reliable
# of the indices below 512 (n_PC = 0, E >= N so nothing is punctured or shortened)
INFORMATION_SET = (247, 253, 254, 255, 367, 375, 379, 381, 382, 383, 415, 431, 439, 441,
                   443, 444, 445, 446, 447, 463, 469, 470, 471, 473, 474, 475, 476, 477,
                   478, 479, 483, 485, 486, 487, 489, 490, 491, 492, 493, 494, 495, 497,
                   498, 499, 500, 501, 502, 503, 504, 505, 506, 507, 508, 509, 510, 511)

# 3GPP TS 38.212, Table 5.4.1.1-1, sub-block interleaver pattern P(i)
SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)


def polar_encode(c):
    """Input interleaving and polar encoding, N = 512, K = 56 (section 5.3.1)."""
    c = np.asarray(c, dtype=np.uint8)
    if c.size != POLAR_K:
        raise ValueError("the broadcast channel code takes 56 bits")
    u = np.zeros(POLAR_N, dtype=np.uint8)
    u[list(INFORMATION_SET)] = c[list(INPUT_INTERLEAVER)]
    return polar_transform(u)


def polar_transform(u):
    """d = u G_N, G_N the n-th Kronecker power of [[1, 0], [1, 1]]."""
    d = np.array(u, dtype=np.uint8)
    n = d.size
    half = 1
    while half < n:
        for start in range(0, n, 2 * half):
            d[start:start + half] ^= d[start + half:start + 2 * half]
        half *= 2
    return d


def rate_match(d, length=PBCH_BITS):
    """Sub-block interleaving and repetition to E bits (section 5.4.1), I_BIL = 0."""
    d = np.asarray(d, dtype=np.uint8)
    n = d.size
    block = n // 32
    index = np.arange(n)
    j = np.array(SUBBLOCK_PATTERN)[(32 * index) // n] * block + index % block
    y = d[j]
    return y[np.arange(length) % n]


# ---------------------------------------------------------------------
# Whole chain
# ---------------------------------------------------------------------


def encode_scrambled_payload(a_scrambled):
    """CRC, polar code and rate matching of a scrambled payload a'. Linear over GF(2)."""
    a_scrambled = np.asarray(a_scrambled, dtype=np.uint8)
    b = np.concatenate([a_scrambled, crc24c(a_scrambled)])
    return rate_match(polar_encode(b))


def scrambled_payload(cell_id, frame, half_frame=0, **payload_fields):
    """a' of 3GPP TS 38.212, section 7.1.2."""
    a = interleave_payload(bch_payload(frame, half_frame, **payload_fields))
    return a ^ payload_scrambling(cell_id, frame)


def bch_codeword(cell_id, frame, half_frame=0, **payload_fields):
    """The 864 rate-matched bits of the broadcast channel, before the PBCH scrambling."""
    payload = scrambled_payload(cell_id, frame, half_frame, **payload_fields)
    return encode_scrambled_payload(payload)


def codeword_difference(cell_id, frame_a, frame_b, half_frame=0, **payload_fields):
    """Codeword of frame_b xor codeword of frame_a, for one cell and one MIB."""
    difference = (scrambled_payload(cell_id, frame_a, half_frame, **payload_fields)
                  ^ scrambled_payload(cell_id, frame_b, half_frame, **payload_fields))
    return encode_scrambled_payload(difference)


def bits_to_hex(bits):
    """Bit i at position i counting from the top bit of the first hex digit."""
    bits = np.asarray(bits, dtype=np.uint8)
    if bits.size % 4:
        raise ValueError("bit count must be a multiple of 4")
    digits = bits.reshape(-1, 4) @ np.array([8, 4, 2, 1])
    return "".join("%x" % digit for digit in digits)


def hex_to_bits(text):
    return np.array([(int(digit, 16) >> (3 - i)) & 1 for digit in text for i in range(4)],
                    dtype=np.uint8)
