# ============================================================================
# layout_cells.py : cell lists from DEF, netlists and the kit's LEF
# ============================================================================
"""Readers shared by the cell count checks. Every reader raises CheckError on
a missing file or a line it does not understand, so that a check cannot pass
on a partial list."""

import os
import re

MACRO_MASTERS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeram7_128x64")
FLAVORS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


class CheckError(Exception):
    pass


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's LEF cannot be found")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    paths += [os.path.join(lef_dir, f"{master}.lef") for master in MACRO_MASTERS]
    return paths


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef_masters(paths):
    """Class, size (um) and pin directions of every MACRO in the given LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                    pin = None
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    if masters[name]["class"] is None or masters[name]["size"] is None:
                        raise CheckError(f"LEF {path}: {name} has no class or size")
                    name = None
    return masters


def kind_of(master_name, masters):
    """macro, fill (spacer and decap), tap or cell."""
    master = masters.get(master_name)
    if master is None:
        raise CheckError(f"cell type {master_name} is in no LEF of the kit")
    lef_class = master["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class.startswith("CORE"):
        return "cell"
    raise CheckError(f"cell type {master_name} has LEF class {lef_class}")


def flavor_of(master_name):
    for suffix, flavor in FLAVORS.items():
        if master_name.endswith(suffix):
            return flavor
    raise CheckError(f"cell type {master_name} has no threshold flavour suffix")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ .*)?) ;$")
STATUS = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)\b")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) [NSEWF]{1,2}\b")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")


def read_def(path):
    """Units, rows and components (name, master, status) of a DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    layout = {"units": None, "rows": [], "components": [], "declared": None}
    section = None
    statement = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            text = raw.strip()
            if not text or text.startswith("#"):
                continue
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    if statement:
                        raise CheckError(f"{path}:{number}: component not ended: {statement[:80]}")
                    section = "done"
                    continue
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise CheckError(f"{path}:{number}: component not understood: {statement[:100]}")
                status = STATUS.search(match.group(3))
                status = status.group(1) if status else "UNPLACED"
                if status != "UNPLACED" and not PLACEMENT.search(match.group(3)):
                    raise CheckError(f"{path}:{number}: placement not understood: {statement[:100]}")
                layout["components"].append({
                    "name": match.group(1), "master": match.group(2), "status": status})
                statement = ""
                continue
            words = text.split()
            if words[0] == "UNITS":
                if len(words) < 4 or not words[3].isdigit():
                    raise CheckError(f"{path}:{number}: units not understood: {text}")
                layout["units"] = int(words[3])
            elif words[0] == "ROW":
                match = ROW.match(text)
                if not match:
                    raise CheckError(f"{path}:{number}: row not understood: {text[:100]}")
                layout["rows"].append(tuple(int(value) for value in match.groups()))
            elif words[0] == "COMPONENTS" and section is None:
                if len(words) != 3 or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: component count not understood: {text}")
                layout["declared"] = int(words[1])
                section = "COMPONENTS"
    if section != "done":
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if layout["declared"] != len(layout["components"]):
        raise CheckError(f"{path}: {len(layout['components'])} components read, "
                         f"{layout['declared']} declared")
    if layout["units"] is None:
        raise CheckError(f"{path}: no UNITS line")
    return layout


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?)"
                   r"|(\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+)|([().,;={}:\[\]]))", re.DOTALL)


def tokens(text, path):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise CheckError(f"{path}: text not understood near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        if match.group(3):
            yield match.group(3)[1:]
        elif match.group(4):
            yield re.sub(r"\s+", "", match.group(4))
        else:
            yield match.group(5) or match.group(6)


def read_connections(path, top="cse"):
    """Ports, instances {name: (master, {pin: [nets]})} and assigns of a flat netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    netlist = {"inputs": set(), "outputs": set(), "instances": {}, "assigns": []}
    statement = []
    inside = False
    for token in tokens(text, path):
        statement.append(token)
        if token != ";" and token != "endmodule":
            continue
        words = statement
        statement = []
        head = words[0]
        if head == "module":
            inside = words[1] == top
        elif head == "endmodule" or not inside:
            inside = inside and head != "endmodule"
        elif head in ("input", "output", "inout"):
            names = [w for w in words[1:-1] if w not in (",",)]
            if names and names[0] == "[":
                width = names[:names.index("]") + 1]
                msb, lsb = int(width[1]), int(width[3])
                names = names[len(width):]
                bits = range(min(msb, lsb), max(msb, lsb) + 1)
                names = [f"{name}[{bit}]" for name in names for bit in bits]
            netlist["inputs" if head == "input" else "outputs"].update(names)
        elif head in ("wire", "reg", "supply0", "supply1"):
            continue
        elif head == "assign":
            if len(words) != 5 or words[2] != "=":
                raise CheckError(f"{path}: assign not understood: {' '.join(words)[:100]}")
            netlist["assigns"].append((words[1], words[3]))
        else:
            if len(words) < 4 or words[2] != "(":
                raise CheckError(f"{path}: statement not understood: {' '.join(words)[:100]}")
            master, name = words[0], words[1]
            pins = {}
            index = 3
            while index < len(words) and words[index] == ".":
                pin = words[index + 1]
                if words[index + 2] != "(":
                    raise CheckError(f"{path}: pin {pin} of {name} not understood")
                close = words.index(")", index + 3)
                pins[pin] = [w for w in words[index + 3:close] if w not in (",", "{", "}")]
                index = close + 1
                if index < len(words) and words[index] == ",":
                    index += 1
            if words[index:] != [")", ";"]:
                raise CheckError(f"{path}: instance {name} not understood")
            netlist["instances"][name] = (master, pins)
    if not netlist["instances"]:
        raise CheckError(f"netlist {path} has no instances in module {top}")
    return netlist
