#!/usr/bin/env python3
# ============================================================================
# make_cases.py : bad inputs for the project's own checks
# ============================================================================
"""Write the small netlists and layouts on which each of the project's own
checks must fail, and one stitched stub on which the scan check must pass.
The files are committed; run this again after a change here."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))

PORTS = [
    ("input", "clk_core", 1), ("input", "clk_ring", 1), ("input", "clk_scan", 1),
    ("input", "rst_core_n", 1), ("input", "rst_ring_n", 1), ("input", "test_mode", 1),
    ("input", "scan_en", 1), ("input", "scan_in", 16), ("output", "scan_out", 16),
    ("input", "sample_data", 64), ("input", "sample_valid", 1),
    ("output", "report_data", 64), ("output", "report_valid", 1), ("input", "report_ready", 1),
    ("output", "llr_data", 128), ("output", "llr_valid", 1), ("input", "llr_ready", 1),
    ("input", "ring_in_data", 8), ("input", "ring_in_frame", 1),
    ("output", "ring_out_data", 8), ("output", "ring_out_frame", 1),
]

LVT = "_ASAP7_75t_L"
SLVT = "_ASAP7_75t_SL"


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


class Netlist:
    """A flat gate-level module cse with the block's ports."""

    def __init__(self, title):
        self.title = title
        self.cells = []
        self.wires = set()
        self.driven = set()

    def cell(self, master, name, **pins):
        self.cells.append((master, name, pins))
        for net in pins.values():
            if not any(net == port for port in self.port_bits()):
                self.wires.add(net)

    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {bit for _, name, width in PORTS for bit in bits(name, width)}
        return self._port_bits

    def drive(self, output):
        self.driven.add(output)

    def tie_rest_low(self):
        for direction, name, width in PORTS:
            if direction != "output":
                continue
            for bit in bits(name, width):
                if bit not in self.driven:
                    label = bit.replace("[", "_").replace("]", "")
                    self.cell("TIELOx1" + LVT, f"tie_{label}", L=bit)

    def text(self):
        lines = [f"// {self.title}",
                 "// Written by tests/cases/checks/make_cases.py; run it again after a change there.",
                 "module cse (" + ", ".join(name for _, name, _ in PORTS) + ");"]
        for direction, name, width in PORTS:
            range_text = "" if width == 1 else f"[{width - 1}:0] "
            lines.append(f"  {direction} {range_text}{name};")
        for wire in sorted(self.wires):
            lines.append(f"  wire {escape(wire)} ;")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({escape(net)} )" for pin, net in pins.items())
            lines.append(f"  {master} {escape(name)}  ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def escape(name):
    if name in Netlist("").port_bits():
        return name
    if all(character.isalnum() or character == "_" for character in name):
        return name
    return "\\" + name


def write(name, text):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Timing stub: a crossing path that misses setup, and a skewed clock leaf
# ----------------------------------------------------------------------------
def timing_stub():
    netlist = Netlist("Timing stub: a clk_core to clk_half path of 150 inverters, and "
                      "one clk_core leaf behind extra buffers")
    flop = "DFFHQNx1" + LVT
    buffer = "BUFx2" + LVT
    netlist.cell("TIELOx1" + LVT, "tie_low", L="zero")

    # Root gates with enables from registers, as in the block
    roots = {}
    for domain in ("core", "half", "quarter"):
        netlist.cell(flop, f"u_clkgen.{domain}_enable", D="zero", CLK="clk_core", QN=f"{domain}_enable")
        netlist.cell("ICGx1" + LVT, f"u_clkgen.u_{domain}_gate.u_cell", CLK="clk_core",
                     ENA=f"{domain}_enable", SE="scan_en", GCLK=f"{domain}_root")
        roots[domain] = f"{domain}_root"
    roots["ring"] = "clk_ring"

    # One leaf of eight registers in each domain, and a second clk_core leaf
    # that comes late by a chain of buffers
    leaves = {}
    for domain, root in roots.items():
        netlist.cell("BUFx4" + LVT, f"clock_leaf_{domain}", A=root, Y=f"{domain}_leaf")
        leaves[domain] = f"{domain}_leaf"
    late = "core_root"
    for index in range(LATE_BUFFERS):
        netlist.cell(buffer, f"clock_late_{index}", A=late, Y=f"core_late_{index}")
        late = f"core_late_{index}"
    for index in range(8):
        netlist.cell(flop, f"late_register_{index}", D="zero", CLK=late, QN=f"late_q_{index}")

    registers = {domain: [f"{domain}_register_{index}" for index in range(8)] for domain in leaves}
    data = {}

    def connect(launch, capture, inverters=1):
        net = f"{launch}_q"
        for index in range(inverters):
            netlist.cell("INVx1" + LVT, f"{launch}_to_{capture}_{index}", A=net, Y=f"{launch}_to_{capture}_{index}_y")
            net = f"{launch}_to_{capture}_{index}_y"
        data[capture] = net

    connect("core_register_0", "half_register_0", inverters=150)
    connect("half_register_1", "core_register_1")
    connect("core_register_2", "quarter_register_2")
    connect("quarter_register_3", "core_register_3")
    connect("half_register_4", "quarter_register_4")
    connect("quarter_register_5", "half_register_5")
    connect("ring_register_6", "quarter_register_6")
    connect("quarter_register_7", "ring_register_7")
    for domain, names in registers.items():
        for name in names:
            netlist.cell(flop, name, D=data.get(name, "zero"), CLK=leaves[domain], QN=f"{name}_q")
    netlist.tie_rest_low()
    return netlist.text()


# The buffers put the late leaf about 90 ps at SS after the earliest
# clk_core register.
LATE_BUFFERS = 3


# ----------------------------------------------------------------------------
# SLVT-heavy cell list
# ----------------------------------------------------------------------------
def slvt_heavy():
    netlist = Netlist("SLVT-heavy cell list: 30 of 100 cells are SLVT")
    net = "sample_valid"
    for index in range(100):
        flavor = SLVT if index % 10 < 3 else LVT
        netlist.cell("INVx1" + flavor, f"inverter_{index}", A=net, Y=f"n{index}")
        net = f"n{index}"
    return netlist.text()


# ----------------------------------------------------------------------------
# Over-full layout
# ----------------------------------------------------------------------------
def overfull_def():
    rows = 10
    sites = 100
    lines = [
        "# Over-full layout: 60 flip-flops of 0.29 um2 in a 14.6 um2 core, one not placed",
        "# Written by tests/cases/checks/make_cases.py; run it again after a change there.",
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cse ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 9720 7020 ) ;",
    ]
    for row in range(rows):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + 270 * row} {orient} "
                     f"DO {sites} BY 1 STEP 54 0 ;")
    count = 60
    lines.append(f"COMPONENTS {count} ;")
    for index in range(count):
        x = 2160 + (index % 5) * 1080
        y = 2160 + (index // 5 % rows) * 270
        status = "UNPLACED" if index == count - 1 else f"PLACED ( {x} {y} ) N"
        lines.append(f"    - register_{index} DFFHQNx1{LVT} + {status} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Unknown report_valid after reset
# ----------------------------------------------------------------------------
def reset_unknown():
    netlist = Netlist("Reset stub: report_valid comes from a register that no reset reaches, "
                      "so it stays unknown")
    netlist.cell("DFFHQNx1" + LVT, "u_report_port.valid_q", D="valid_hold", CLK="clk_core", QN="valid_qn")
    netlist.cell("INVx1" + LVT, "u_report_port.valid_hold", A="valid_qn", Y="valid_hold")
    netlist.cell("BUFx2" + LVT, "u_report_port.valid_out", A="valid_hold", Y="report_valid")
    netlist.drive("report_valid")
    netlist.tie_rest_low()
    return netlist.text()


# ----------------------------------------------------------------------------
# Scan stubs
# ----------------------------------------------------------------------------
def scan_stub(kind):
    titles = {
        "good": "Scan stub: 16 stitched chains of 3 to 18 flip-flops, one with an inverter",
        "unstitched": "Scan stub: flip-flops hold their own output and scan_out is tied low, "
                      "as before stitching",
        "enable": "Scan stub: stitched, but one flip-flop of chain 7 has its scan enable tied low",
    }
    netlist = Netlist(titles[kind])
    flop = "SDFHx1" + LVT
    netlist.cell("TIELOx1" + LVT, "tie_low", L="zero")
    netlist.cell("BUFx4" + LVT, "scan_clock", A="clk_scan", Y="scan_clock")
    netlist.cell("BUFx2" + LVT, "scan_enable", A="scan_en", Y="scan_enable")
    for chain in range(16):
        net = f"scan_in[{chain}]"
        for stage in range(3 + chain):
            name = f"chain_{chain}_stage_{stage}"
            enable = "zero" if kind == "enable" and chain == 7 and stage == 2 else "scan_enable"
            scan_input = f"{name}_q" if kind == "unstitched" else net
            netlist.cell(flop, name, D="zero", SE=enable, SI=scan_input, CLK="scan_clock", QN=f"{name}_q")
            net = f"{name}_q"
            if chain == 2 and stage == 1:
                netlist.cell("INVx1" + LVT, f"chain_{chain}_inverter", A=net, Y=f"chain_{chain}_inverted")
                net = f"chain_{chain}_inverted"
        if kind != "unstitched":
            netlist.cell("BUFx2" + LVT, f"chain_{chain}_out", A=net, Y=f"scan_out[{chain}]")
            netlist.drive(f"scan_out[{chain}]")
    netlist.tie_rest_low()
    return netlist.text()


def broken_def():
    lines = overfull_def().splitlines()
    at = lines.index("    - register_3 DFFHQNx1" + LVT + " + PLACED ( 5400 2160 ) N ;")
    lines[at] = "    - register_3 DFFHQNx1" + LVT + " + PLACED ( 5400 ) N ;"
    lines[0] = "# Layout with a component line that cannot be read (register_3)"
    return "\n".join(lines) + "\n"


def main():
    write("timing_stub.v", timing_stub())
    write("broken_line.def", broken_def())
    write("slvt_heavy.v", slvt_heavy())
    write("overfull.def", overfull_def())
    write("reset_unknown.v", reset_unknown())
    write("scan_good.v", scan_stub("good"))
    write("scan_unstitched.v", scan_stub("unstitched"))
    write("scan_enable.v", scan_stub("enable"))


if __name__ == "__main__":
    main()
