#!/usr/bin/env python3
# ============================================================================
# eco_1_1.py : change file of release 1.1 from the netlist of release 1.0.1
# ============================================================================
"""Write eco/cse_1_1.eco, the metal-only change of release 1.1 (revision 2
of the register map), from the netlist and DEF of release 1.0.1.

Revision 2 changes two functions (Cell Search Engine Interface, revision
differences):

* A write to CONTROL with bits 1 and 2 set clears DROP_COUNT: at the
  quarter edge that takes the clear, the count takes that period's drops.
* IDENTITY reads 0x0C5E0002 in place of 0x0C5E0001.

Every net that the change reads is found in the netlist by a query on
registers, cell types and the inverters and buffers between them, never by
its generated name alone, and the script stops when a query finds no net
or more than one. Every cell that the change uses is a spare cell, taken
from the groups nearest the logic that changes. The file holds only
disconnect and connect commands.

Exit status: 0 when the file is written, 2 when a query or a spare fails.
"""

import argparse
import collections
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_cells import CheckError  # noqa: E402
from list_spares import SPARE, read_components  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
PREFIX = "cse_1_1"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    """Flat netlist: cells with their pins, and the pins of each net."""

    INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)")

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"{path} cannot be read: {error.strerror}")
        self.cells = {}
        self.nets = collections.defaultdict(list)
        for match in self.INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in self.PIN.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                self.nets[net].append((name, pin))
        if not self.cells:
            raise CheckError(f"{path}: no cell read")

    def register(self, name):
        """The flip-flop of an RTL register bit, such as u_ingress.drop_count[3]."""
        found = [cell for cell in self.cells if cell.startswith(name + "$")]
        if len(found) != 1:
            raise CheckError(f"query: {len(found)} flip-flops for register {name}")
        return found[0]

    def pin(self, cell, pin):
        pins = self.cells[cell][1]
        if pin not in pins:
            raise CheckError(f"query: {cell} has no connected pin {pin}")
        return pins[pin]

    def driver(self, net):
        drivers = [(cell, pin) for cell, pin in self.nets.get(net, []) if pin in OUTPUTS]
        if len(drivers) != 1:
            raise CheckError(f"query: net {net} has {len(drivers)} drivers")
        return drivers[0][0]

    def kind(self, cell):
        """Cell function without size and threshold, such as AND2 or INV."""
        return re.sub(r"x\d.*$|xp\d.*$", "", self.cells[cell][0])

    def trace(self, net):
        """Root net and inversion count mod 2 through inverters and buffers."""
        inverted = 0
        for _ in range(32):
            drivers = [cell for cell, pin in self.nets.get(net, []) if pin in OUTPUTS]
            if len(drivers) != 1 or self.kind(drivers[0]) not in ("INV", "BUF", "HB1", "HB2", "HB3", "HB4"):
                return net, inverted
            if self.kind(drivers[0]) == "INV":
                inverted ^= 1
            net = self.pin(drivers[0], "A")
        raise CheckError(f"query: net {net} passes more than 32 inverters and buffers")

    def inputs(self, cell):
        return {pin: net for pin, net in self.cells[cell][1].items() if pin not in OUTPUTS}


def one(found, what):
    if len(found) != 1:
        raise CheckError(f"query: {len(found)} nets found for {what}: {sorted(found)[:6]}")
    return next(iter(found))


# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
def queries(netlist):
    """Every net of 1.0.1 that the change reads or rewires, with how it was found."""
    nets = {}
    notes = {}

    def note(key, net, how):
        nets[key] = net
        notes[key] = how

    # Each register of the synthesized netlist is a scan flip-flop with only
    # an inverted output, so QN carries the register's complement.
    def true_of(register, want):
        root = netlist.pin(netlist.register(register), "QN")
        return root, 1 if want else 0

    # Clear pulse and written CONTROL bit 2, from the register block
    note("overrun_clear_n", netlist.pin(netlist.register("u_regs.overrun_clear"), "QN"),
         "QN of register u_regs.overrun_clear")
    note("count_clear_n", netlist.pin(netlist.register("u_regs.copy_data[2]"), "QN"),
         "QN of register u_regs.copy_data[2] (count_clear)")

    # Quarter edge of the core domain, out of reset: the AND2 of the ingress
    # whose inputs come, through inverters and buffers only, from the
    # quarter_phase register (true) and from the core reset (inverted).
    quarter = true_of("u_clkgen.quarter_phase", True)
    reset_net = netlist.pin("u_clkgen.u_core_reset_bypass.u_cell", "Y")
    found = set()
    for cell in netlist.cells:
        if not cell.startswith("u_ingress.") or netlist.kind(cell) != "AND2":
            continue
        roots = {netlist.trace(net) for net in netlist.inputs(cell).values()}
        if roots == {quarter, (reset_net, 1)}:
            found.add(netlist.pin(cell, "Y"))
    note("quarter_run", one(found, "quarter_phase and not reset"),
         "AND2 of u_ingress of quarter_phase and the inverted core reset")

    # Drop counter: the D net of each bit, and the inverter input where an
    # inverter drives it
    for bit in range(16):
        flop = netlist.register(f"u_ingress.drop_count[{bit}]")
        d_net = netlist.pin(flop, "D")
        note(f"count_d_{bit}", d_net, f"D of register u_ingress.drop_count[{bit}]")
        driver = netlist.driver(d_net)
        if netlist.kind(driver) == "INV" and len(netlist.nets[d_net]) == 2:
            note(f"count_d_n_{bit}", netlist.pin(driver, "A"),
                 f"input of the inverter that drives D of u_ingress.drop_count[{bit}]")

    # Drops of the period (drops_now): drops_pending takes them through an
    # AND2 with the enable that all three bits share.
    gates = []
    for bit in range(3):
        driver = netlist.driver(netlist.pin(netlist.register(f"u_ingress.drops_pending[{bit}]"), "D"))
        if netlist.kind(driver) != "AND2":
            raise CheckError(f"query: D of drops_pending[{bit}] is driven by {netlist.cells[driver][0]}")
        gates.append(set(netlist.inputs(driver).values()))
    shared = set.intersection(*gates)
    for bit in range(3):
        note(f"drops_now_{bit}", one(gates[bit] - shared, f"drops_now[{bit}]"),
             f"input of the AND2 before D of u_ingress.drops_pending[{bit}] that the other bits do not share")

    # Read data: D nets of bits 0 and 1
    for bit in range(2):
        note(f"read_d_{bit}", netlist.pin(netlist.register(f"u_regs.access_read_data[{bit}]"), "D"),
             f"D of register u_regs.access_read_data[{bit}]")

    # Register number 0 or 8: the AND2 of u_regs whose inputs are, through
    # inverters and buffers, copy_address[2] low and an AND2 of
    # copy_address[1] and copy_address[0] low.
    low = {bit: true_of(f"u_regs.copy_address[{bit}]", False) for bit in range(4)}
    high3 = true_of("u_regs.copy_address[3]", True)

    def and_roots(net):
        root, inverted = netlist.trace(net)
        try:
            cell = netlist.driver(root)
        except CheckError:
            return None
        if inverted or netlist.kind(cell) != "AND2":
            return None
        return {netlist.trace(pin_net) for pin_net in netlist.inputs(cell).values()}

    found = set()
    for cell in netlist.cells:
        if not cell.startswith("u_regs.") or netlist.kind(cell) != "AND2":
            continue
        inputs = list(netlist.inputs(cell).values())
        roots = [netlist.trace(net) for net in inputs]
        for first, second in ((0, 1), (1, 0)):
            if roots[first] == low[2] and and_roots(inputs[second]) == {low[1], low[0]}:
                found.add(netlist.pin(cell, "Y"))
    note("register_0", one(found, "register number 0 or 8"),
         "AND2 of u_regs of copy_address[2] low and the AND2 of copy_address[1:0] low")

    # Read of registers 0 to 7: of the two AND3 cells of u_regs that share
    # two inputs and differ in copy_address[3], the one with it low
    candidates = collections.defaultdict(dict)
    for cell in netlist.cells:
        if not cell.startswith("u_regs.") or netlist.kind(cell) != "AND3":
            continue
        inputs = netlist.inputs(cell).values()
        for net in inputs:
            root = netlist.trace(net)
            if root in (low[3], high3):
                others = frozenset(other for other in inputs if other != net)
                candidates[others][root] = netlist.pin(cell, "Y")
    found = {pair[low[3]] for pair in candidates.values() if low[3] in pair and high3 in pair}
    note("read_low", one(found, "read of registers 0 to 7"),
         "AND3 of u_regs with copy_address[3] low, twin of the AND3 with it high")
    return nets, notes


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
class Spares:
    """Free spare cells by function, taken nearest first."""

    def __init__(self, components, units):
        self.units = units
        self.free = collections.defaultdict(list)
        self.groups = collections.defaultdict(list)
        for component in components:
            match = SPARE.match(component["name"])
            if not match:
                continue
            entry = (component["name"], component["master"], component["x"] / units, component["y"] / units,
                     match["group"], match["function"])
            self.groups[match["group"]].append(entry)
            if match["function"] not in ("tie", "flop"):
                self.free[match["function"]].append(entry)
        if not self.free:
            raise CheckError("no spare cell in the DEF")
        self.used = []

    def take(self, functions, anchor, purpose):
        best = None
        for function in functions:
            for entry in self.free[function]:
                distance = math.hypot(entry[2] - anchor[0], entry[3] - anchor[1])
                if best is None or distance < best[0]:
                    best = (distance, entry)
        if best is None:
            raise CheckError(f"no free spare of {functions} for {purpose}")
        distance, entry = best
        self.free[entry[5]].remove(entry)
        self.used.append((entry, distance, anchor, purpose))
        return entry


# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
class Change:
    def __init__(self, netlist, spares):
        self.netlist = netlist
        self.spares = spares
        self.lines = []

    def comment(self, *text):
        self.lines.append("")
        self.lines.extend(f"# {line}" if line else "#" for line in text)

    def gate(self, spare, inputs, output):
        """Put a spare's inputs on nets (the rest stay tied low) and its output on a new net."""
        name = spare[0]
        for pin, net in inputs.items():
            self.lines.append(f"disconnect {name} {pin}")
            self.lines.append(f"connect    {name} {pin} {escape(net)}")
        self.lines.append(f"connect    {name} Y {output}")

    def redirect(self, flop, net):
        self.lines.append(f"disconnect {escape(flop)} D")
        self.lines.append(f"connect    {escape(flop)} D {net}")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def place(components, units, name):
    for component in components:
        if component["name"] == name:
            return component["x"] / units, component["y"] / units
    raise CheckError(f"query: {name} is not placed in the DEF")


def centre(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def build(netlist, components, units):
    nets, notes = queries(netlist)
    spares = Spares(components, units)
    change = Change(netlist, spares)
    at = {name: place(components, units, name) for name in
          [netlist.register(f"u_ingress.drop_count[{bit}]") for bit in range(16)] +
          [netlist.register(f"u_regs.access_read_data[{bit}]") for bit in range(2)] +
          [netlist.register("u_regs.overrun_clear")]}
    count_flops = [netlist.register(f"u_ingress.drop_count[{bit}]") for bit in range(16)]
    count_centre = centre([at[flop] for flop in count_flops])

    # Identity first: its three cells have few groups within reach.
    read_flops = [netlist.register(f"u_regs.access_read_data[{bit}]") for bit in range(2)]
    change.comment("IDENTITY reads 0x0C5E0002: the read of register 0 no longer sets read data bit 0",
                   "and now sets bit 1. The read of register 0 is the read of registers 0 to 7",
                   f"({nets['read_low']}) with register number 0 or 8 ({nets['register_0']}).",
                   "A NAND2 gives its complement, an AO22 takes it out of bit 0, and an AO22",
                   "adds it to bit 1 (A1 and A2 both on the old D, B1 and B2 on the two terms).")
    nand = spares.take(["nand2"], centre([at[flop] for flop in read_flops]), "identity read, inverted")
    change.gate(nand, {"A": nets["read_low"], "B": nets["register_0"]}, f"{PREFIX}_identity_read_n")
    bit0 = spares.take(["ao22"], at[read_flops[0]], "read data bit 0")
    change.gate(bit0, {"A1": nets["read_d_0"], "A2": f"{PREFIX}_identity_read_n"}, f"{PREFIX}_read_data_d_0")
    change.redirect(read_flops[0], f"{PREFIX}_read_data_d_0")
    bit1 = spares.take(["ao22"], at[read_flops[1]], "read data bit 1")
    change.gate(bit1, {"A1": nets["read_d_1"], "A2": nets["read_d_1"],
                       "B1": nets["read_low"], "B2": nets["register_0"]}, f"{PREFIX}_read_data_d_1")
    change.redirect(read_flops[1], f"{PREFIX}_read_data_d_1")

    # Drop counter bits: the mux of bits 0 to 2 needs an AO22, and so do the
    # bits whose D has no inverter ahead of it. An AOI21 with both A pins on
    # the inverter's input and B on the clear does the others where it lies
    # nearer than an AO22.
    order = [0, 1, 2] + [bit for bit in range(3, 16) if f"count_d_n_{bit}" not in nets] + \
            [bit for bit in range(3, 16) if f"count_d_n_{bit}" in nets]
    taken = {}
    for bit in order:
        functions = ["ao22"] if bit < 3 or f"count_d_n_{bit}" not in nets else ["ao22", "aoi21"]
        taken[bit] = spares.take(functions, at[count_flops[bit]], f"drop_count[{bit}] D")

    change.comment("DROP_COUNT clear, revision 2: the clear is taken when overrun_clear and the",
                   "written CONTROL bit 2 (copy_data[2]) are high at a quarter edge out of reset.",
                   "Both registers give their complements on QN, so a NOR2 gives the pair, and",
                   f"a NAND2 with quarter_phase and not reset ({nets['quarter_run']}) gives the",
                   "clear's complement. A buffer drives it to the sixteen bits, and an inverter",
                   "gives the clear itself to the three multiplexers.")
    nor = spares.take(["nor2"], centre([at[netlist.register("u_regs.overrun_clear")], count_centre]),
                      "overrun_clear and count_clear")
    change.gate(nor, {"A": nets["overrun_clear_n"], "B": nets["count_clear_n"]}, f"{PREFIX}_count_clear_taken")
    nand = spares.take(["nand2"], count_centre, "count clear at the quarter edge, inverted")
    change.gate(nand, {"A": f"{PREFIX}_count_clear_taken", "B": nets["quarter_run"]}, f"{PREFIX}_count_clear_raw_n")
    buffer = spares.take(["buffer"], count_centre, "count clear, inverted, to the sixteen bits")
    change.lines.append(f"disconnect {buffer[0]} A")
    change.lines.append(f"connect    {buffer[0]} A {PREFIX}_count_clear_raw_n")
    change.lines.append(f"connect    {buffer[0]} Y {PREFIX}_count_clear_n")
    inverter = spares.take(["inverter"], centre([at[count_flops[bit]] for bit in range(3)]),
                           "count clear to the multiplexers")
    change.lines.append(f"disconnect {inverter[0]} A")
    change.lines.append(f"connect    {inverter[0]} A {PREFIX}_count_clear_raw_n")
    change.lines.append(f"connect    {inverter[0]} Y {PREFIX}_count_clear")

    change.comment("Bits 0 to 2 take the period's drops (drops_now, the nets that drops_pending",
                   "takes) on the clear, and their old D otherwise: AO22 with A1 on the old D,",
                   "A2 on the clear's complement, B1 on the clear and B2 on the drops.")
    for bit in range(3):
        change.gate(taken[bit], {"A1": nets[f"count_d_{bit}"], "A2": f"{PREFIX}_count_clear_n",
                                 "B1": f"{PREFIX}_count_clear", "B2": nets[f"drops_now_{bit}"]},
                    f"{PREFIX}_drop_count_d_{bit}")
        change.redirect(count_flops[bit], f"{PREFIX}_drop_count_d_{bit}")

    change.comment("Bits 3 to 15 are cleared: an AO22 as an AND2 of the old D and the clear's",
                   "complement (B1 and B2 stay tied low), or, where an inverter drives the old D,",
                   "an AOI21 of that inverter's input (A1 and A2) and the clear (B).")
    for bit in range(3, 16):
        spare = taken[bit]
        if spare[5] == "ao22":
            change.gate(spare, {"A1": nets[f"count_d_{bit}"], "A2": f"{PREFIX}_count_clear_n"},
                        f"{PREFIX}_drop_count_d_{bit}")
        else:
            change.gate(spare, {"A1": nets[f"count_d_n_{bit}"], "A2": nets[f"count_d_n_{bit}"],
                                "B": f"{PREFIX}_count_clear"}, f"{PREFIX}_drop_count_d_{bit}")
        change.redirect(count_flops[bit], f"{PREFIX}_drop_count_d_{bit}")
    return nets, notes, spares, change


def report(nets, notes, spares, handle):
    print("Nets found by query", file=handle)
    for key in nets:
        print(f"  {key:18s} {nets[key]:28s} {notes[key]}", file=handle)
    print("\nSpare cells used (distance from the cell or cells they serve)", file=handle)
    for entry, distance, anchor, purpose in spares.used:
        print(f"  {entry[0]:30s} {entry[1]:22s} {entry[2]:8.2f} {entry[3]:7.2f} {distance:6.1f} um  {purpose}",
              file=handle)
    print("\nSpare logic cells left in the groups used", file=handle)
    used_groups = sorted({entry[4] for entry, *_ in spares.used})
    for group in used_groups:
        left = collections.Counter(function for function, entries in spares.free.items()
                                   for entry in entries if entry[4] == group)
        print(f"  {group:14s} " + ", ".join(f"{function} {left[function]}" for function in sorted(left)),
              file=handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True, help="netlist of release 1.0.1")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of release 1.0.1")
    parser.add_argument("--output", required=True, help="change file to write")
    parser.add_argument("--report", help="file for the nets and spares used")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        units, components = read_components(args.def_file)
        nets, notes, spares, change = build(netlist, components, units)
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    header = [
        "# ============================================================================",
        "# cse_1_1.eco : revision 2 of the register map in metal, release 1.1",
        "# ============================================================================",
        "# Generated by scripts/eco_1_1.py from the netlist and DEF of release 1.0.1,",
        "# on which it runs. Only spare cells and their tie nets are rewired, with the",
        "# D pins of the changed registers: no cell is added, removed, resized or moved.",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(header + change.lines) + "\n")
    if args.report:
        with open(args.report, "w") as handle:
            report(nets, notes, spares, handle)
    report(nets, notes, spares, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
