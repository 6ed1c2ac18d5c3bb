# =============================================================================
# detection.py : block index miss rate and raw bit errors of the model
# =============================================================================
"""Miss rate of the block index decision with the 84 DMRS of symbols 1 and 2
against the same metric over all 144 DMRS, and the raw bit error rate of the
equalized LLRs, on the test generator's two-tap Rayleigh channel.

    python3 tests/unit/pbch/detection.py [--blocks 300] [--seed 11]
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import generate  # noqa: E402
from cse_model import nr, pbch  # noqa: E402


def decide_all(quantized, cell):
    """The decision metric over the 144 DMRS of symbols 1, 2 and 3."""
    best = None
    best_index = 0
    v = cell & 3
    for index in range(8):
        bits = pbch.gold(pbch.dmrs_init(cell, index), 288)
        runs = []
        m = 0
        for number in (1, 2, 3):
            for run in pbch.RUNS[number]:
                values = []
                for k in pbch.dmrs_positions(run, v):
                    values.append(pbch.channel(quantized[number][k], 1 - 2 * bits[2 * m],
                                               1 - 2 * bits[2 * m + 1]))
                    m += 1
                runs.append(values)
        metric = pbch.decision_metric(runs)
        if best is None or metric > best:
            best = metric
            best_index = index
    return best_index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=300)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    print("%8s %10s %10s %10s" % ("SNR dB", "miss 84", "miss 144", "raw BER"))
    for snr in (-12, -10, -8, -6, -4, -2, 0, 5):
        missed_part = 0
        missed_all = 0
        errors = 0
        for _ in range(args.blocks):
            cell = rng.randrange(1008)
            block = dict(cell=cell, frame=rng.randrange(1024), index=rng.randrange(8), snr=snr)
            symbols = generate.block_bins(rng, block)
            by_k = {n: generate.by_subcarrier(symbols[n]) for n in (1, 2, 3)}
            result = pbch.process_block(cell, by_k[1], by_k[2], by_k[3])
            shift = result["shift"]
            quantized = {n: [pbch.quantize(by_k[n][k], shift) for k in range(240)] for n in (1, 2, 3)}
            missed_part += result["block_index"] != block["index"]
            missed_all += decide_all(quantized, cell) != block["index"]
            codeword = nr.bch_codeword(cell, block["frame"])
            errors += sum(1 for llr, bit in zip(result["llrs"], codeword) if (llr < 0) != (bit == 1))
        print("%8d %10.3f %10.3f %10.3f" % (snr, missed_part / args.blocks, missed_all / args.blocks,
                                            errors / (864.0 * args.blocks)), flush=True)


if __name__ == "__main__":
    main()
