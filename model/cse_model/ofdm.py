# =====================================================================
# ofdm.py
# OFDM numerology and symbol modulation at 7.68 Msps
# =====================================================================

import numpy as np

from . import nr

SAMPLE_RATE = 7.68e6
SUBCARRIER_SPACING = 30e3
TRANSFORM_SIZE = 256
CYCLIC_PREFIX = 18
SYMBOL_LENGTH = TRANSFORM_SIZE + CYCLIC_PREFIX
BLOCK_LENGTH = nr.BLOCK_SYMBOLS * SYMBOL_LENGTH
HYPOTHESIS_STEP = 15e3

# Unitary transform, so a subcarrier of unit power gives unit power in its bin
SCALE = np.sqrt(TRANSFORM_SIZE)


def subcarrier_bins():
    """Transform bin of block subcarrier k = 0 .. 239."""
    return (np.arange(nr.BLOCK_SUBCARRIERS) - nr.BLOCK_SUBCARRIERS // 2) % TRANSFORM_SIZE


def modulate_symbol(subcarriers, cyclic_prefix=True):
    """Time samples of one symbol from its 240 subcarriers."""
    spectrum = np.zeros(TRANSFORM_SIZE, dtype=np.complex128)
    spectrum[subcarrier_bins()] = subcarriers
    useful = np.fft.ifft(spectrum) * SCALE
    if not cyclic_prefix:
        return useful
    return np.concatenate([useful[-CYCLIC_PREFIX:], useful])


def modulate_block(grid):
    """The 1,096 samples of a 4-symbol block, cyclic prefixes included."""
    return np.concatenate([modulate_symbol(grid[symbol]) for symbol in range(nr.BLOCK_SYMBOLS)])


def demodulate_symbol(useful):
    """The 240 subcarriers of a symbol from its 256 useful samples."""
    spectrum = np.fft.fft(np.asarray(useful, dtype=np.complex128)) / SCALE
    return spectrum[subcarrier_bins()]


def primary_symbol(n_id2):
    """Useful part of the primary symbol alone, unit amplitude per subcarrier."""
    grid = np.zeros(nr.BLOCK_SUBCARRIERS, dtype=np.complex128)
    grid[nr.SYNC_FIRST:nr.SYNC_LAST + 1] = nr.pss(n_id2)
    return modulate_symbol(grid, cyclic_prefix=False)


def hypothesis_offset(hypothesis):
    """Frequency offset in Hz of primary hypothesis h = 5 N_ID2 + f."""
    return (hypothesis % 5 - 2) * HYPOTHESIS_STEP


def useful_start(end_index, symbol):
    """First useful sample of block symbol l for a primary window ending on end_index."""
    return end_index - (TRANSFORM_SIZE - 1) + SYMBOL_LENGTH * symbol
