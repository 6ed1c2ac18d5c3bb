# =====================================================================
# test_nr.py
# Sequences and broadcast channel chain of the model
# =====================================================================

import itertools

import numpy as np
import py3gpp
import pytest

from cse_model import nr

CELLS = (0, 1, 2, 3, 17, 302, 503, 1007)
FRAMES = (0, 1, 2, 4, 6, 7, 512, 1023)


# ---------------------------------------------------------------------
# Primary and secondary sequences
# ---------------------------------------------------------------------

def test_pss_initial_state():
    # 3GPP TS 38.211, section 7.4.2.2: x(0) .. x(6) = 0 1 1 0 1 1 1, d = 1 - 2x
    assert list(nr.pss(0)[:7]) == [1, -1, -1, 1, -1, -1, -1]


def test_pss_shift_of_43():
    assert np.array_equal(nr.pss(1), np.roll(nr.pss(0), -43))
    assert np.array_equal(nr.pss(2), np.roll(nr.pss(0), -86))


def test_pss_cross_correlation_is_minus_one():
    # Cyclic shifts of one m-sequence
    for a, b in itertools.combinations(range(3), 2):
        assert int(nr.pss(a) @ nr.pss(b)) == -1
    assert int(nr.pss(0) @ nr.pss(0)) == 127


def test_sss_first_cell():
    # N_ID1 = N_ID2 = 0 gives m0 = m1 = 0, and x0(0) = x1(0) = 1
    d = nr.sss(0, 0)
    assert d[0] == 1
    assert set(d[1:7]) == {1}


def test_sss_cross_correlation():
    matrix = np.array([nr.sss(*nr.split_cell_id(cell)) for cell in range(1008)])
    gram = matrix @ matrix.T
    off = gram[~np.eye(1008, dtype=bool)]
    assert set(np.unique(off)) <= {-17, -1, 15}
    assert np.all(np.diag(gram) == 127)


def test_sss_equal_shift_gives_minus_one():
    # Same m0, other m1: one m-sequence against its own shift
    assert int(nr.sss(0, 0) @ nr.sss(5, 0)) == -1
    # Same m1, other m0
    assert int(nr.sss(7, 0) @ nr.sss(7, 1)) == -1


def test_sequences_against_py3gpp():
    for cell in CELLS:
        assert np.array_equal(nr.pss(cell % 3), np.asarray(py3gpp.nrPSS(cell)))
        assert np.array_equal(nr.sss(*nr.split_cell_id(cell)), np.asarray(py3gpp.nrSSS(cell)))


# ---------------------------------------------------------------------
# Broadcast channel reference signal and scrambling
# ---------------------------------------------------------------------

def test_gold_sequence_zero_state():
    # c_init = 0 leaves x2 at zero, so c is x1 alone from n = 1600 on
    c = nr.gold_sequence(0, 64)
    x1 = np.zeros(1600 + 64 + 31, dtype=np.uint8)
    x1[0] = 1
    for n in range(1600 + 64):
        x1[n + 31] = x1[n + 3] ^ x1[n]
    assert np.array_equal(c, x1[1600:1664])


def test_dmrs_and_scrambling_against_py3gpp():
    for cell in (1, 1007):
        for block in range(8):
            reference = np.asarray(py3gpp.nrPBCHDMRS(cell, block))
            assert np.allclose(nr.pbch_dmrs(cell, block), reference)
            assert np.array_equal(nr.pbch_scrambling(cell, block),
                                  np.asarray(py3gpp.nrPBCHPRBS(cell, block, 864)))


def test_scrambling_segments_follow_block_index():
    long = nr.gold_sequence(17, 8 * 864)
    for block in range(8):
        assert np.array_equal(nr.pbch_scrambling(17, block), long[864 * block:864 * (block + 1)])


def test_block_mapping():
    for cell in CELLS:
        data, dmrs = nr.pbch_positions(cell)
        assert len(data) == 432 and len(dmrs) == 144
        assert len(set(data) | set(dmrs)) == 576
        assert all(k % 4 == cell % 4 for _, k in dmrs)
        assert not any(56 <= k <= 182 for l, k in data + dmrs if l == 2)
        linear = np.array([k + 240 * l for l, k in data])
        assert np.array_equal(linear, np.asarray(py3gpp.nrPBCHIndices(cell)).ravel())
        linear = np.array([k + 240 * l for l, k in dmrs])
        assert np.array_equal(linear, np.asarray(py3gpp.nrPBCHDMRSIndices(cell)).ravel())


def test_block_grid_occupancy():
    grid = nr.block_grid(17, 3, nr.bch_codeword(17, 0))
    assert np.count_nonzero(grid[0]) == 127
    assert np.count_nonzero(grid[1]) == 240
    assert np.count_nonzero(grid[2]) == 96 + 127
    assert np.count_nonzero(grid[3]) == 240
    assert np.allclose(np.abs(grid[grid != 0]), 1.0)


# ---------------------------------------------------------------------
# Transport chain
# ---------------------------------------------------------------------

