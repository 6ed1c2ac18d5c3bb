# ============================================================================
# check.py : compare the chain testbench output with the model
# ============================================================================
import argparse
import json
import os
import sys


def parse(path):
    """Split the testbench output into one record per case."""
    cases = []
    current = None
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "K":
                current = {"derotated": {}, "bins": {}, "store": [], "cells": [], "times": [],
                           "end": None, "offset": None, "pulse": None}
                cases.append(current)
            elif current is None:
                raise ValueError(f"{path}:{number}: line before the first case")
            elif kind == "D":
                current["derotated"].setdefault(fields[1], []).append((int(fields[2]), int(fields[3], 16)))
            elif kind == "B":
                current["bins"].setdefault(fields[1], []).append((int(fields[2]), int(fields[3], 16)))
            elif kind == "W":
                current["store"].append((int(fields[1]), int(fields[2], 16)))
            elif kind == "C":
                current["cells"].append((int(fields[1]), int(fields[2])))
            elif kind == "T":
                current["times"].append((fields[1], int(fields[2])))
            elif kind == "E":
                current["end"] = fields[1]
            elif kind == "O":
                current["offset"] = int(fields[1])
            elif kind == "P":
                current["pulse"] = (int(fields[1]), int(fields[2]))
            else:
                raise ValueError(f"{path}:{number}: unknown line {line.strip()}")
    return cases


def compare_words(name, got, expected, failures):
    """got is a list of (index, word); expected a list of words in index order."""
    if len(got) != len(expected):
        failures.append(f"{name}: {len(got)} words, expected {len(expected)}")
        return
    for position, (index, word) in enumerate(got):
        if index != position:
            failures.append(f"{name}: word {position} has index {index}")
            return
        if word != expected[position]:
            failures.append(f"{name}: word {position} is {word:016x}, expected {expected[position]:016x}")
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.cases, "cases.txt"), encoding="ascii") as handle:
        stems = handle.read().split()[1:]
    results = parse(arguments.out)
    if len(results) != len(stems):
        print(f"FAIL: {len(results)} cases in the testbench output, expected {len(stems)}")
        print(f"0 passed, {len(stems)} failed")
        return 1

    passed = 0
    failed = 0
    for stem, got in zip(stems, results):
        with open(stem + ".json", encoding="ascii") as handle:
            want = json.load(handle)
        failures = []
        expected_end = "dropped" if want["drop"] >= 0 else "done"
        if got["end"] != expected_end:
            failures.append(f"chain ended {got['end']}, expected {expected_end}")
        if got["pulse"] != (2, 0):
            failures.append(f"end pulse {got['pulse']} (half cycles, chain_busy), expected (2, 0)")
        if got["offset"] != want["offset"]:
            failures.append(f"cell_offset {got['offset']}, expected {want['offset']}")
        for symbol, words in want["derotated"].items():
            compare_words(f"derotated symbol {symbol}", got["derotated"].get(symbol, []), words, failures)
        for symbol in ("2", "1", "3"):
            if symbol in want["bins"]:
                compare_words(f"bins of symbol {symbol}", got["bins"].get(symbol, []), want["bins"][symbol], failures)
        expected_store = [tuple(entry) for entry in want["store"]]
        if got["store"] != expected_store:
            mismatch = next((i for i, (a, b) in enumerate(zip(got["store"], expected_store)) if a != b),
                            min(len(got["store"]), len(expected_store)))
            failures.append(f"store writes differ from write {mismatch} ({len(got['store'])} written,"
                            f" {len(expected_store)} expected)")
        expected_cells = [tuple(want["cell"])] if want["cell"] else []
        if got["cells"] != expected_cells:
            failures.append(f"cell results {got['cells']}, expected {expected_cells}")
        note = ""
        if want["true_cell"] >= 0 and got["cells"]:
            note = " (transmitted cell found)" if got["cells"][0][0] == want["true_cell"] else " (transmitted cell missed)"
        times = dict()
        for name, cycle in got["times"]:
            times.setdefault(name, []).append(cycle)
        span = ""
        if "admit" in times and "sss_done" in times and "sss_symbol_done" in times:
            span = f", search {times['sss_done'][0] - times['sss_symbol_done'][-1]} half cycles"
        if failures:
            failed += 1
            print(f"FAIL {want['name']}")
            for failure in failures:
                print(f"  {failure}")
        else:
            passed += 1
            print(f"PASS {want['name']}: offset {got['offset']}, cells {got['cells']}{note}{span}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
