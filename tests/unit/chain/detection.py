# ============================================================================
# detection.py : secondary detection rate of the chain model against SNR
# ============================================================================
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))

import waveform  # noqa: E402
from waveform import estimator, sss  # noqa: E402
from cse_model import transform  # noqa: E402


def run_chain(samples, end_index, hypothesis):
    """Estimator, transform and secondary detector on one candidate."""
    offset = estimator.fractional_offset(waveform.partial_fields(samples, end_index, hypothesis), hypothesis)
    frequency = estimator.frequency_word(hypothesis, offset)
    bins = {}
    for symbol in (0, 2):
        first = end_index - 255 + 274 * symbol
        words = waveform.load_words(samples, first)
        bins[symbol] = transform.transform(estimator.derotate_symbol(words, frequency, symbol))
    return sss.detect(bins[0], bins[2], hypothesis // 5), offset


def float_detect(samples, end_index, hypothesis, offset):
    """Unquantized reference: same offset, floating-point transform and search."""
    frequency = estimator.frequency_word(hypothesis, offset)
    nid2 = hypothesis // 5
    spectra = {}
    for symbol in (0, 2):
        first = end_index - 255 + 274 * symbol
        n = np.arange(256)
        phase = 2 * np.pi * (frequency * (n + 274 * symbol)) / 2 ** 19
        x = samples[first:first + 256, :] * np.exp(-1j * phase)[:, None]
        spectra[symbol] = np.fft.fft(x, axis=0)
    bins = (np.arange(56, 183) - 120) % 256
    h = spectra[0][bins, :] * np.array(sss.pss(nid2))[:, None]
    z = np.real(np.sum(np.conj(h) * spectra[2][bins, :], axis=1))
    values = [np.dot(sss.sss(nid1, nid2), z) for nid1 in range(336)]
    return int(np.argmax(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--snr", type=float, nargs="+", default=[-9.0, -6.0, -3.0])
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    print(f"{'SNR dB':>7} {'trials':>6} {'model':>6} {'float':>6}")
    for snr in arguments.snr:
        hits = 0
        float_hits = 0
        for _ in range(arguments.trials):
            nid1 = int(rng.integers(336))
            nid2 = int(rng.integers(3))
            f = int(rng.integers(5))
            fine = rng.uniform(-6e3, 6e3)
            hypothesis = 5 * nid2 + f
            samples, end_index = waveform.block_samples(nid1, nid2, (f - 2) * 15e3 + fine, snr, rng)
            result, offset = run_chain(samples, end_index, hypothesis)
            hits += result["nid1"] == nid1
            float_hits += float_detect(samples, end_index, hypothesis, offset) == nid1
        print(f"{snr:7.1f} {arguments.trials:6d} {hits:6d} {float_hits:6d}")


if __name__ == "__main__":
    main()
