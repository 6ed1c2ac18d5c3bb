# =====================================================================
# channel.py
# Cells, bursts, two-antenna channel and sample words
# =====================================================================

from dataclasses import dataclass, field

import numpy as np

from . import nr, ofdm

FULL_SCALE = 32767

# Composite level while blocks are on air, 18 dB below full scale
BUSY_LEVEL = 4096.0

# Six symbols between the first symbols of consecutive blocks (two per slot at 30 kHz)
BLOCK_SPACING = 6 * ofdm.SYMBOL_LENGTH


@dataclass
class Block:
    """One SS/PBCH block of a cell: its burst, index, place in the burst and gains."""
    burst: int
    index: int
    offset: int
    gains: tuple = (1.0, 1.0)


@dataclass
class Cell:
    """A cell: identity, start of burst 0, frequency offset and the blocks it sends."""
    cell_id: int
    timing: int
    frequency_offset: float
    blocks: list
    first_frame: int = 0
    half_frame: int = 0
    mib: dict = field(default_factory=dict)

    def frame(self, burst):
        """Frame number of a burst, 20 ms (two frames) after the one before."""
        return (self.first_frame + 2 * burst) % 1024

    def codeword(self, burst):
        return nr.bch_codeword(self.cell_id, self.frame(burst), self.half_frame, **self.mib)


@dataclass
class Scenario:
    """Everything the generator needs for one sample stream."""
    cells: list
    length: int
    burst_period: int
    snr_db: float
    seed: int

    def block_start(self, cell, block):
        """Sample index of the first cyclic-prefix sample of a block."""
        return cell.timing + block.burst * self.burst_period + block.offset

    def end_index(self, cell, block):
        """Sample index on which the window of the block's primary symbol ends."""
        return self.block_start(cell, block) + ofdm.CYCLIC_PREFIX + ofdm.TRANSFORM_SIZE - 1

    def noise_power(self):
        """Noise power per sample and antenna, so a unit-gain subcarrier has snr_db."""
        return 10.0 ** (-self.snr_db / 10.0)


def block_waveform(cell, block):
    grid = nr.block_grid(cell.cell_id, block.index, cell.codeword(block.burst))
    return ofdm.modulate_block(grid)


def clean_signal(scenario):
    """Noise-free received signal of both antennas, shape (2, length)."""
    signal = np.zeros((2, scenario.length), dtype=np.complex128)
    n = np.arange(scenario.length)
    for cell in scenario.cells:
        cell_signal = np.zeros((2, scenario.length), dtype=np.complex128)
        for block in cell.blocks:
            start = scenario.block_start(cell, block)
            stop = start + ofdm.BLOCK_LENGTH
            if start < 0 or stop > scenario.length:
                raise ValueError("block of cell %d does not fit the stream" % cell.cell_id)
            waveform = block_waveform(cell, block)
            for antenna in range(2):
                cell_signal[antenna, start:stop] += block.gains[antenna] * waveform
        rotation = np.exp(2j * np.pi * cell.frequency_offset * n / ofdm.SAMPLE_RATE)
        signal += cell_signal * rotation
    return signal


def busy_power(scenario):
    """Expected composite power per antenna while every cell sends a block."""
    occupancy = nr.BLOCK_SUBCARRIERS / ofdm.TRANSFORM_SIZE
    power = scenario.noise_power()
    for cell in scenario.cells:
        power += occupancy * max(max(abs(g) ** 2 for g in block.gains) for block in cell.blocks)
    return power


def received(scenario):
    """Received signal with noise, and the scale that maps it to sample units."""
    rng = np.random.default_rng(scenario.seed)
    signal = clean_signal(scenario)
    sigma = np.sqrt(scenario.noise_power() / 2.0)
    noise = sigma * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
    scale = BUSY_LEVEL / np.sqrt(busy_power(scenario))
    return signal + noise, scale


def quantize(signal, scale):
    """Rounded 16-bit I and Q of both antennas, shape (2, length, 2)."""
    values = np.stack([np.round(signal.real * scale), np.round(signal.imag * scale)], axis=-1)
    peak = np.max(np.abs(values))
    if peak > FULL_SCALE:
        raise ValueError("samples clip: peak %d" % peak)
    return values.astype(np.int64)


def sample_words(values):
    """64-bit sample words: antenna 0 I and Q in bits 31:0, antenna 1 in bits 63:32."""
    parts = values & 0xFFFF
    return (parts[0, :, 0] | (parts[0, :, 1] << 16)
            | (parts[1, :, 0] << 32) | (parts[1, :, 1] << 48)).astype(np.uint64)


def words_to_values(words):
    """Inverse of sample_words, signed 16-bit values of shape (2, length, 2)."""
    words = np.asarray(words, dtype=np.uint64)
    fields = [((words >> np.uint64(16 * i)) & np.uint64(0xFFFF)).astype(np.int64)
              for i in range(4)]
    fields = [np.where(f >= 0x8000, f - 0x10000, f) for f in fields]
    return np.array([[fields[0], fields[1]], [fields[2], fields[3]]]).transpose(0, 2, 1)


def generate(scenario):
    """Sample values (2, length, 2) and 64-bit words of a scenario."""
    signal, scale = received(scenario)
    values = quantize(signal, scale)
    return values, sample_words(values)
