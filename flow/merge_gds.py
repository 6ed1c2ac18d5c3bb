# ============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ============================================================================
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--top", default="cse")
parser.add_argument("--output", required=True)
args = parser.parse_args()

platform = os.path.abspath(args.platform)
flavors = ["L", "R", "SL"]
macros = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeram7_128x64"]

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]
for path in lef_files + cell_gds + [args.def_file]:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The platform's technology gives the layer map and the DEF reader settings.
# Its LEF paths are relative, so the LEF files are named here in full, or the
# signal vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Placement guides and blockages are no mask layers.
config.produce_regions = False
config.produce_placement_blockages = False

# Standard cells are taken from their GDS as instances. The SRAMs have no
# layout in the kit and stay as their LEF outlines.
config.macro_layout_files = cell_gds
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no top cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# A standard cell that kept its LEF abstract would show no device layer.
active = layout.find_layer(1, 0)
abstract = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith(("fakeram", "VIA", "via")):
        continue
    if not cell.name.endswith(tuple(f"_ASAP7_75t_{flavor}" for flavor in flavors)):
        continue
    if active is None or cell.bbox_per_layer(active).empty():
        if not cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
            abstract.append(cell.name)
if abstract:
    sys.exit(f"{len(abstract)} standard cells have no layout, first {abstract[0]}")

top.write(args.output)
print(f"wrote {args.output}: {layout.cells()} cells, top {args.top}, "
      f"{top.child_instances()} instances")
