#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of the standard cells
# ============================================================================
"""Count the standard cells of a placed DEF or a netlist by threshold
flavour and hold the SLVT share to its limit. Fill, decap, tap cells and the
SRAMs are not counted."""

import argparse
import collections
import sys

from layout_cells import CheckError, flavor_of, kind_of, kit_lefs, read_connections, read_def, read_lef_masters

SLVT_LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF, or a netlist (.v)")
    arguments = parser.parse_args()

    try:
        masters = read_lef_masters(kit_lefs())
        if arguments.layout.endswith(".v"):
            instances = read_connections(arguments.layout)["instances"]
            components = [{"name": name, "master": master} for name, (master, _) in instances.items()]
        else:
            components = read_def(arguments.layout)["components"]
        counts = collections.Counter()
        for component in components:
            if kind_of(component["master"], masters) == "cell":
                counts[flavor_of(component["master"])] += 1
    except CheckError as error:
        print(f"FAIL slvt: the check could not run: {error}")
        return 2

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt: {arguments.layout} has no standard cells")
        return 2
    print(f"{arguments.layout}: {total} standard cells")
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"  {flavor:5s} {counts[flavor]:8d} {100.0 * counts[flavor] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > SLVT_LIMIT_PCT:
        print(f"MISS  SLVT share {share:.1f}% over {SLVT_LIMIT_PCT:.0f}%")
        print(f"FAIL slvt: {share:.1f}% of the cells are SLVT")
        return 1
    print(f"PASS slvt: {share:.1f}% of the cells are SLVT, limit {SLVT_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
