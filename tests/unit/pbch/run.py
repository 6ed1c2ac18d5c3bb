# =============================================================================
# run.py : build, run and check the broadcast-channel unit tests
# =============================================================================
"""Unit tests of cse_pbch, cse_llr_port and cse_pbch_diff against the model.

Build products go to build/pbch/unit. Exit status 1 on any miss.
"""

import json
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
OUT = os.path.join(ROOT, "build", "pbch", "unit")
RTL_DIRECTORY = ROOT
sys.path.insert(0, os.path.join(ROOT, "model"))

from cse_model import nr, pbch  # noqa: E402

RTL = ["rtl/cse_pbch.v", "rtl/cse_pbch_gold.v", "rtl/cse_pbch_diff.v", "rtl/cse_pbch_divider.v",
       "rtl/cse_llr_port.v", "rtl/cse_clock_gate.v", "rtl/cse_sram_256x64.v",
       "tb/macros/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_L.v"]

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print("pass  %s" % name)
    else:
        failed += 1
        print("FAIL  %s %s" % (name, detail))


def build(top, bench):
    directory = os.path.join(OUT, "obj_" + top)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--assert", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", directory,
               os.path.join(HERE, bench)] + [os.path.join(RTL_DIRECTORY, f) for f in RTL]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
    return result.returncode == 0, os.path.join(directory, "V" + top)


def simulate(binary):
    result = subprocess.run([binary, "+cases=" + OUT], capture_output=True, text=True, timeout=600)
    return result.returncode == 0 and "Assertion failed" not in result.stdout + result.stderr


# -----------------------------------------------------------------------------
# Latencies
# -----------------------------------------------------------------------------
# The chain's end at 7.68 Msps, and so the scheduler's yield bound, takes
# these as the worst cases (Chain Unit Specification, section 5.3)
SYMBOL_ONE_LIMIT = 11022
COMBINE_LIMIT = 3185


def latencies(lines):
    """Symbol 1 step and combine_valid to pbch_done of each block, by i_SSB."""
    steps = {}
    combines = {}
    ready = None
    step = None
    block_index = None
    combine_time = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["TIME", "symbol_ready", "1"]:
            ready = int(words[3])
            step = None
        elif words[:3] == ["TIME", "symbol_ready", "2"]:
            ready = None
        elif words[:2] == ["TIME", "pbch_symbol_done"] and ready is not None and step is None:
            step = int(words[2]) - ready
        elif words[0] == "BLOCK":
            block_index = int(words[2])
            steps.setdefault(block_index, []).append(step)
        elif words[:2] == ["TIME", "combine_valid"]:
            combine_time = int(words[2])
        elif words[:2] == ["TIME", "pbch_done"]:
            combines.setdefault(block_index, []).append(int(words[2]) - combine_time)
            ready = None
    return steps, combines


# -----------------------------------------------------------------------------
# Unit with the LLR port
# -----------------------------------------------------------------------------
def unit_test():
    subprocess.run([sys.executable, os.path.join(HERE, "generate.py"), "--out", OUT], check=True)
    built, binary = build("tb_pbch", "tb_pbch.sv")
    check("build tb_pbch", built)
    if not built:
        return
    check("simulate tb_pbch", simulate(binary))
    expected = json.load(open(os.path.join(OUT, "expected.json")))
    lines = open(os.path.join(OUT, "rtl.txt")).read().split("\n")

    errors = [line for line in lines if line.startswith("ERROR")]
    check("no testbench errors", not errors, errors[:3])
    check("simulation reached its end", any(line.startswith("END") for line in lines))

    clears = [int(line.split()[1]) for line in lines if line.startswith("CLEAR")]
    check("slot words zero after each clear (%d clears)" % len(clears),
          len(clears) == 2 and all(c == 0 for c in clears), clears)

    stores = [int(line.split()[1]) for line in lines if line.startswith("STORE")]
    check("channel store write and read", stores == [0], stores)

    blocks = [list(map(int, line.split()[1:])) for line in lines if line.startswith("BLOCK")]
    wanted = [[b["block"], b["index"], b["power"], b["quality"]] for b in expected["blocks"]]
    check("block index, power and quality (%d blocks)" % len(wanted), blocks == wanted,
          "rtl %s model %s" % (blocks, wanted))
    check("model decided every true index",
          [b["index"] for b in expected["model"]] == expected["true_index"])

    beats = [int(line.split()[1], 16) for line in lines if line.startswith("BEAT")]
    wanted_beats = [int(b, 16) for send in expected["sends"] for b in send["beats"]]
    mismatches = [i for i, (a, b) in enumerate(zip(beats, wanted_beats)) if a != b]
    check("LLR beats at the pins (%d beats)" % len(wanted_beats),
          len(beats) == len(wanted_beats) and not mismatches,
          "count %d/%d, first mismatches %s" % (len(beats), len(wanted_beats), mismatches[:5]))

    edges = [int(line.split()[1]) for line in lines if line.startswith("QUARTER_EDGES_BLOCK_VALID")]
    check("block_valid lasts one quarter period", edges == [len(wanted)], edges)

    steps, combines = latencies(lines)
    for index in sorted(steps):
        print("      i_SSB %d: symbol 1 step %s, combine_valid to pbch_done %s half cycles"
              % (index, sorted(set(steps[index])), sorted(set(combines.get(index, [])))))
    all_steps = [t for times in steps.values() for t in times]
    all_combines = [t for times in combines.values() for t in times]
    check("every i_SSB 0 to 7 timed", sorted(steps) == list(range(8)), sorted(steps))
    check("symbol 1 step at most %d half cycles (%d to %d)" % (SYMBOL_ONE_LIMIT, min(all_steps), max(all_steps)),
          max(all_steps) <= SYMBOL_ONE_LIMIT)
    check("combine_valid to pbch_done at most %d half cycles (%d to %d)"
          % (COMBINE_LIMIT, min(all_combines), max(all_combines)), max(all_combines) <= COMBINE_LIMIT)

    for item in expected["sign_checks"]:
        check("corrected block %d agrees with the codeword of frame %d (frames %s)"
              % (item["block"], item["frames"][0], item["frames"]), item["wrong"] == 0, item)


