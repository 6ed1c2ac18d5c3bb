# =====================================================================
# replicas.py
# Sign-quantized primary replica words
# =====================================================================

import numpy as np

from . import ofdm

HYPOTHESES = 15
REPLICA_BASE = 0x1000

# Parts smaller than this count as zero, so rounding never sets a sign bit
ZERO = 1e-9


def replica(hypothesis):
    """Complex replica of hypothesis h, taps k = 0 .. 255 in time order."""
    k = np.arange(ofdm.TRANSFORM_SIZE)
    rotation = np.exp(2j * np.pi * ofdm.hypothesis_offset(hypothesis) * k / ofdm.SAMPLE_RATE)
    return ofdm.primary_symbol(hypothesis // 5) * rotation


def replica_signs(hypothesis):
    """(in-phase, quadrature) sign bits of every tap, 1 for negative."""
    taps = replica(hypothesis)
    return (taps.real < -ZERO).astype(np.uint8), (taps.imag < -ZERO).astype(np.uint8)


def replica_words():
    """The 256 replica memory words: bit 2h in-phase, bit 2h + 1 quadrature sign."""
    words = [0] * ofdm.TRANSFORM_SIZE
    for hypothesis in range(HYPOTHESES):
        in_phase, quadrature = replica_signs(hypothesis)
        for k in range(ofdm.TRANSFORM_SIZE):
            words[k] |= int(in_phase[k]) << (2 * hypothesis)
            words[k] |= int(quadrature[k]) << (2 * hypothesis + 1)
    return words


def word_signs(words, hypothesis):
    """+1/-1 in-phase and quadrature signs of hypothesis h from replica words."""
    words = np.asarray(words, dtype=np.int64)
    in_phase = 1 - 2 * ((words >> (2 * hypothesis)) & 1)
    quadrature = 1 - 2 * ((words >> (2 * hypothesis + 1)) & 1)
    return in_phase, quadrature
