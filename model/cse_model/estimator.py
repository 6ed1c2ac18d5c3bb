# ============================================================================
# estimator.py : fractional offset, derotation and symbol order of the chain
# ============================================================================
"""Bit-accurate model of cse_estimator.

Every function works on Python integers in the widths of the RTL. Complex
samples are pairs (I, Q), and one load word holds both antennas as
((I0, Q0), (I1, Q1)).
"""

import math

# ----------------------------------------------------------------------------
# Numerology
# ----------------------------------------------------------------------------
SYMBOL_SAMPLES = 274
USEFUL_SAMPLES = 256
INDEX_MODULUS = 4096

# Symbol order of the chain: primary, secondary, then the two others.
SYMBOL_ORDER = (0, 2, 1, 3)

# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------
ITERATIONS = 11
DATA_BITS = 19
ANGLE_BITS = 19                 # 2**19 is a full turn
HALF_TURN = 1 << (ANGLE_BITS - 1)
QUARTER_TURN = 1 << (ANGLE_BITS - 2)
EIGHTH_TURN = 1 << (ANGLE_BITS - 3)

ARCTANGENT = tuple(round(math.atan(2.0 ** -i) * HALF_TURN / math.pi)
                   for i in range(ITERATIONS))

GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))

# Partial correlation normalization
OPERAND_BITS = 12
VECTOR_BITS = 16


def wrap(value, bits):
    """Two's complement wrap of value to a signed field of bits."""
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def saturate(value, bits):
    """Clamp to the signed range of bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def magnitude_bits(values, bits):
    """OR of the ones' complement magnitudes; its bit length sets a shift."""
    mask = 0
    for value in values:
        value = wrap(value, bits)
        mask |= value if value >= 0 else ~value
    return mask.bit_length()


def cordic(x, y, z, vectoring):
    """Run the pre-rotation and the iterations of the shared pipeline.

    In rotation mode z is the angle to rotate by (full turn 2**19) and the
    data is multiplied by exp(j z). In vectoring mode z is ignored and the
    result z is the angle of (x, y). x and y are 16-bit inputs.
    """
    x <<= 1
    y <<= 1

    # Pre-rotation by a multiple of a quarter turn
    if vectoring:
        if x < 0:
            x, y = -x, -y
            z = -HALF_TURN
        else:
            z = 0
    else:
        alpha = z % (1 << ANGLE_BITS)
        quadrant = ((alpha + EIGHTH_TURN) >> (ANGLE_BITS - 2)) & 3
        z = wrap(alpha - quadrant * QUARTER_TURN, ANGLE_BITS)
        for _ in range(quadrant):
            x, y = -y, x

    # Iterations
    for i in range(ITERATIONS):
        if vectoring:
            direction = 1 if y < 0 else -1
        else:
            direction = 1 if z >= 0 else -1
        x_shift = x >> i
        y_shift = y >> i
        x = x - direction * y_shift
        y = y + direction * x_shift
        z = wrap(z - direction * ARCTANGENT[i], ANGLE_BITS)
        assert wrap(x, DATA_BITS) == x and wrap(y, DATA_BITS) == y
    return x, y, z


# ----------------------------------------------------------------------------
# Fractional offset
# ----------------------------------------------------------------------------
def partial_words(partial_data):
    """Split the 192-bit partial_data bus into its eight signed fields.

    Order: ant0 first I, ant0 first Q, ant0 second I, ant0 second Q, then
    the same for ant1.
    """
    return [wrap((partial_data >> (24 * k)) & 0xFFFFFF, 24) for k in range(8)]


def partial_bus(fields):
    """Pack eight signed 24-bit fields into the partial_data bus."""
    bus = 0
    for k, value in enumerate(fields):
        bus |= (value & 0xFFFFFF) << (24 * k)
    return bus


def partial_shift(fields):
    """Common right shift that brings every field into 12 bits."""
    return max(0, magnitude_bits(fields, 24) - (OPERAND_BITS - 1))