# -----------------------------------------------------------------------------
# Difference encoder against the reference transmit chain
# -----------------------------------------------------------------------------
def difference_test():
    rng = random.Random(3)
    cases = [(17, 0, 2), (17, 0, 4), (1007, 0, 2), (1, 0, 4), (300, 2, 0)]
    cases += [(rng.randrange(1008), rng.randrange(1024), rng.randrange(1024)) for _ in range(8)]
    with open(os.path.join(OUT, "difference_cases.hex"), "w") as handle:
        for cell, frame_a, frame_b in cases:
            handle.write("%08x\n" % (cell | (frame_a << 10) | (frame_b << 20) | (1 << 31)))
        handle.write("00000000\n")
    built, binary = build("tb_diff", "tb_diff.sv")
    check("build tb_diff", built)
    if not built:
        return
    check("simulate tb_diff", simulate(binary))
    lines = [line.split() for line in open(os.path.join(OUT, "difference_rtl.txt")) if line.strip()]
    check("difference encoder ran every case", len(lines) == len(cases), len(lines))
    for (cell, frame_a, frame_b), line in zip(cases, lines):
        words = [int(x, 16) for x in line[2:]]
        rtl = [(words[i // 8] >> (i % 8)) & 1 for i in range(864)]
        reference = [int(a) ^ int(b) for a, b in zip(nr.bch_codeword(cell, frame_a),
                                                      nr.bch_codeword(cell, frame_b))]
        wrong = sum(1 for a, b in zip(rtl, reference) if a != b)
        check("difference cell %d frames %d and %d against the transmit chain (%d ones)"
              % (cell, frame_a, frame_b, sum(reference)), wrong == 0, "%d bits differ" % wrong)


def segment_finding():
    """Signs that a difference without the payload scrambling segments gets wrong."""
    for frame_b in (2, 4):
        delta = [0] * 32
        for bit, position in pbch.SFN_POSITION.items():
            delta[position] ^= (frame_b >> bit) & 1
        info = pbch.info_bits(delta)
        without = [pbch.codeword_bit(info, k) for k in range(pbch.LLR_BITS)]
        reference = [int(a) ^ int(b) for a, b in zip(nr.bch_codeword(17, 0), nr.bch_codeword(17, frame_b))]
        wrong = sum(1 for a, b in zip(without, reference) if a != b)
        check("a difference without scrambling segments fails, cell 17 frames 0 and %d (%d of 864 wrong)"
              % (frame_b, wrong), wrong > 300)


def main():
    # --rtl DIR takes the RTL from another tree, for example a changed copy
    global RTL_DIRECTORY, OUT
    if len(sys.argv) > 2 and sys.argv[1] == "--rtl":
        RTL_DIRECTORY = os.path.abspath(sys.argv[2])
        OUT = os.path.join(OUT, "other")
    os.makedirs(OUT, exist_ok=True)
    unit_test()
    difference_test()
    segment_finding()
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
