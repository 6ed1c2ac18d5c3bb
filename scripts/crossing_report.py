#!/usr/bin/env python3
# ============================================================================
# crossing_report.py : crossing slack table for the hand-off
# ============================================================================
"""Join the per-corner results of check_crossings.tcl into one
reStructuredText table, and fail on a negative slack, a missing group or
corner, or a line that cannot be read."""

import argparse
import sys

CORNERS = ("SS", "FF")
GROUPS = [
    ("clk_core", "clk_half"), ("clk_half", "clk_core"),
    ("clk_core", "clk_quarter"), ("clk_quarter", "clk_core"),
    ("clk_half", "clk_quarter"), ("clk_quarter", "clk_half"),
    ("clk_ring", "clk_quarter"), ("clk_quarter", "clk_ring"),
]
ASYNCHRONOUS = "clk_ring"
HEADINGS = ("layout", "parasitics", "clocks")


class CheckError(Exception):
    pass


def read_corner(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"result of corner {corner} cannot be read: {error}")
    result = {"groups": {}}
    for number, line in enumerate(lines, start=1):
        key, _, rest = line.partition(" ")
        if key == "corner":
            if rest != corner:
                raise CheckError(f"{path}:{number}: corner {rest}, where {corner} was due")
            result["corner"] = rest
        elif key in HEADINGS and rest:
            result[key] = rest
        elif key == "group":
            words = rest.split(" ", 3)
            if len(words) != 4:
                raise CheckError(f"{path}:{number}: group line not understood: {line}")
            launch, capture, setup, hold = words
            result["groups"][(launch, capture)] = (setup, hold)
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    for key in ("corner",) + HEADINGS:
        if key not in result:
            raise CheckError(f"{path}: no {key} line")
    return result


def judge(value, launch, capture, kind, corner, misses):
    """Return the table text of one slack and note a miss."""
    if value == "not timed" and kind == "hold" and ASYNCHRONOUS in (launch, capture):
        return "not timed"
    try:
        slack = float(value)
    except ValueError:
        misses.append(f"{launch} -> {capture} {kind} at {corner}: no figure ({value})")
        return value
    if slack < 0:
        misses.append(f"{launch} -> {capture} {kind} at {corner}: {slack:.1f} ps")
    return f"{slack:.1f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="result of the SS session")
    parser.add_argument("--ff", required=True, help="result of the FF session")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        corners = {"SS": read_corner(arguments.ss, "SS"), "FF": read_corner(arguments.ff, "FF")}
    except CheckError as error:
        print(f"FAIL crossings: {error}")
        return 2

    for key in ("layout", "parasitics"):
        if corners["SS"][key] != corners["FF"][key]:
            print(f"FAIL crossings: the corners were timed on different {key} "
                  f"({corners['SS'][key]}; {corners['FF'][key]})")
            return 2

    misses = []
    rows = [("Launch", "Capture", "Setup SS", "Hold SS", "Setup FF", "Hold FF")]
    for launch, capture in GROUPS:
        row = [launch, capture]
        for corner in CORNERS:
            figures = corners[corner]["groups"].get((launch, capture))
            if figures is None:
                misses.append(f"{launch} -> {capture}: no row at {corner}")
                figures = ("none", "none")
            row.append(judge(figures[0], launch, capture, "setup", corner, misses))
            row.append(judge(figures[1], launch, capture, "hold", corner, misses))
        rows.append(tuple(row))

    verdict = "FAIL" if misses else "PASS"
    text = [
        "Clock Crossing Slack",
        "====================",
        "",
        "The table gives the worst setup and hold slack (ps) of each crossing group in",
        "func mode, one timing session per corner. The ring crossing is bounded by a",
        "maximum delay and has no hold check.",
        "",
    ]
    for corner in CORNERS:
        result = corners[corner]
        text.append(f"* {corner}: {result['layout']}, parasitics {result['parasitics']}, "
                    f"clocks {result['clocks']}")
    text.append("")
    text.extend(table(rows))
    text.append("")
    text.append(f"Verdict: {verdict}")
    if misses:
        text += ["", "Misses:", ""]
        text += [f"* {miss}" for miss in misses]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text) + "\n")

    print("\n".join(table(rows)))
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"FAIL crossings: {len(misses)} misses, table in {arguments.output}")
        return 1
    print(f"PASS crossings: table in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
