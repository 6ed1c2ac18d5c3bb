#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan targets on the placed layout
# ============================================================================
"""Floorplan targets of the flow's settings, held against its DEF files."""

import argparse
import os
import re
import subprocess
import sys

# Signals on M1 to M7, the specification's limit
TOP_LAYER = 7

# SRAM pins face west in R0 and east in MY, the only orientations allowed
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {target_utilization utilization_tolerance macro_channel_um
              max_routing_layer min_routing_layer max_clock_layer min_clock_layer
              tap_master hold_buffer_master hold_buffers_per_input
              cts_buffer_master cts_sinks_per_buffer region_density_spread
              region_min_share aspect_ratio aspect_tolerance} {
  puts "value $name [set $name]"
}
puts "list macro_masters $macro_masters"
puts "list lefs [concat $cell_lefs $macro_lefs]"
dict for {region rule} $regions {
  puts "region $region [dict get $rule units]"
}
dict for {prefix rule} $pin_groups {
  puts "pins $prefix [dict get $rule edge] [dict get $rule region] [dict get $rule from] [dict get $rule to] [dict get $rule layers]"
}
"""


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings file {path} is missing")
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise CheckError(f"settings {path} cannot be read: {result.stderr.strip()}")
    settings = {"regions": {}, "pins": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "value" and len(words) == 3:
            settings[words[1]] = words[2]
        elif kind == "list" and len(words) >= 2:
            settings[words[1]] = words[2:]
        elif kind == "region" and len(words) >= 2:
            settings["regions"][words[1]] = words[2:]
        elif kind == "pins" and len(words) >= 7:
            settings["pins"].append({
                "prefix": words[1], "edge": words[2], "region": words[3],
                "from": float(words[4]), "to": float(words[5]), "layers": words[6:]})
        else:
            raise CheckError(f"settings dump line not understood: {line}")
    return settings


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "inputs": 0}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"input": False, "signal": True}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["input"] = words[1] == "INPUT"
                elif words[0] == "USE" and pin is not None:
                    pin["signal"] = words[1] in ("SIGNAL", "CLOCK")
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] != name:
                    if pin["input"] and pin["signal"]:
                        masters[name]["inputs"] += 1
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    if masters[name]["size"] is None:
                        raise CheckError(f"LEF {path}: {name} has no SIZE")
                    name = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                    "GROUPS", "REGIONS", "FILLS", "STYLES", "SCANCHAINS"}

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER|UNPLACED)"
                       r"(?: \( (-?\d+) (-?\d+) \) (\S+))?)?(?: \+ HALO .*)? ;$")
PIN_HEAD = re.compile(r"^- (\S+) \+ NET (\S+)(.*)$")
PIN_LAYER = re.compile(r"^\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")
BLOCKAGE = re.compile(r"^- PLACEMENT(?: \+ (SOFT|PARTIAL \S+))? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")


def statements(lines):
    """Join DEF lines into statements that end with ';' (or a section keyword)."""
    buffer = []
    for number, raw in lines:
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        buffer.append(text)
        if text.endswith(";") or re.match(r"^END \S+$", text) or text == "END DESIGN":
            yield number, " ".join(buffer)
            buffer = []
    if buffer:
        raise CheckError(f"DEF ends inside a statement: {buffer[0][:60]}")


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    with open(path) as handle:
        lines = list(enumerate(handle, start=1))
    layout = {"units": None, "die": None, "rows": [], "components": [], "pins": [],
              "blockages": []}
    section = None
    for number, statement in statements(lines):
        words = statement.split()
        if section is not None:
            if statement == f"END {section}":
                section = None
                continue
            if section in SKIPPED_SECTIONS:
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    raise CheckError(f"{path}:{number}: component not understood: {statement[:100]}")
                name, master, status, x, y, orient = match.groups()
                layout["components"].append({
                    "name": name.replace("\\", ""), "master": master, "status": status,
                    "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient})
            elif section == "PINS":
                parts = [p.strip() for p in re.split(r"(?=\+ (?:LAYER|PLACED|FIXED|COVER|PORT)\b)", statement)]
                head = PIN_HEAD.match(parts[0])
                if not head:
                    raise CheckError(f"{path}:{number}: pin not understood: {statement[:100]}")
                pin = {"name": head.group(1).replace("\\", ""), "use": "SIGNAL",
                       "shapes": [], "place": None}
                use = re.search(r"\+ USE (\S+)", head.group(3))
                if use:
                    pin["use"] = use.group(1)
                for part in parts[1:]:
                    if part == "+ PORT":
                        continue
                    layer = PIN_LAYER.match(part)
                    place = PIN_PLACE.match(part)
                    if layer:
                        pin["shapes"].append((layer.group(1),) + tuple(int(v) for v in layer.groups()[1:]))
                    elif place:
                        pin["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
                    else:
                        raise CheckError(f"{path}:{number}: pin part not understood: {part[:100]}")
                layout["pins"].append(pin)
            elif section == "BLOCKAGES":
                match = BLOCKAGE.match(statement)
                if not match:
                    raise CheckError(f"{path}:{number}: blockage not understood: {statement[:100]}")
                layout["blockages"].append((match.group(1),) + tuple(int(v) for v in match.groups()[1:]))
            continue

        keyword = words[0]
        if keyword in SKIPPED_SECTIONS or keyword in ("COMPONENTS", "PINS", "BLOCKAGES"):
            section = keyword
        elif keyword == "UNITS":
            layout["units"] = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", statement)]
            if len(numbers) != 4:
                raise CheckError(f"{path}:{number}: die area is not a rectangle")
            layout["die"] = tuple(numbers)
        elif keyword == "ROW":
            match = ROW.match(statement)
            if not match:
                raise CheckError(f"{path}:{number}: row not understood: {statement[:100]}")
            layout["rows"].append(tuple(int(v) for v in match.groups()))
        elif keyword == "END" and statement == "END DESIGN":
            break
        elif keyword not in TOP_STATEMENTS:
            raise CheckError(f"{path}:{number}: statement not understood: {statement[:100]}")
    if layout["units"] is None or layout["die"] is None or not layout["rows"]:
        raise CheckError(f"{path}: no units, die area or rows")
    if not layout["components"]:
        raise CheckError(f"{path}: no components")
    return layout


def read_regions(path):
    if not os.path.isfile(path):
        raise CheckError(f"region table {path} is missing")
    regions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if line.startswith("#"):
                continue
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: region line not understood: {line.strip()}")
            regions[words[0]] = (float(words[1]), float(words[2]))
    return regions


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS  {text}")

    def note(self, text):
        print(f"      {text}")


def core_box(layout, row_height):
    x0 = min(r[0] for r in layout["rows"])
    y0 = min(r[1] for r in layout["rows"])
    x1 = max(r[0] + r[2] * r[4] for r in layout["rows"])
    y1 = max(r[1] for r in layout["rows"]) + row_height
    return x0, y0, x1, y1


def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    width = round(width * units)
    height = round(height * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    if not match:
        raise CheckError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def check_layers(settings, report):
    for key in ("min_routing_layer", "max_routing_layer", "min_clock_layer", "max_clock_layer"):
        if key not in settings:
            raise CheckError(f"settings have no {key}")
    for kind in ("routing", "clock"):
        low = layer_number(settings[f"min_{kind}_layer"])
        high = layer_number(settings[f"max_{kind}_layer"])
        if high > TOP_LAYER:
            report.miss(f"{kind} layers reach {settings[f'max_{kind}_layer']}, above M{TOP_LAYER}")
        if low < 1 or low > high:
            report.miss(f"{kind} layers {low} to {high} are no range")
    report.note(f"routing layers {settings['min_routing_layer']}-{settings['max_routing_layer']}, "
                f"clock {settings['min_clock_layer']}-{settings['max_clock_layer']}")


def check_utilization(floorplan, settings, masters, report):
    units = floorplan["units"]
    rows = floorplan["rows"]
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    x0, y0, x1, y1 = core_box(floorplan, row_height)
    core_area = (x1 - x0) * (y1 - y0) / units / units

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    flops = 0
    macro_inputs = 0
    for component in floorplan["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"master {component['master']} is in no LEF")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            area["macros"] += width * height
            macro_inputs += master["inputs"]
        elif component["master"] == settings["tap_master"]:
            area["taps"] += width * height
        else:
            area["cells"] += width * height
            if SEQUENTIAL.match(component["master"]):
                flops += 1

    hold = macro_inputs * int(settings["hold_buffers_per_input"]) * \
        masters[settings["hold_buffer_master"]]["size"][0] * masters[settings["hold_buffer_master"]]["size"][1]
    tree = -(-flops // int(settings["cts_sinks_per_buffer"])) * \
        masters[settings["cts_buffer_master"]]["size"][0] * masters[settings["cts_buffer_master"]]["size"][1]
    present = (area["cells"] + area["taps"] + area["macros"]) / core_area
    planned = present + (hold + tree) / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    aspect = (x1 - x0) / (y1 - y0)
    report.note(f"core {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um, {core_area:.0f} um2, "
                f"aspect {aspect:.2f}")
    if abs(aspect - float(settings["aspect_ratio"])) > float(settings["aspect_tolerance"]):
        report.miss(f"core aspect {aspect:.2f} (width over height) is not within "
                    f"{settings['aspect_tolerance']} of {settings['aspect_ratio']}")
    report.note(f"utilization at the floorplan {100 * present:.1f}% (cells {area['cells']:.0f}, "
                f"taps {area['taps']:.0f}, SRAMs {area['macros']:.0f} um2), "
                f"with hold buffers and clock tree {100 * planned:.1f}%")
    if abs(planned - target) > tolerance:
        report.miss(f"utilization {100 * planned:.1f}% is not within {100 * tolerance:.1f} points "
                    f"of {100 * target:.1f}%")


def check_macros(placed, settings, masters, report):
    units = placed["units"]
    rows = placed["rows"]
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    core = core_box(placed, row_height)
    channel = round(float(settings["macro_channel_um"]) * units)
    macros = [c for c in placed["components"] if c["master"] in settings["macro_masters"]]
    if not macros:
        report.miss("no SRAM in the placed design")
        return []
    cells = []
    for component in placed["components"]:
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["master"] == settings["tap_master"]:
            continue
        if component["x"] is None:
            report.miss(f"cell {component['name']} is not placed")
            continue
        cells.append((component["name"], cell_box(component, masters, units)))

    channels = []
    for macro in macros:
        name = macro["name"]
        if macro["status"] not in ("FIXED", "COVER"):
            report.miss(f"SRAM {name} is {macro['status']}, not fixed")
        orientation = ORIENTATIONS.get(macro["orient"])
        if orientation is None:
            report.miss(f"SRAM {name} has orientation {macro['orient']}, not R0 (N) or MY (FN)")
            continue
        box = cell_box(macro, masters, units)
        if box[1] != core[1] and box[3] != core[3]:
            report.miss(f"SRAM {name} is flush with neither the south nor the north core edge")
        if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
            report.miss(f"SRAM {name} lies outside the core")
        if orientation == "R0":
            keepout = (box[0] - channel, box[1], box[0], box[3])
        else:
            keepout = (box[2], box[1], box[2] + channel, box[3])
        if keepout[0] < core[0] or keepout[2] > core[2]:
            report.miss(f"SRAM {name}: its pin-side channel leaves the core")
        channels.append((name, keepout))
        side = "west" if orientation == "R0" else "east"
        report.note(f"{name:44s} {orientation} pins {side}, channel "
                    f"{keepout[0] / units:.2f}-{keepout[2] / units:.2f} um")

    for name, keepout in channels:
        for other in macros:
            if other["name"] != name and overlaps(keepout, cell_box(other, masters, units)):
                report.miss(f"SRAM {name}: its channel overlaps SRAM {other['name']}")
        intruders = [cell for cell, box in cells if overlaps(keepout, box)]
        if intruders:
            report.miss(f"SRAM {name}: {len(intruders)} cells in its pin-side channel, "
                        f"such as {intruders[0]}")
    return channels


def pin_edge(pin, die):
    x, y, _ = pin["place"]
    if x <= die[0] + 100 and x < die[2] - 100:
        return "left"
    if x >= die[2] - 100:
        return "right"
    if y <= die[1] + 100:
        return "bottom"
    if y >= die[3] - 100:
        return "top"
    return "inside"


def check_pins(placed, settings, regions, report):
    units = placed["units"]
    die = placed["die"]
    rows = placed["rows"]
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    core = core_box(placed, row_height)
    counts = {}
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        rule = next((r for r in settings["pins"] if name.startswith(r["prefix"])), None)
        if rule is None:
            report.miss(f"port {name} belongs to no interface")
            continue
        if pin["place"] is None or not pin["shapes"]:
            report.miss(f"port {name} is not placed")
            continue
        edge = pin_edge(pin, die)
        layers = {shape[0] for shape in pin["shapes"]}
        counts.setdefault(rule["prefix"], 0)
        counts[rule["prefix"]] += 1
        if edge != rule["edge"]:
            report.miss(f"port {name} is on the {edge} edge, not {rule['edge']}")
            continue
        if not layers <= set(rule["layers"]):
            report.miss(f"port {name} is on {' '.join(sorted(layers))}, not {' '.join(rule['layers'])}")
        x, y, _ = pin["place"]
        if edge in ("top", "bottom"):
            if rule["region"] == "all":
                low, high = die[0] / units, die[2] / units
            else:
                if rule["region"] not in regions:
                    raise CheckError(f"region {rule['region']} is not in the region table")
                low, high = regions[rule["region"]]
            begin = low + rule["from"] * (high - low)
            end = low + rule["to"] * (high - low)
            position = x / units
        else:
            begin = (core[1] + rule["from"] * (core[3] - core[1])) / units
            end = (core[1] + rule["to"] * (core[3] - core[1])) / units
            position = y / units
        if not begin - 0.05 <= position <= end + 0.05:
            report.miss(f"port {name} at {position:.2f} um is outside {begin:.2f}-{end:.2f} um "
                        f"of the {edge} edge")
    for rule in settings["pins"]:
        report.note(f"{rule['prefix']:10s} {counts.get(rule['prefix'], 0):4d} ports on "
                    f"{rule['edge']} ({' '.join(rule['layers'])})")


FROZEN_PIN = re.compile(r"^\s*\{\{(\S+)\}\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\}\s*$")


def read_frozen_pins(path):
    if not os.path.isfile(path):
        raise CheckError(f"frozen pins {path} are missing")
    pins = {}
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text == "set frozen_pins {":
                inside = True
            elif text == "}" and inside:
                inside = False
            elif inside:
                match = FROZEN_PIN.match(line)
                if not match:
                    raise CheckError(f"{path}:{number}: frozen pin not understood: {text[:100]}")
                name, layer = match.group(1), match.group(2)
                pins[name] = (layer,) + tuple(float(v) for v in match.groups()[2:])
            else:
                raise CheckError(f"{path}:{number}: line not understood: {text[:100]}")
    if not pins:
        raise CheckError(f"{path}: no frozen pin")
    return pins


def check_frozen_pins(placed, frozen, report):
    units = placed["units"]
    seen = set()
    moved = 0
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        if name not in frozen:
            report.miss(f"port {name} has no frozen pin")
            continue
        seen.add(name)
        if pin["place"] is None or len(pin["shapes"]) != 1:
            report.miss(f"port {name} is not placed as one shape")
            continue
        x, y, orient = pin["place"]
        if orient != "N":
            raise CheckError(f"port {name} has orientation {orient}, which the check does not read")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        box = (layer, x + x0, y + y0, x + x1, y + y1)
        want = frozen[name]
        want = (want[0],) + tuple(round(v * units) for v in want[1:])
        if box != want:
            moved += 1
            report.miss(f"port {name} is {box[0]} ({box[1] / units:.3f} {box[2] / units:.3f}) "
                        f"({box[3] / units:.3f} {box[4] / units:.3f}), frozen {want[0]} "
                        f"({want[1] / units:.3f} {want[2] / units:.3f}) ({want[3] / units:.3f} {want[4] / units:.3f})")
    for name in sorted(set(frozen) - seen):
        report.miss(f"frozen pin {name} is not a port")
    report.note(f"{len(seen) - moved} of {len(frozen)} frozen pins in place")


def check_regions(placed, settings, regions, masters, report):
    units = placed["units"]
    rows = placed["rows"]
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    core = core_box(placed, row_height)
    height = (core[3] - core[1]) / units
    region_of_unit = {}
    for region, unit_names in settings["regions"].items():
        for unit in unit_names:
            region_of_unit[unit] = region
    if set(regions) != set(settings["regions"]):
        report.miss("the region table and the settings name different regions")
        return

    logic = {region: 0.0 for region in regions}
    fixed = {region: 0.0 for region in regions}
    inside = {}
    total = {}
    for component in placed["components"]:
        master = masters[component["master"]]
        width, cell_height = master["size"]
        centre = component["x"] / units + width / 2.0
        region = next((r for r, (low, high) in regions.items() if low <= centre < high), None)
        if region is None:
            continue
        if master["class"].startswith("BLOCK"):
            fixed[region] += width * cell_height
            continue
        if component["master"] == settings["tap_master"]:
            continue
        logic[region] += width * cell_height
        unit = re.split(r"[./]", component["name"])[0]
        if unit in region_of_unit:
            total[unit] = total.get(unit, 0) + 1
            if region_of_unit[unit] == region:
                inside[unit] = inside.get(unit, 0) + 1
    # Hard blockages (the SRAM channels) are no room for logic
    for blockage in placed["blockages"]:
        kind, bx0, by0, bx1, by1 = blockage
        if kind is not None:
            continue
        for region, (low, high) in regions.items():
            overlap = min(bx1 / units, high) - max(bx0 / units, low)
            if overlap > 0:
                fixed[region] += overlap * (by1 - by0) / units

    densities = {}
    for region, (low, high) in regions.items():
        free = (high - low) * height - fixed[region]
        densities[region] = logic[region] / free if free > 0 else float("inf")
        report.note(f"region {region:10s} {low:8.2f}-{high:8.2f} um  cell density in free area "
                    f"{densities[region]:.3f}")
    for unit in sorted(total):
        report.note(f"unit {unit:16s} {100.0 * inside.get(unit, 0) / total[unit]:5.1f}% of "
                    f"{total[unit]} named cells in region {region_of_unit[unit]}")
    # A region held at its least width (the clocking strip) is left out of
    # the comparison, since its width follows its pins, not its logic.
    least = float(settings["region_min_share"]) * (core[2] - core[0]) / units
    sized = [r for r, (low, high) in regions.items() if high - low > least + 0.1]
    spread = float(settings["region_density_spread"])
    mean = sum(logic[r] for r in sized) / sum((regions[r][1] - regions[r][0]) * height - fixed[r] for r in sized)
    report.note(f"mean density {mean:.3f} over {', '.join(sized)}")
    for region in sized:
        density = densities[region]
        if abs(density - mean) > spread:
            report.miss(f"region {region} density {density:.3f} differs from the mean {mean:.3f} "
                        f"by more than {spread}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--frozen-pins", help="Tcl list of the signal pins that the layout must keep")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(settings["lefs"])
        regions = read_regions(args.regions)
        floorplan = read_def(args.floorplan)
        placed = floorplan if args.placed == args.floorplan else read_def(args.placed)

        print("Routing layers")
        check_layers(settings, report)
        print("Utilization")
        check_utilization(floorplan, settings, masters, report)
        print("SRAMs")
        check_macros(placed, settings, masters, report)
        print("Pins")
        check_pins(placed, settings, regions, report)
        if args.frozen_pins:
            check_frozen_pins(placed, read_frozen_pins(args.frozen_pins), report)
        print("Regions")
        check_regions(placed, settings, regions, masters, report)
    except CheckError as error:
        print(f"ERROR {error}")
        return 2
    except (KeyError, ValueError, ZeroDivisionError) as error:
        print(f"ERROR the check could not run: {type(error).__name__} {error}")
        return 2

    if report.misses:
        print(f"FLOORPLAN CHECK FAIL: {len(report.misses)} misses")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