def partial_product(fields):
    """Sum over antennas of second x conj(first), on the shifted fields."""
    shift = partial_shift(fields)
    v = [value >> shift for value in fields]
    real = 0
    imag = 0
    for antenna in range(2):
        first_i, first_q, second_i, second_q = v[4 * antenna:4 * antenna + 4]
        real += second_i * first_i
        real += second_q * first_q
        imag += second_q * first_i
        imag -= second_i * first_q
    return real, imag


def vector_input(real, imag):
    """Shift the 26-bit product into the 16-bit vectoring input."""
    shift = max(0, magnitude_bits((real, imag), 26) - (VECTOR_BITS - 1))
    return real >> shift, imag >> shift


def replica_bias(hypothesis):
    """Angle that the sign-quantized replica alone adds, in offset units.

    The replica is the one the host writes (replicas.replica_signs). The two
    half-window sums of the exact replica times the conjugate of its signs
    differ by this angle at zero offset.
    """
    import numpy as np
    from . import replicas
    exact = replicas.replica(hypothesis)
    sign_i, sign_q = replicas.replica_signs(hypothesis)
    signs = (1 - 2 * sign_i.astype(int)) + 1j * (1 - 2 * sign_q.astype(int))
    first = np.sum(exact[:128] * np.conj(signs[:128]))
    second = np.sum(exact[128:] * np.conj(signs[128:]))
    return int(round(np.angle(second * np.conj(first)) / math.pi * 2048))


# Bias of each hypothesis, from replica_bias.
OFFSET_BIAS = (76, -55, 83, 29, -7, -39, -4, 34, -57, 58, -34, 21, -102, -158, -43)


def fractional_offset(fields, hypothesis):
    """cell_offset (12 bits, 2048 = pi) from the eight partial fields."""
    x, y = vector_input(*partial_product(fields))
    _, _, angle = cordic(x, y, 0, vectoring=True)
    return wrap(((angle + 64) >> 7) - OFFSET_BIAS[hypothesis], 12)


# ----------------------------------------------------------------------------
# Derotation
# ----------------------------------------------------------------------------
def frequency_word(hypothesis, offset):
    """Phase step per sample (full turn 2**19): coarse plus fractional."""
    return (hypothesis % 5 - 2) * 1024 + offset


def start_phase(frequency, symbol):
    """Phase of the first useful sample of a block symbol."""
    step = (SYMBOL_SAMPLES * frequency) % (1 << ANGLE_BITS)
    return (symbol * step) % (1 << ANGLE_BITS)


def first_index(end_index, symbol):
    """Sample index of the first useful sample of a block symbol."""
    return (end_index - (USEFUL_SAMPLES - 1) + SYMBOL_SAMPLES * symbol) % INDEX_MODULUS


def derotate_sample(sample, phase):
    """Rotate one complex sample by -phase, output at GAIN / 2."""
    x, y, _ = cordic(sample[0], sample[1], -phase, vectoring=False)
    return saturate((x + 2) >> 2, 16), saturate((y + 2) >> 2, 16)


def derotate_symbol(words, frequency, symbol):
    """Derotate the 256 load words of one symbol.

    words holds ((I0, Q0), (I1, Q1)) per sample. Returns the same layout.
    """
    phase = start_phase(frequency, symbol)
    output = []
    for word in words:
        output.append(tuple(derotate_sample(antenna, phase) for antenna in word))
        phase = (phase + frequency) % (1 << ANGLE_BITS)
    return output


def pack_word(word):
    """Pack ((I0, Q0), (I1, Q1)) into the 64-bit sample layout."""
    (i0, q0), (i1, q1) = word
    return ((i0 & 0xFFFF) | (q0 & 0xFFFF) << 16
            | (i1 & 0xFFFF) << 32 | (q1 & 0xFFFF) << 48)


def unpack_word(bus):
    """Unpack a 64-bit sample word into ((I0, Q0), (I1, Q1))."""
    f = [wrap((bus >> (16 * k)) & 0xFFFF, 16) for k in range(4)]
    return (f[0], f[1]), (f[2], f[3])
