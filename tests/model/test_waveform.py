# =====================================================================
# test_waveform.py
# Waveform generator, replica words and sample words
# =====================================================================

import numpy as np
import pytest

from cse_model import array, channel, nr, ofdm, replicas
from cse_model.channel import Block, Cell, Scenario


def single_cell(snr_db=30.0, offset=0.0, gains=(1.0, 1.0)):
    cell = Cell(302, 200, offset, [Block(0, 5, 0, gains), Block(1, 6, 0, gains)])
    return Scenario([cell], 3000, 1500, snr_db, 9)


# ---------------------------------------------------------------------
# Numerology
# ---------------------------------------------------------------------

def test_numerology():
    assert ofdm.SYMBOL_LENGTH == 274
    assert ofdm.BLOCK_LENGTH == 1096
    assert ofdm.TRANSFORM_SIZE * ofdm.SUBCARRIER_SPACING == ofdm.SAMPLE_RATE


def test_subcarrier_bins():
    bins = ofdm.subcarrier_bins()
    assert bins[120] == 0
    assert bins[0] == 136
    assert bins[239] == 119
    assert len(set(bins)) == 240


def test_symbol_round_trip():
    rng = np.random.default_rng(1)
    values = rng.standard_normal(240) + 1j * rng.standard_normal(240)
    symbol = ofdm.modulate_symbol(values)
    assert symbol.size == 274
    assert np.allclose(symbol[:18], symbol[-18:])
    assert np.allclose(ofdm.demodulate_symbol(symbol[18:]), values)


def test_primary_symbol_power():
    # 127 unit subcarriers in a unitary 256-point transform
    useful = ofdm.primary_symbol(1)
    assert np.isclose(np.mean(np.abs(useful) ** 2), 127 / 256)


def test_useful_start():
    assert ofdm.useful_start(1000, 0) == 745
    assert ofdm.useful_start(1000, 3) == 745 + 822


# ---------------------------------------------------------------------
# Replicas
# ---------------------------------------------------------------------

def test_replica_words_layout():
    words = replicas.replica_words()
    assert len(words) == 256
    assert all(0 <= word < (1 << 30) for word in words)
    for hypothesis in (0, 7, 14):
        in_phase, quadrature = replicas.replica_signs(hypothesis)
        for k in (0, 1, 100, 255):
            assert array.replica_signs(words[k], hypothesis) == (in_phase[k], quadrature[k])


def test_replica_zero_parts_are_positive():
    # Tap 0 of the centre hypothesis has an exactly real value
    taps = replicas.replica(2)
    assert taps[0].imag == 0.0
    assert (replicas.replica_words()[0] >> 5) & 1 == 0


def test_replica_matches_its_own_offset():
    # Correlating a shifted primary symbol picks the hypothesis of its offset
    k = np.arange(256)
    for hypothesis in (3, 6, 14):
        signal = ofdm.primary_symbol(hypothesis // 5) * np.exp(
            2j * np.pi * ofdm.hypothesis_offset(hypothesis) * k / ofdm.SAMPLE_RATE)
        scores = []
        for other in range(15):
            in_phase, quadrature = replicas.word_signs(replicas.replica_words(), other)
            scores.append(abs(np.sum(signal * (in_phase - 1j * quadrature))))
        assert int(np.argmax(scores)) == hypothesis


# ---------------------------------------------------------------------
# Channel and sample words
# ---------------------------------------------------------------------

def test_sample_word_layout():
    values = np.zeros((2, 1, 2), dtype=np.int64)
    values[0, 0] = (-1, 2)
    values[1, 0] = (3, -32768)
    word = int(channel.sample_words(values)[0])
    assert word == array.sample_word(-1, 2, 3, -32768)
    assert np.array_equal(channel.words_to_values([word]), values)


def test_end_index_and_frames():
    scenario = single_cell()
    cell = scenario.cells[0]
    assert scenario.end_index(cell, cell.blocks[0]) == 200 + 18 + 255
    assert scenario.end_index(cell, cell.blocks[1]) == 1500 + 200 + 18 + 255
    assert [cell.frame(b) for b in range(3)] == [0, 2, 4]
    assert Cell(1, 0, 0.0, [], first_frame=1023).frame(1) == 1


def test_generated_block_decodes():
    scenario = single_cell()
    values, _ = channel.generate(scenario)
    cell = scenario.cells[0]
    block = cell.blocks[0]
    end = scenario.end_index(cell, block)
    received = values[0, :, 0] + 1j * values[0, :, 1]
    grid = np.array([ofdm.demodulate_symbol(received[ofdm.useful_start(end, l):][:256])
                     for l in range(4)])
    expected = nr.block_grid(cell.cell_id, block.index, cell.codeword(block.burst))
    ratio = np.vdot(expected, grid) / np.vdot(expected, expected)
    error = grid - ratio * expected
    assert np.sum(np.abs(error) ** 2) < 0.01 * np.sum(np.abs(ratio * expected) ** 2)


def test_frequency_offset_rotates():
    scenario = single_cell(snr_db=60.0, offset=5e3)
    clean = channel.clean_signal(scenario)
    still = channel.clean_signal(single_cell(snr_db=60.0))
    n = np.arange(scenario.length)
    assert np.allclose(clean, still * np.exp(2j * np.pi * 5e3 * n / ofdm.SAMPLE_RATE))


def test_noise_power():
    scenario = Scenario([], 20000, 0, 10.0, 3)
    signal, scale = channel.received(scenario)
    assert abs(np.mean(np.abs(signal) ** 2) / 0.1 - 1) < 0.05
    assert np.isclose(scale, channel.BUSY_LEVEL / np.sqrt(0.1))


def test_clipping_is_refused():
    scenario = single_cell(gains=(1.0, 1.0))
    signal, scale = channel.received(scenario)
    with pytest.raises(ValueError):
        channel.quantize(signal, 40 * scale)


def test_block_outside_stream_is_refused():
    cell = Cell(5, 2500, 0.0, [Block(0, 0, 0)])
    with pytest.raises(ValueError):
        channel.clean_signal(Scenario([cell], 3000, 0, 10.0, 1))


def test_generation_is_repeatable():
    first = channel.generate(single_cell(snr_db=5.0))[1]
    second = channel.generate(single_cell(snr_db=5.0))[1]
    assert np.array_equal(first, second)
