# =============================================================================
# generate.py : broadcast-channel unit test inputs and expected results
# =============================================================================
"""Write the transform bins, the operation list and the model's results.

Blocks are made with the reference transmit chain (cse_model.nr), a two-tap
channel per antenna and white noise, and passed through cse_model.pbch.
"""

import argparse
import cmath
import json
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from cse_model import nr, pbch  # noqa: E402

# -----------------------------------------------------------------------------
# Test plan
# -----------------------------------------------------------------------------
# Each block: cell, frame, block index, SNR (dB) and its combine request.
BLOCKS = [
    dict(cell=17, frame=0, index=3, snr=10, slot=0, first=1, correct=0, known=1, reference=0),
    dict(cell=17, frame=0, index=5, snr=0, slot=0, first=0, correct=0, known=1, reference=0),
    dict(cell=17, frame=2, index=3, snr=30, slot=0, first=0, correct=1, known=1, reference=0),
    dict(cell=500, frame=0, index=0, snr=5, slot=1, first=1, correct=0, known=0, reference=0),
    dict(cell=500, frame=0, index=7, snr=-3, slot=1, first=0, correct=0, known=0, reference=0),
    dict(cell=17, frame=0, index=1, snr=25, slot=2, first=1, correct=0, known=1, reference=0),
    dict(cell=17, frame=4, index=1, snr=25, slot=2, first=0, correct=1, known=1, reference=0),
    dict(cell=1007, frame=9, index=6, snr=6, slot=3, first=1, correct=0, known=1, reference=9),
    dict(cell=1007, frame=11, index=2, snr=40, slot=3, first=0, correct=1, known=1, reference=9),
    dict(cell=300, frame=0, index=4, snr=20, slot=0, first=1, correct=0, known=1, reference=0),
    dict(cell=300, frame=0, index=7, snr=20, slot=0, first=0, correct=0, known=1, reference=0),
    dict(cell=300, frame=0, index=0, snr=20, slot=0, first=0, correct=0, known=1, reference=0),
    dict(cell=300, frame=0, index=6, snr=20, slot=0, first=0, correct=0, known=1, reference=0),
    dict(cell=300, frame=0, index=2, snr=20, slot=0, first=0, correct=0, known=1, reference=0),
    dict(cell=300, frame=0, index=5, snr=20, slot=0, first=0, correct=0, known=1, reference=0),
    dict(cell=300, frame=2, index=7, snr=20, slot=0, first=0, correct=1, known=1, reference=0),
]

# Operations: block n, a block abandoned after symbol 1, the send of a slot,
# a reset in the middle of block n, or a channel store write and read
OPERATIONS = [
    ("block", 0), ("block", 1), ("drop", 3), ("block", 2), ("send", 0),
    ("block", 3), ("block", 4), ("send", 1),
    ("block", 5), ("block", 6), ("block", 7), ("block", 8), ("send", 2), ("send", 3),
    ("store", 0), ("block", 0), ("reset", 5), ("block", 7), ("send", 3),
    ("block", 9), ("block", 10), ("block", 11), ("block", 12), ("block", 13), ("block", 14), ("block", 15),
    ("send", 0),
]

AMPLITUDE = 2500.0
DELAYS = (0.0, 2.5)


# -----------------------------------------------------------------------------
# Transform bins of one block
# -----------------------------------------------------------------------------
def block_bins(rng, block):
    codeword = nr.bch_codeword(block["cell"], block["frame"])
    grid = nr.block_grid(block["cell"], block["index"], codeword)
    gains = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2 * len(DELAYS)) for _ in DELAYS]
             for _ in range(2)]
    sigma = AMPLITUDE * 10 ** (-block["snr"] / 20)
    symbols = {}
    for number in (1, 2, 3):
        bins = []
        for b in range(256):
            k = (b + 120) % 256
            fields = []
            for antenna in range(2):
                value = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * sigma / math.sqrt(2)
                if k < 240:
                    h = sum(g * cmath.exp(-2j * math.pi * (k - 120) * d / 256)
                            for g, d in zip(gains[antenna], DELAYS))
                    value += AMPLITUDE * h * grid[number, k]
                for part in (value.real, value.imag):
                    fields.append(max(-32768, min(32767, int(round(part)))))
            bins.append(fields)
        symbols[number] = bins
    return symbols


