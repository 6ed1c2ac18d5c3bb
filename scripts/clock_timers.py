#!/usr/bin/env python3
# ============================================================================
# clock_timers.py : later of two timers' clock insertion and skew
# ============================================================================
"""Judge each clock domain by the later of the two timers' figures.

Each corner gives one result file of scripts/check_clocks.tcl from the
layout tool's timer and one from the open timer. Exit 0 on a pass, 1 on a
miss and 2 when a file, corner or domain is missing or unreadable.
"""

import argparse
import re
import sys

DOMAIN = re.compile(r"^domain (\S+) pins (\d+) earliest (\S+) latest (\S+) skew (\S+) first (\S+) last (\S+)$")
LIMITS = re.compile(r"^limits (\S+) insertion (\S+) skew (\S+)$")
HEADER = re.compile(r"^(corner|layout|parasitics) ")


class Unreadable(Exception):
    pass


def read_result(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    domains = {}
    limits = {}
    seen_corner = None
    for number, line in enumerate(lines, 1):
        if match := DOMAIN.match(line):
            name, pins, earliest, latest, skew, first, last = match.groups()
            try:
                domains[name] = {"pins": int(pins), "latest": float(latest), "skew": float(skew), "last": last}
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable figure in '{line}'")
        elif match := LIMITS.match(line):
            name, insertion, skew = match.groups()
            try:
                limits[name] = (None if insertion == "none" else float(insertion), float(skew))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable limit in '{line}'")
        elif HEADER.match(line):
            if line.startswith("corner "):
                seen_corner = line.split()[1]
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    if seen_corner != corner:
        raise Unreadable(f"{path}: corner {seen_corner}, where {corner} was due")
    if not domains:
        raise Unreadable(f"{path}: no domain")
    for name in domains:
        if name not in limits:
            raise Unreadable(f"{path}: domain {name} has no limits line")
    return domains, limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "LAYOUT_RESULT", "OPEN_RESULT"))
    options = parser.parse_args()

    misses = []
    print(f"  {'corner':6} {'domain':12} {'layout':>9} {'open':>9} {'apart':>7} {'later':>9} {'skew':>7}")
    try:
        for corner, layout_path, open_path in options.corner:
            layout, layout_limits = read_result(layout_path, corner)
            opened, open_limits = read_result(open_path, corner)
            if set(layout) != set(opened):
                raise Unreadable(f"{corner}: the timers report the domains {sorted(layout)} and {sorted(opened)}")
            if layout_limits != open_limits:
                raise Unreadable(f"{corner}: the two result files give different limits")
            for name in layout:
                first, second = layout[name], opened[name]
                if first["pins"] != second["pins"]:
                    raise Unreadable(f"{corner} {name}: {first['pins']} and {second['pins']} clock pins")
                later = max(first["latest"], second["latest"])
                timer = "open" if second["latest"] >= first["latest"] else "layout"
                skew = max(first["skew"], second["skew"])
                apart = second["latest"] - first["latest"]
                print(f"  {corner:6} {name:12} {first['latest']:9.2f} {second['latest']:9.2f} {apart:7.2f} "
                      f"{later:9.2f} {skew:7.2f}")
                insertion_limit, skew_limit = layout_limits[name]
                if insertion_limit is not None and later > insertion_limit:
                    pin = (second if timer == "open" else first)["last"]
                    misses.append(f"{corner} {name} insertion delay {later:.2f} ps ({timer} timer) "
                                  f"over {insertion_limit:g} ps ({pin})")
                if skew > skew_limit:
                    misses.append(f"{corner} {name} skew {skew:.2f} ps over {skew_limit:g} ps")
    except Unreadable as error:
        print(f"FAIL clocks: the figures could not be read: {error}")
        return 2

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"FAIL clocks: {len(misses)} misses by the later timer")
        return 1
    print("PASS clocks: the later timer meets every limit at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
