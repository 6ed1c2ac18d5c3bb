#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : placed utilization and cell count
# ============================================================================
"""Report standard cells and SRAMs over the core area of a placed DEF, with
the count of cells. Fill and decap cells are not counted, tap cells are.
The core is the bounding box of the rows. The check fails on an unplaced
component and on a layout whose cells do not fit in its core."""

import argparse
import collections
import sys

from layout_cells import CheckError, kind_of, kit_lefs, read_def, read_lef_masters

FLOORPLAN_TARGET_PCT = 52.0


def core_area(layout):
    rows = layout["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise CheckError("the DEF has a single row height, so the row pitch is unknown")
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(row[0] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y0 = heights[0]
    y1 = heights[-1] + pitch
    units = layout["units"]
    return (x1 - x0) / units, (y1 - y0) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    arguments = parser.parse_args()

    if not arguments.layout.endswith(".def"):
        print(f"FAIL utilization: the check could not run: {arguments.layout} is no placed DEF")
        return 2
    try:
        masters = read_lef_masters(kit_lefs())
        layout = read_def(arguments.layout)
        width, height = core_area(layout)
        counts = collections.Counter()
        areas = collections.Counter()
        unplaced = []
        for component in layout["components"]:
            kind = kind_of(component["master"], masters)
            size = masters[component["master"]]["size"]
            counts[kind] += 1
            areas[kind] += size[0] * size[1]
            if component["status"] not in ("PLACED", "FIXED", "COVER"):
                unplaced.append(component["name"])
    except CheckError as error:
        print(f"FAIL utilization: the check could not run: {error}")
        return 2

    area = width * height
    used = areas["cell"] + areas["tap"] + areas["macro"]
    utilization = 100.0 * used / area
    print(f"{arguments.layout}: core {width:.2f} x {height:.2f} um, {area:.0f} um2")
    print(f"  cells  {counts['cell']:8d} {areas['cell']:10.1f} um2")
    print(f"  taps   {counts['tap']:8d} {areas['tap']:10.1f} um2")
    print(f"  SRAMs  {counts['macro']:8d} {areas['macro']:10.1f} um2")
    print(f"  fill   {counts['fill']:8d} {areas['fill']:10.1f} um2 (not counted)")
    print(f"  utilization {utilization:.1f}% (floorplan target {FLOORPLAN_TARGET_PCT:.0f}%)")
    misses = []
    if unplaced:
        misses.append(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    if utilization > 100.0:
        misses.append(f"cells and SRAMs take {utilization:.1f}% of the core")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"FAIL utilization: {len(misses)} misses")
        return 1
    print(f"PASS utilization: {utilization:.1f}% with {counts['cell']} cells and {counts['macro']} SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