def bin_word(fields):
    word = 0
    for lane, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def by_subcarrier(bins):
    return [tuple(bins[(k - 120) % 256]) for k in range(240)]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    bins_lines = []
    results = []
    for block in BLOCKS:
        symbols = block_bins(rng, block)
        for number in (1, 2, 3):
            bins_lines += ["%016x" % bin_word(fields) for fields in symbols[number]]
        result = pbch.process_block(block["cell"], by_subcarrier(symbols[1]),
                                    by_subcarrier(symbols[2]), by_subcarrier(symbols[3]))
        results.append(result)

    with open(os.path.join(args.out, "bins.hex"), "w") as handle:
        handle.write("\n".join(bins_lines) + "\n")

    # Operation words: [31:28] kind, [27:24] block or slot
    words = []
    for kind, number in OPERATIONS:
        code = {"block": 1, "drop": 2, "send": 3, "reset": 4, "store": 5}[kind]
        words.append((code << 28) | (number << 24))
    words.append(0)
    with open(os.path.join(args.out, "operations.hex"), "w") as handle:
        handle.write("\n".join("%08x" % w for w in words) + "\n")

    # Block words: cell, frame, reference, slot and flags
    with open(os.path.join(args.out, "blocks.hex"), "w") as handle:
        for block in BLOCKS:
            word = (block["cell"] | (block["frame"] << 10) | (block["reference"] << 20)
                    | (block["slot"] << 30) | (block["first"] << 32) | (block["correct"] << 33)
                    | (block["known"] << 34))
            handle.write("%016x\n" % word)

    # Expected results
    slots = [pbch.Slot() for _ in range(4)]
    expected = {"blocks": [], "sends": []}
    for kind, number in OPERATIONS:
        if kind == "block":
            block = BLOCKS[number]
            result = results[number]
            expected["blocks"].append(dict(block=number, index=result["block_index"],
                                           power=result["power"], quality=result["quality"]))
            slots[block["slot"]].take(block["cell"], result["llrs"], block["first"], block["correct"],
                                      block["known"], block["reference"], block["frame"])
        elif kind == "send":
            beats = pbch.slot_beats(slots[number].llrs, slots[number].header(number))
            expected["sends"].append(dict(slot=number, beats=["%032x" % b for b in beats]))
            slots[number].free()
        elif kind == "reset":
            slots = [pbch.Slot() for _ in range(4)]

    # Sign agreement of the corrected blocks with the reference codeword
    checks = []
    for number, block in enumerate(BLOCKS):
        if block["correct"] and block["snr"] >= 25:
            result = results[number]
            reference = nr.bch_codeword(block["cell"], block["reference"])
            difference = pbch.codeword_difference(block["cell"], block["reference"], block["frame"])
            corrected = [(-v if d else v) for v, d in zip(result["llrs"], difference)]
            wrong = sum(1 for v, c in zip(corrected, reference) if v != 0 and (v < 0) != (c == 1))
            checks.append(dict(block=number, frames=[block["reference"], block["frame"]], wrong=wrong))
    expected["sign_checks"] = checks
    expected["model"] = [dict(block=n, index=r["block_index"], shift=r["shift"], noise=r["noise"],
                              mantissa=r["mantissa"], llr_shift=r["llr_shift"])
                         for n, r in enumerate(results)]
    expected["true_index"] = [b["index"] for b in BLOCKS]

    with open(os.path.join(args.out, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)


if __name__ == "__main__":
    main()
