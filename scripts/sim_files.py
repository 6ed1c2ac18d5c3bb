#!/usr/bin/env python3
# ============================================================================
# sim_files.py : file lists for the reset and scan simulations
# ============================================================================
"""Write the file list of a simulation of the RTL or of a netlist. For a
netlist, the kit's cell models are copied into the build folder once for
each threshold flavour, because the kit ships the RVT models alone. The
copies are run-time files and are never committed."""

import argparse
import json
import os
import re
import sys

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
OWN_MODELS = ("tb/cells", "tb/macros")
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)")


def fail(message):
    print(f"FAIL sim_files: {message}")
    sys.exit(2)


def own_files():
    files = []
    for folder in OWN_MODELS:
        if not os.path.isdir(folder):
            fail(f"model folder {folder} is missing")
        files += sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))
    return files


def own_modules(files):
    names = set()
    for path in files:
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    names.add(match.group(1))
    return names


def split_units(text):
    """Split a model file into (kind, name, text) for modules and primitives."""
    units = []
    pattern = re.compile(r"^\s*(module|primitive)\s+([A-Za-z0-9_]+).*?^\s*end\1\b[^\n]*\n",
                         re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text):
        units.append((match.group(1), match.group(2), match.group(0)))
    return units


def cell_models(output_dir, skip):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(output_dir, exist_ok=True)
    written = []
    primitives = set()
    for flavor in ("R", "L", "SL"):
        path = os.path.join(output_dir, f"asap7_cells_{flavor}.v")
        with open(path, "w") as out:
            out.write("`timescale 1ns/10ps\n")
            for name in KIT_MODELS:
                source = os.path.join(model_dir, name)
                if not os.path.isfile(source):
                    fail(f"kit model {source} is missing")
                with open(source) as handle:
                    units = split_units(handle.read())
                if not units:
                    fail(f"kit model {source} has no module")
                for kind, unit_name, text in units:
                    # The kit declares its primitives in several files.
                    if kind == "primitive":
                        if unit_name in primitives:
                            continue
                        primitives.add(unit_name)
                    if kind == "module":
                        unit_name = unit_name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
                        if unit_name in skip:
                            continue
                        text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}", 1)
                    out.write(text.replace("`celldefine", "").replace("`endcelldefine", ""))
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to simulate in place of the RTL")
    parser.add_argument("--design", default="design.json", help="design file that names the RTL")
    parser.add_argument("--bench", required=True, help="testbench file")
    parser.add_argument("--output", required=True, help="file list to write")
    arguments = parser.parse_args()

    models = own_files()
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            fail(f"netlist {arguments.netlist} is missing")
        cells = cell_models(os.path.join(os.path.dirname(arguments.output), "cells"), own_modules(models))
        design = [arguments.netlist] + cells
    else:
        try:
            with open(arguments.design) as handle:
                design = json.load(handle)["files"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"design file {arguments.design} cannot be read: {error}")
        for path in design:
            if not os.path.isfile(path):
                fail(f"RTL file {path} is missing")
    if not os.path.isfile(arguments.bench):
        fail(f"testbench {arguments.bench} is missing")
    with open(arguments.output, "w") as out:
        out.write("\n".join(design + models + [arguments.bench]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
