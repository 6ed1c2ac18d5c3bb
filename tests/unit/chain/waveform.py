# ============================================================================
# waveform.py : SS/PBCH block waveforms for the chain unit tests
# ============================================================================
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from cse_model import estimator, replicas, sss  # noqa: E402

SAMPLE_RATE = 7.68e6
POINTS = 256
PREFIX = 18


def block_spectrum(nid1, nid2, rng):
    """Frequency-domain SS/PBCH block: four symbols of 256 bins."""
    spectrum = np.zeros((4, POINTS), complex)
    qpsk = lambda count: (rng.choice([-1, 1], count) + 1j * rng.choice([-1, 1], count)) / np.sqrt(2)
    bins = lambda subcarriers: (np.asarray(subcarriers) - 120) % POINTS
    spectrum[0, bins(range(56, 183))] = sss.pss(nid2)
    spectrum[1, bins(range(0, 240))] = qpsk(240)
    spectrum[2, bins(range(56, 183))] = sss.sss(nid1, nid2)
    spectrum[2, bins(list(range(0, 48)) + list(range(192, 240)))] = qpsk(96)
    spectrum[3, bins(range(0, 240))] = qpsk(240)
    return spectrum


def block_samples(nid1, nid2, offset_hz, snr_db, rng, amplitude=2048.0, before=300, after=900):
    """Two-antenna 16-bit samples of one block with noise, offset and a flat channel.

    snr_db is the signal-to-noise ratio of one resource element. Returns the
    samples as an (n, 2) complex integer array and the end index c of the
    primary symbol's useful part.
    """
    spectrum = block_spectrum(nid1, nid2, rng)
    symbols = []
    for l in range(4):
        useful = np.fft.ifft(spectrum[l])
        symbols.append(np.concatenate([useful[-PREFIX:], useful]))
    block = np.concatenate(symbols)
    signal = np.concatenate([np.zeros(before, complex), block, np.zeros(after, complex)])
    n = np.arange(signal.size)
    signal = signal * np.exp(2j * np.pi * offset_hz * n / SAMPLE_RATE)
    noise_power = 1.0 / (POINTS * 10 ** (snr_db / 10))
    output = np.zeros((signal.size, 2), complex)
    for antenna in range(2):
        gain = (rng.normal() + 1j * rng.normal()) / np.sqrt(2)
        noise = rng.normal(size=(signal.size, 2)) @ np.array([1, 1j]) * np.sqrt(noise_power / 2)
        output[:, antenna] = gain * signal + noise
    scale = amplitude / np.sqrt(np.mean(np.abs(output) ** 2))
    output = output * scale
    quantized = np.clip(np.round(output.real), -32768, 32767) + 1j * np.clip(np.round(output.imag), -32768, 32767)
    end_index = before + PREFIX + POINTS - 1
    return quantized, end_index


def replica_signs(hypothesis):
    """Sign bits of the replica that the host writes (1 for negative)."""
    return replicas.replica_signs(hypothesis)


def partial_fields(samples, end_index, hypothesis):
    """The estimator lanes' partial correlations, as the array forms them."""
    sign_i, sign_q = replica_signs(hypothesis)
    s_i = 1 - 2 * sign_i.astype(int)
    s_q = 1 - 2 * sign_q.astype(int)
    fields = []
    for antenna in range(2):
        window = samples[end_index - 255:end_index + 1, antenna]
        y_i = (window.real.astype(int)) >> 1
        y_q = (window.imag.astype(int)) >> 1
        acc_i = s_i * y_i + s_q * y_q
        acc_q = s_i * y_q - s_q * y_i
        for half in (slice(0, 128), slice(128, 256)):
            fields.append(estimator.wrap(int(acc_i[half].sum()), 24))
            fields.append(estimator.wrap(int(acc_q[half].sum()), 24))
    return fields


def load_words(samples, first):
    """The load engine's 256 words of a symbol, ((I0, Q0), (I1, Q1)) each."""
    words = []
    for n in range(first, first + POINTS):
        words.append(tuple((int(samples[n, a].real), int(samples[n, a].imag)) for a in range(2)))
    return words
