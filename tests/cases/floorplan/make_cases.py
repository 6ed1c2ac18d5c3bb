#!/usr/bin/env python3
# ============================================================================
# make_cases.py : small floorplans for the floorplan check
# ============================================================================
"""Write a small floorplan that meets every rule of the floorplan check
(good.def, with regions.txt), copies that each break exactly one rule
(bad_*.def), and one with a line that cannot be read (broken_line.def), to
the folder given. The settings that break one rule each (bad_*.tcl) are
written beside this script and committed."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402

UNITS = 1000
MARGIN = 2160
ROW_HEIGHT = 270
SITE = 54
ROWS = 88
MACRO = "fakeram7_128x64"
TAP = "TAPCELL_ASAP7_75t_L"
FLOP = "DFFHQNx1_ASAP7_75t_L"
FLOPS = 200
BUFFER = "BUFx24_ASAP7_75t_L"
LIFT_ROWS = 4
PORTS = [
    # name, edge, region, share along the region or the core height
    ("sample_data[0]", "bottom", "core", 0.50, "M5"),
    ("report_valid", "top", "core", 0.10, "M5"),
    ("llr_valid", "top", "half", 0.50, "M5"),
    ("clk_core", "left", None, 0.50, "M4"),
    ("rst_core_n", "left", None, 0.35, "M6"),
    ("test_mode", "left", None, 0.65, "M4"),
    ("ring_in_frame", "left", None, 0.80, "M6"),
    ("scan_en", "left", None, 0.20, "M4"),
]


def size(masters, name):
    width, height = masters[name]["size"]
    return round(width * UNITS), round(height * UNITS)


def build(settings, masters):
    macro_width, macro_height = size(masters, MACRO)
    channel = round(float(settings["macro_channel_um"]) * UNITS)
    tap_width, _ = size(masters, TAP)

    # Core of the target aspect, and as many buffers as bring it to the
    # target utilization, counted as the check counts it
    core_height = ROWS * ROW_HEIGHT
    core_width = round(float(settings["aspect_ratio"]) * core_height / SITE) * SITE
    flops = FLOPS
    tap_area = 2 * ROWS * tap_width * ROW_HEIGHT
    hold_width, hold_height = size(masters, settings["hold_buffer_master"])
    tree_width, tree_height = size(masters, settings["cts_buffer_master"])
    hold_area = masters[MACRO]["inputs"] * int(settings["hold_buffers_per_input"]) * hold_width * hold_height
    tree_area = -(-flops // int(settings["cts_sinks_per_buffer"])) * tree_width * tree_height
    fixed_area = tap_area + macro_width * macro_height + hold_area + tree_area
    flop_area = flops * size(masters, FLOP)[0] * ROW_HEIGHT
    room = float(settings["target_utilization"]) * core_width * core_height - fixed_area - flop_area
    buffers = round(room / (size(masters, BUFFER)[0] * ROW_HEIGHT))
    cells = [(FLOP, flops), (BUFFER, buffers)]

    x0, y0 = MARGIN, MARGIN
    x1, y1 = x0 + core_width, y0 + core_height
    die = (0, 0, x1 + MARGIN, y1 + MARGIN)

    # The clocking strip is held at its least width, as the flow holds it
    shares = [("clocking", float(settings["region_min_share"])), ("quarter", 0.13),
              ("core", 0.52), ("half", None)]
    regions = []
    start = x0
    for name, share in shares:
        end = x1 if share is None else start + round(share * core_width / SITE) * SITE
        regions.append((name, start, end))
        start = end

    # SRAM at the west end of the core region, pins west, with its channel
    core_region = next(r for r in regions if r[0] == "core")
    macro_x = core_region[1] + channel
    macro = {"name": "u_peak.u_bank0.u_macro", "master": MACRO, "x": macro_x, "y": y0, "orient": "N"}
    # Room is also kept where bad_edge.def lifts the SRAM, so that that case
    # breaks the edge rule alone
    blocked = (macro_x - channel, y0, macro_x + macro_width, y0 + macro_height + LIFT_ROWS * ROW_HEIGHT)

    # Cells in rows, left to right, skipping the SRAM and its channel
    components = []
    for row in range(ROWS):
        y = y0 + row * ROW_HEIGHT
        orient = "N" if row % 2 == 0 else "FS"
        components.append({"name": f"TAP_{row}_0", "master": TAP, "x": x0, "y": y, "orient": orient,
                           "status": "FIXED"})
        components.append({"name": f"TAP_{row}_1", "master": TAP, "x": x1 - tap_width, "y": y,
                           "orient": orient, "status": "FIXED"})
    queue = []
    for name, count in cells:
        for index in range(count):
            unit = "u_peak" if name.startswith("DFF") else "u_scheduler"
            queue.append((f"{unit}.cell_{name.split('_')[0]}_{index}", name))
    # Each row takes cells in proportion to the room that the SRAM and its
    # channel leave in it, spread evenly along the row, so that the density
    # is the same everywhere and in every region
    room = []
    for row in range(ROWS):
        y = y0 + row * ROW_HEIGHT
        spans = [(x0 + 4 * tap_width, x1 - 4 * tap_width)]
        if blocked[1] <= y < blocked[3]:
            spans = [(spans[0][0], blocked[0]), (blocked[2], spans[0][1])]
        room.append(spans)
    lengths = [sum(end - start for start, end in spans) for spans in room]
    flops = [cell for cell in queue if cell[1].startswith("DFF")]
    others = [cell for cell in queue if not cell[1].startswith("DFF")]
    step = len(others) // len(flops)
    queue = []
    for index, flop in enumerate(flops):
        queue.append(flop)
        queue.extend(others[index * step:(index + 1) * step])
    queue.extend(others[len(flops) * step:])
    taken = 0
    total = sum(lengths)
    for row, spans in enumerate(room):
        y = y0 + row * ROW_HEIGHT
        until = round(len(queue) * sum(lengths[:row + 1]) / total)
        cells = queue[taken:until]
        taken = until
        for index, (cell_name, master) in enumerate(cells):
            width, _ = size(masters, master)
            offset = (index + 0.5) * lengths[row] / len(cells)
            for start, end in spans:
                if offset < end - start:
                    break
                offset -= end - start
            x = min(start + round(offset / SITE) * SITE, end - width)
            components.append({"name": cell_name, "master": master, "x": x, "y": y,
                               "orient": "N" if row % 2 == 0 else "FS", "status": "PLACED"})

    pins = []
    for name, edge, region, share, layer in PORTS:
        if edge in ("top", "bottom"):
            _, low, high = next(r for r in regions if r[0] == region)
            px = round((low + share * (high - low)) / SITE) * SITE
            py = die[1] if edge == "bottom" else die[3]
        else:
            px = die[0]
            py = round(y0 + share * core_height)
        pins.append({"name": name, "layer": layer, "x": px, "y": py})

    return {"die": die, "core": (x0, y0, x1, y1), "regions": regions, "macro": macro,
            "components": components, "pins": pins, "blocked": blocked, "macro_top": y0 + macro_height}


def write_def(path, layout, macro=None, moved_cell=None, moved_pin=None):
    macro = dict(layout["macro"], **(macro or {}))
    x0, y0, x1, y1 = layout["core"]
    lines = ["# Written by tests/cases/floorplan/make_cases.py", "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cse ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             "DIEAREA ( {} {} ) ( {} {} ) ;".format(*layout["die"])]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {x0} {y0 + row * ROW_HEIGHT} {orient} "
                     f"DO {(x1 - x0) // SITE} BY 1 STEP {SITE} 0 ;")
    components = list(layout["components"])
    if moved_cell is not None:
        components = [dict(c, **moved_cell) if c["name"] == moved_cell["name"] else c for c in components]
    lines.append(f"COMPONENTS {len(components) + 1} ;")
    lines.append(f"    - {macro['name']} {macro['master']} + FIXED ( {macro['x']} {macro['y']} ) "
                 f"{macro['orient']} ;")
    for component in components:
        lines.append(f"    - {component['name']} {component['master']} + {component['status']} "
                     f"( {component['x']} {component['y']} ) {component['orient']} ;")
    lines.append("END COMPONENTS")
    pins = list(layout["pins"])
    if moved_pin is not None:
        pins = [dict(p, **moved_pin) if p["name"] == moved_pin["name"] else p for p in pins]
    lines.append(f"PINS {len(pins)} ;")
    for pin in pins:
        direction = "OUTPUT" if pin["name"] in ("report_valid", "llr_valid") else "INPUT"
        if pin["layer"] == "M5":
            shape = "( -12 -42 ) ( 12 42 )"
        else:
            shape = "( -42 -12 ) ( 42 12 )"
        lines.append(f"    - {pin['name']} + NET {pin['name']} + DIRECTION {direction} + USE SIGNAL")
        lines.append("      + PORT")
        lines.append(f"        + LAYER {pin['layer']} {shape}")
        lines.append(f"        + PLACED ( {pin['x']} {pin['y']} ) N ;")
    lines.append("END PINS")
    # Channel, and the room kept above the SRAM
    bx0, by0, bx1, by1 = layout["blocked"]
    top = layout["macro_top"]
    lines.append("BLOCKAGES 2 ;")
    lines.append(f"    - PLACEMENT RECT ( {bx0} {by0} ) ( {layout['macro']['x']} {top} ) ;")
    lines.append(f"    - PLACEMENT RECT ( {bx0} {top} ) ( {bx1} {by1} ) ;")
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_settings(path, description, overrides):
    rule = "# " + "=" * 76
    with open(path, "w") as handle:
        handle.write(f"{rule}\n# {os.path.basename(path)} : {description}\n{rule}\n")
        handle.write("# Written by make_cases.py.\n")
        handle.write("source [file join [file dirname [info script]] .. .. .. flow settings.tcl]\n")
        for name, value in overrides.items():
            handle.write(f"set {name} {value}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the DEF cases")
    args = parser.parse_args()

    settings = check_floorplan.read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
    masters = check_floorplan.read_lefs(settings["lefs"])
    layout = build(settings, masters)
    out = args.out

    with open(os.path.join(out, "regions.txt"), "w") as handle:
        handle.write("# Written by tests/cases/floorplan/make_cases.py\n")
        for name, low, high in layout["regions"]:
            handle.write(f"{name} {low / UNITS:.3f} {high / UNITS:.3f}\n")
    write_def(os.path.join(out, "good.def"), layout)

    macro = layout["macro"]
    channel = round(float(settings["macro_channel_um"]) * UNITS)
    victim = next(c for c in layout["components"] if c["status"] == "PLACED")
    write_def(os.path.join(out, "bad_orientation.def"), layout, macro={"orient": "FS"})
    write_def(os.path.join(out, "bad_edge.def"), layout, macro={"y": macro["y"] + LIFT_ROWS * ROW_HEIGHT})
    write_def(os.path.join(out, "bad_channel.def"), layout,
              moved_cell={"name": victim["name"], "x": macro["x"] - channel // 2, "y": macro["y"]})
    write_def(os.path.join(out, "bad_pin_side.def"), layout,
              moved_pin={"name": "sample_data[0]", "y": layout["die"][3]})

    # Frozen pins as placed in good.def, and a pin moved one track along its edge
    with open(os.path.join(out, "frozen_pins.tcl"), "w") as handle:
        handle.write("# Written by tests/cases/floorplan/make_cases.py\n")
        handle.write("set frozen_pins {\n")
        for pin in layout["pins"]:
            half_x, half_y = (12, 42) if pin["layer"] == "M5" else (42, 12)
            box = (pin["x"] - half_x, pin["y"] - half_y, pin["x"] + half_x, pin["y"] + half_y)
            handle.write(f"  {{{{{pin['name']}}} {pin['layer']} " + " ".join(f"{v / UNITS:.3f}" for v in box) + "}\n")
        handle.write("}\n")
    shifted = next(p for p in layout["pins"] if p["layer"] == "M5")
    write_def(os.path.join(out, "bad_frozen_pin.def"), layout,
              moved_pin={"name": shifted["name"], "x": shifted["x"] + 48})

    # A component line that the check cannot read must stop it (exit 2)
    with open(os.path.join(out, "good.def")) as handle:
        text = handle.read()
    first = next(c for c in layout["components"] if c["status"] == "PLACED")
    line = f"    - {first['name']} {first['master']} + PLACED ( {first['x']} {first['y']} ) {first['orient']} ;"
    with open(os.path.join(out, "broken_line.def"), "w") as handle:
        handle.write(text.replace(line, f"    - {first['name']} {first['master']} + PLACED ( {first['x']} ) ;"))

    write_settings(os.path.join(HERE, "bad_layers.tcl"), "flow settings with signals up to M8",
                   {"max_routing_layer": "M8"})
    write_settings(os.path.join(HERE, "bad_aspect.tcl"), "flow settings with a 4:1 outline",
                   {"aspect_ratio": "4.0"})
    write_settings(os.path.join(HERE, "bad_utilization.tcl"), "flow settings with 40% utilization",
                   {"target_utilization": "0.40"})


if __name__ == "__main__":
    main()