def test_crc_of_single_bit_is_generator():
    # 3GPP TS 38.212, section 5.1: g_CRC24C(D) less its D^24 term
    generator = [23, 21, 20, 17, 15, 13, 12, 8, 4, 2, 1, 0]
    expected = np.zeros(24, dtype=np.uint8)
    for power in generator:
        expected[23 - power] = 1
    assert np.array_equal(nr.crc24c([1]), expected)


def test_crc_remainder_is_zero():
    rng = np.random.default_rng(3)
    for _ in range(8):
        message = rng.integers(0, 2, 32).astype(np.uint8)
        block = np.concatenate([message, nr.crc24c(message)])
        assert not nr.crc24c(block).any()


def test_crc_against_py3gpp():
    rng = np.random.default_rng(4)
    message = rng.integers(0, 2, 32)
    reference = np.asarray(py3gpp.nrCRCEncode(message, "24C")).ravel()
    assert np.array_equal(reference[32:], nr.crc24c(message))


def test_polar_transform_is_involution():
    rng = np.random.default_rng(5)
    u = rng.integers(0, 2, 512).astype(np.uint8)
    assert np.array_equal(nr.polar_transform(nr.polar_transform(u)), u)


def test_polar_code_frozen_bits():
    rng = np.random.default_rng(6)
    c = rng.integers(0, 2, 56).astype(np.uint8)
    u = nr.polar_transform(nr.polar_encode(c))
    frozen = np.ones(512, dtype=bool)
    frozen[list(nr.INFORMATION_SET)] = False
    assert not u[frozen].any()
    assert np.array_equal(u[list(nr.INFORMATION_SET)], c[list(nr.INPUT_INTERLEAVER)])


def test_tables_are_permutations():
    assert sorted(nr.INPUT_INTERLEAVER) == list(range(56))
    assert sorted(nr.SUBBLOCK_PATTERN) == list(range(32))
    assert sorted(nr.PAYLOAD_PATTERN) == list(range(32))
    assert len(set(nr.INFORMATION_SET)) == 56 and max(nr.INFORMATION_SET) == 511


def test_rate_matching_repeats():
    d = np.random.default_rng(7).integers(0, 2, 512).astype(np.uint8)
    f = nr.rate_match(d)
    assert f.size == 864
    assert np.array_equal(f[512:], f[:352])
    assert sorted(f[:512] * 0 + np.arange(512)) == list(range(512))


def test_unscrambled_timing_bits():
    # Half-frame bit and the 3rd and 2nd frame LSBs keep their values (section 7.1.2)
    for frame in FRAMES:
        for half in (0, 1):
            a = nr.scrambled_payload(301, frame, half)
            assert a[nr.PAYLOAD_PATTERN[10]] == half
            assert a[nr.PAYLOAD_PATTERN[7]] == (frame >> 2) & 1
            assert a[nr.PAYLOAD_PATTERN[8]] == (frame >> 1) & 1


def test_chain_is_linear_in_scrambled_payload():
    rng = np.random.default_rng(8)
    for _ in range(4):
        a = rng.integers(0, 2, 32).astype(np.uint8)
        b = rng.integers(0, 2, 32).astype(np.uint8)
        assert np.array_equal(nr.encode_scrambled_payload(a) ^ nr.encode_scrambled_payload(b),
                              nr.encode_scrambled_payload(a ^ b))
    assert not nr.encode_scrambled_payload(np.zeros(32, dtype=np.uint8)).any()


def test_codeword_difference():
    for cell in (0, 302):
        for first, second in ((0, 2), (0, 4), (2, 6), (1, 3)):
            difference = nr.bch_codeword(cell, first) ^ nr.bch_codeword(cell, second)
            assert np.array_equal(nr.codeword_difference(cell, first, second), difference)


def test_difference_needs_scrambling_segments():
    # Frames 0 and 2 use scrambling segments 0 and 1: leaving them out breaks many signs
    cell = 302
    payload_only = (nr.interleave_payload(nr.bch_payload(0))
                    ^ nr.interleave_payload(nr.bch_payload(2)))
    wrong = nr.encode_scrambled_payload(payload_only)
    right = nr.codeword_difference(cell, 0, 2)
    assert np.count_nonzero(wrong ^ right) > 200


def test_chain_against_py3gpp():
    for cell, frame in itertools.product((0, 17, 1007), (0, 2, 5, 1023)):
        mib = nr.mib_bits(frame, coreset_zero=5, search_space_zero=3)
        reference = np.asarray(py3gpp.nrBCH(mib.astype(int), frame, 0, 8, 0, cell)).ravel()
        assert np.array_equal(reference, nr.bch_codeword(cell, frame, coreset_zero=5,
                                                         search_space_zero=3))


def test_hex_round_trip():
    bits = nr.bch_codeword(5, 10)
    text = nr.bits_to_hex(bits)
    assert len(text) == 216
    assert np.array_equal(nr.hex_to_bits(text), bits)
    assert nr.bits_to_hex([1, 0, 0, 0, 0, 0, 0, 1]) == "81"


@pytest.mark.parametrize("frame", [-1, 1024])
def test_frame_range(frame):
    with pytest.raises(ValueError):
        nr.bch_payload(frame)
