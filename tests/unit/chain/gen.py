# ============================================================================
# gen.py : stimulus and expected results of the chain unit test
# ============================================================================
import argparse
import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))

import waveform  # noqa: E402
from waveform import estimator, sss  # noqa: E402
from cse_model import transform  # noqa: E402

BUFFER = 4096


def buffer_from_block(samples, end_index, place):
    """Place a block's samples in the 4096-sample buffer so that c = place."""
    memory = [0] * BUFFER
    for n in range(samples.shape[0]):
        word = tuple((int(samples[n, a].real), int(samples[n, a].imag)) for a in range(2))
        memory[(n - end_index + place) % BUFFER] = estimator.pack_word(word)
    return memory


def random_buffer(rng, amplitude):
    values = rng.integers(-amplitude, amplitude, size=(BUFFER, 4), endpoint=False)
    return [estimator.pack_word(((int(v[0]), int(v[1])), (int(v[2]), int(v[3])))) for v in values]


def expected(memory, end_index, hypothesis, fields, drop_symbol):
    """Model results of one chain: offset, derotated symbols, bins, store writes, cell."""
    offset = estimator.fractional_offset(fields, hypothesis)
    frequency = estimator.frequency_word(hypothesis, offset)
    result = {"offset": offset, "derotated": {}, "bins": {}, "store": [], "cell": None}
    bins = {}
    for symbol in estimator.SYMBOL_ORDER:
        if symbol == drop_symbol:
            break
        first = estimator.first_index(end_index, symbol)
        words = [estimator.unpack_word(memory[(first + n) % BUFFER]) for n in range(256)]
        derotated = estimator.derotate_symbol(words, frequency, symbol)
        bins[symbol] = transform.transform(derotated)
        result["derotated"][symbol] = [estimator.pack_word(w) for w in derotated]
        result["bins"][symbol] = [estimator.pack_word(w) for w in bins[symbol]]
    nid2 = hypothesis // 5
    if 0 in bins:
        estimate, _ = sss.channel(bins[0], nid2)
        words = sss.store_words(estimate)
        result["store"] = [(a, w) for a, w in enumerate(words)]
        if 2 in bins:
            kept, _ = sss.combine(bins[2], words)
            found = sss.search(kept, nid2)
            result["cell"] = (found["cell_id"], found["metric"])
    return result


def check_sequence_registers():
    """Step the detector's sequence registers from their start tables, as the
    RTL does, and compare them with the sequences of nr.pss and nr.sss."""
    for nid2 in range(3):
        window = sss.pss_window(nid2)
        produced = []
        for _ in range(sss.SEQUENCE_LENGTH):
            produced.append(1 - 2 * (window & 1))
            window = (window >> 1) | ((((window >> 4) ^ window) & 1) << 6)
        if produced != sss.pss(nid2):
            raise SystemExit(f"primary sequence register differs for N_ID2 {nid2}")
        for nid1_base in range(0, sss.CELL_GROUPS, sss.PARALLEL):
            x0 = sss.x0_window(nid1_base // 112, nid2)
            x1 = sss.x1_window((nid1_base % 112) // 8)
            produced = [[] for _ in range(sss.PARALLEL)]
            for _ in range(sss.SEQUENCE_LENGTH):
                for j in range(sss.PARALLEL):
                    produced[j].append(1 - 2 * ((x0 ^ (x1 >> j)) & 1))
                x0 = (x0 >> 1) | ((((x0 >> 4) ^ x0) & 1) << 6)
                x1 = (x1 >> 1) | ((((x1 >> 2) ^ (x1 >> 1)) & 1) << 7)
            for j in range(sss.PARALLEL):
                if produced[j] != sss.sss(nid1_base + j, nid2):
                    raise SystemExit(f"secondary sequence registers differ for N_ID1 {nid1_base + j}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    check_sequence_registers()
    rng = np.random.default_rng(arguments.seed)
    cases = []

    # Block at 10 dB, wrapping around the buffer end
    nid1, nid2, f = int(rng.integers(336)), int(rng.integers(3)), int(rng.integers(5))
    samples, end_index = waveform.block_samples(nid1, nid2, (f - 2) * 15e3 + 2.7e3, 10.0, rng)
    hypothesis = 5 * nid2 + f
    memory = buffer_from_block(samples, end_index, 3700)
    fields = waveform.partial_fields(samples, end_index, hypothesis)
    cases.append(dict(name="block", end=3700, hypothesis=hypothesis, fields=fields,
                      memory=memory, drop=-1, cell_id=3 * nid1 + nid2))

    # Full-scale random samples and partials
    hypothesis = int(rng.integers(15))
    fields = [int(v) for v in rng.integers(-(1 << 23), 1 << 23, size=8)]
    cases.append(dict(name="fullscale", end=int(rng.integers(BUFFER)), hypothesis=hypothesis,
                      fields=fields, memory=random_buffer(rng, 32768), drop=-1, cell_id=-1))

    # Symbol 1 overwritten in its load
    hypothesis = int(rng.integers(15))
    fields = [int(v) for v in rng.integers(-(1 << 12), 1 << 12, size=8)]
    cases.append(dict(name="dropped", end=int(rng.integers(BUFFER)), hypothesis=hypothesis,
                      fields=fields, memory=random_buffer(rng, 4096), drop=1, cell_id=-1))

    # Weak block at 3 dB
    nid1, nid2, f = int(rng.integers(336)), int(rng.integers(3)), int(rng.integers(5))
    samples, end_index = waveform.block_samples(nid1, nid2, (f - 2) * 15e3 - 4.1e3, 3.0, rng,
                                                amplitude=300.0)
    hypothesis = 5 * nid2 + f
    memory = buffer_from_block(samples, end_index, 100)
    fields = waveform.partial_fields(samples, end_index, hypothesis)
    cases.append(dict(name="weak", end=100, hypothesis=hypothesis, fields=fields,
                      memory=memory, drop=-1, cell_id=3 * nid1 + nid2))

    # Extreme partials: largest, most negative and smallest fields
    fields = [-(1 << 23), 3, -1, 0, 1, -(1 << 23), (1 << 23) - 1, 7]
    cases.append(dict(name="corners", end=int(rng.integers(BUFFER)), hypothesis=14, fields=fields,
                      memory=random_buffer(rng, 1024), drop=-1, cell_id=-1))

    listing = []
    for index, case in enumerate(cases):
        stem = os.path.join(arguments.out, f"case{index}")
        with open(stem + ".mem", "w", encoding="ascii") as handle:
            for word in case["memory"]:
                handle.write(f"{word:016x}\n")
        bus = estimator.partial_bus(case["fields"])
        with open(stem + ".cfg", "w", encoding="ascii") as handle:
            handle.write(f"{case['end']} {case['hypothesis']} {case['drop']} {bus:048x}\n")
        result = expected(case["memory"], case["end"], case["hypothesis"], case["fields"], case["drop"])
        result["name"] = case["name"]
        result["drop"] = case["drop"]
        result["true_cell"] = case["cell_id"]
        result["derotated"] = {str(k): v for k, v in result["derotated"].items()}
        result["bins"] = {str(k): v for k, v in result["bins"].items()}
        with open(stem + ".json", "w", encoding="ascii") as handle:
            json.dump(result, handle)
        listing.append(stem)
    with open(os.path.join(arguments.out, "cases.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(listing)}\n")
        for stem in listing:
            handle.write(stem + "\n")


if __name__ == "__main__":
    main()
