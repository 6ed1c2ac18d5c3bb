# ============================================================================
# mutant_miter.py : output miter of a unit and its mutant
# ============================================================================
# Run inside Yosys (yosys -y). Settings come from the environment.
import os
import sys

from pyosys import libyosys as ys

unit = os.environ["MUTANT_UNIT"]
cells = os.environ["MUTANT_CELLS"]
gold_files = os.environ["MUTANT_GOLD"]
gate_files = os.environ["MUTANT_GATE"]
output = os.environ["MUTANT_OUTPUT"]
reset_name = os.environ.get("MUTANT_RESET", "reset")
shared_start = os.environ.get("MUTANT_START", "shared") == "shared"
may_differ = os.environ.get("MUTANT_MAY_DIFFER", "")
invariant = os.environ.get("MUTANT_INVARIANT", "")
register_stems = set()
held_low = os.environ.get("MUTANT_LOW", "scan_en").split()
held_reset = os.environ.get("MUTANT_RESET_HELD", "") == "1"

design = ys.yosys_get_design()
counter = [0]


def run(command):
    ys.run_pass(command, design)


def new_name(stem):
    counter[0] += 1
    return ys.IdString("$mutant_%s_%d" % (stem, counter[0]))


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def one_bit(module, stem):
    return ys.SigSpec(module.addWire(new_name(stem)))


# ============================================================================
# Clock gates as register enables
# ============================================================================
# A register behind a clock gate loads at a clock edge exactly when the
# gate's latch holds ENA or SE, which is their value just before that edge.
def gates_to_enables(module):
    gates = [cell for cell in module.selected_cells() if cell.type.str() == "\\ICGx1_ASAP7_75t_L"]
    for gate in gates:
        gated = port(gate, "GCLK")
        clock = port(gate, "CLK")
        opened = one_bit(module, "open")
        module.addOr(new_name("or"), port(gate, "ENA"), port(gate, "SE"), opened)
        moved = 0
        for cell in module.selected_cells():
            if cell is gate or not cell.hasPort(ys.IdString("\\CLK")):
                continue
            if not (port(cell, "CLK") == gated):
                continue
            kind = cell.type.str()
            if kind == "$dff":
                cell.type = ys.IdString("$dffe")
                cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
                cell.setPort(ys.IdString("\\EN"), opened)
            elif kind == "$dffe":
                enable = port(cell, "EN")
                if cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() == 0:
                    enable = module.Not(new_name("not"), enable)
                    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
                cell.setPort(ys.IdString("\\EN"), module.And(new_name("and"), enable, opened))
            else:
                sys.exit("mutant_miter: a %s cell on a gated clock" % kind)
            cell.setPort(ys.IdString("\\CLK"), clock)
            moved += 1
        module.remove(gate)
        print("mutant_miter: gate %s feeds %d registers" % (gate.name.str(), moved))


# ============================================================================
# Start values
# ============================================================================
# Every register takes a free value in cycle 0 from an input named after it.
# In shared mode both copies read the same inputs, so a register and its
# mutated twin start equal.
def add_starts(module):
    started = module.addWire(ys.IdString("\\mutant_started"), 1)
    started.port_input = True
    registers = [cell for cell in module.selected_cells() if cell.type.str() in ("$dff", "$dffe")]
    for cell in registers:
        value = port(cell, "Q")
        width = value.size()
        stem = value.as_wire().name.str() if value.is_wire() else cell.name.str()
        if stem.startswith("\\"):
            register_stems.add(stem[1:])
        free = module.addWire(ys.IdString("\\mutant_start." + stem.lstrip("\\")), width)
        free.port_input = True
        held = ys.SigSpec(module.addWire(new_name("held"), width))
        cell.setPort(ys.IdString("\\Q"), held)
        module.addMux(new_name("start_mux"), ys.SigSpec(free), held, ys.SigSpec(started), value)
    module.fixup_ports()
    print("mutant_miter: %d registers, %d bits" % (len(registers), sum(port(cell, "Q").size() for cell in registers)))


# ============================================================================
# Each copy
# ============================================================================
# Memory pins become ports of the copy. Their inputs are compared in every
# cycle and their read data is one input shared by both copies.
def build(name, files):
    run("design -reset")
    run("read_verilog -sv %s" % cells)
    run("read_verilog -sv %s" % files)
    run("hierarchy -check -top %s" % unit)
    run("proc")
    run("chformal -remove")
    run("flatten")
    run("memory")
    run("opt_clean")
    module = design.module(ys.IdString("\\" + unit))
    gates_to_enables(module)
    run("expose -evert t:mutant_port_*")
    run("opt_clean")
    add_starts(module)
    run("rename %s %s" % (unit, name))
    run("design -stash %s" % name)


build("gold", gold_files)
build("gate", gate_files)

# ============================================================================
# Miter
# ============================================================================
run("design -reset")
run("design -copy-from gold -as gold gold")
run("design -copy-from gate -as gate gate")

# A start input of one copy alone gets an unused twin in the other. In
# separate mode every start input of the mutant is renamed apart.
gold = design.module(ys.IdString("\\gold"))
gate = design.module(ys.IdString("\\gate"))


def start_ports(module):
    return dict((wire.name.str(), wire.width) for wire in module.selected_wires()
                if wire.port_input and wire.name.str().startswith("\\mutant_start"))


gold_starts = start_ports(gold)
gate_starts = start_ports(gate)
if not shared_start:
    for wire in list(gate.selected_wires()):
        if wire.name.str() in gate_starts:
            gate.rename(wire, ys.IdString(wire.name.str().replace("mutant_start.", "mutant_start_gate.", 1)))
    gate_starts = start_ports(gate)
unmatched = 0
for first, second, names in ((gold, gate, gold_starts), (gate, gold, gate_starts)):
    for stem, width in names.items():
        if second.wire(ys.IdString(stem)) is None:
            twin = second.addWire(ys.IdString(stem), width)
            twin.port_input = True
            unmatched += 1
    second.fixup_ports()
print("mutant_miter: %d start inputs in one copy alone" % unmatched)

run("miter -equiv -flatten gold gate miter")
run("hierarchy -top miter")
run("delete gold gate")
miter = design.module(ys.IdString("\\miter"))


def take_input(name):
    wire = miter.wire(ys.IdString("\\in_" + name))
    if wire is None:
        return None
    wire.port_input = False
    return wire


# Functional mode
for name in held_low:
    wire = take_input(name)
    if wire is not None:
        miter.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))

# ============================================================================
# Reset in cycle 0, outputs compared from cycle 1
# ============================================================================
# The added register starts at zero, so started is low in cycle 0 only.
started = one_bit(miter, "started")
clock = miter.wire(ys.IdString("\\in_clk"))
if clock is not None:
    miter.addDff(new_name("started_reg"), ys.SigSpec(clock), ys.SigSpec(ys.Const(1, 1)), started)
else:
    miter.connect(started, ys.SigSpec(ys.Const(1, 1)))
starter = take_input("mutant_started")
if starter is not None:
    miter.connect(ys.SigSpec(starter), started)

# With a held reset, a reset that starts in a cycle is also asserted in the
# next one, as the unit's reset generator guarantees in functional mode.
# The last two reset values are kept for the invariant.
reset = take_input(reset_name)
if reset is not None:
    free_reset = miter.addWire(ys.IdString("\\reset_free"), 1)
    free_reset.port_input = True
    asserted = miter.Or(new_name("reset_or"), ys.SigSpec(free_reset), miter.Not(new_name("not"), started))
    if held_reset:
        last = ys.SigSpec(miter.addWire(ys.IdString("\\mutant_reset_last"), 1))
        before = ys.SigSpec(miter.addWire(ys.IdString("\\mutant_reset_before"), 1))
        miter.addDff(new_name("reset_last_reg"), ys.SigSpec(clock), ys.SigSpec(reset), last)
        miter.addDff(new_name("reset_before_reg"), ys.SigSpec(clock), last, before)
        starting = miter.And(new_name("and"), last, miter.Not(new_name("not"), before))
        asserted = miter.Or(new_name("reset_or"), asserted, starting)
    miter.connect(ys.SigSpec(reset), asserted)
elif clock is not None:
    sys.exit("mutant_miter: no reset input in_%s" % reset_name)

trigger = miter.wire(ys.IdString("\\trigger"))
trigger.port_output = False
bad = miter.addWire(ys.IdString("\\bad"), 1)
bad.port_output = True
miter.addAnd(new_name("bad_and"), ys.SigSpec(trigger), started, ys.SigSpec(bad))
miter.fixup_ports()

# ============================================================================
# Shared multipliers
# ============================================================================
# Where a multiplier of the mutant reads the same named operands as its twin
# in the unit, its output is taken from the twin whenever both operands are
# equal. The miter's function is unchanged, but a solver no longer has to
# show that two equal products are equal bit by bit.
def operand_key(signal, prefix):
    words = []
    for bit in signal.bits():
        if not bit.is_wire():
            words.append("const")
            continue
        name = bit.wire.name.str()
        if not name.startswith("\\" + prefix + "."):
            return None
        words.append("%s[%d]" % (name[len(prefix) + 2:], bit.offset))
    return " ".join(words)


def share_products(module):
    found = {}
    for copy in ("gold", "gate"):
        for cell in module.selected_cells():
            if cell.type.str() != "$mul":
                continue
            left = operand_key(port(cell, "A"), copy)
            right = operand_key(port(cell, "B"), copy)
            if left is not None and right is not None:
                signs = (cell.getParam(ys.IdString("\\A_SIGNED")).as_int(),
                         cell.getParam(ys.IdString("\\B_SIGNED")).as_int())
                found.setdefault((left, right, signs, port(cell, "Y").size()), {})[copy] = cell
    shared = 0
    for pair in found.values():
        if len(pair) != 2:
            continue
        gold_cell = pair["gold"]
        gate_cell = pair["gate"]
        output = port(gate_cell, "Y")
        own = ys.SigSpec(module.addWire(new_name("own_product"), output.size()))
        gate_cell.setPort(ys.IdString("\\Y"), own)
        same = module.And(new_name("and"),
                          module.Eq(new_name("eq"), port(gold_cell, "A"), port(gate_cell, "A")),
                          module.Eq(new_name("eq"), port(gold_cell, "B"), port(gate_cell, "B")))
        module.addMux(new_name("shared_product"), own, port(gold_cell, "Y"), same, output)
        shared += 1
    print("mutant_miter: %d multipliers shared with their twins" % shared)


share_products(miter)

# ============================================================================
# Invariant
# ============================================================================
# The invariant module watches both copies through its ports. A port named
# gold_NAME or gate_NAME joins net NAME of that copy, or the nets that its
# register attribute lists, the first of them in the top bits. Port started
# is high from cycle 1 on, clk is the common clock, and reset_last and
# reset_before are the reset one and two cycles back. Its assertions are
# proved together with the outputs, and its may_differ attribute names the
# registers left out of the correspondence.
def add_invariant(path):
    global may_differ
    run("read_verilog -sv -formal %s" % path)
    run("proc mutant_invariant")
    run("chformal -lower mutant_invariant")
    checker = design.module(ys.IdString("\\mutant_invariant"))
    if checker is None:
        sys.exit("mutant_miter: no module mutant_invariant in %s" % path)
    pattern = checker.get_string_attribute(ys.IdString("\\may_differ"))
    if pattern:
        may_differ = pattern
    instance = miter.addCell(ys.IdString("\\mutant_invariant"), ys.IdString("\\mutant_invariant"))
    joined = 0
    for wire in checker.selected_wires():
        if not wire.port_input:
            continue
        name = wire.name.str()[1:]
        if name == "started":
            net = started
        elif name == "clk":
            net = ys.SigSpec(clock)
        elif name in ("reset_last", "reset_before"):
            target = miter.wire(ys.IdString("\\mutant_" + name))
            if target is None:
                sys.exit("mutant_miter: invariant port %s needs a held reset" % name)
            net = ys.SigSpec(target)
        else:
            copy, _, stem = name.partition("_")
            stems = (wire.get_string_attribute(ys.IdString("\\register")) or stem).split()
            net = ys.SigSpec()
            for stem in reversed(stems):
                target = miter.wire(ys.IdString("\\%s.%s" % (copy, stem)))
                if copy not in ("gold", "gate") or target is None:
                    sys.exit("mutant_miter: invariant port %s finds no net %s" % (name, stem))
                net.append(ys.SigSpec(target))
            if net.size() != wire.width:
                sys.exit("mutant_miter: invariant port %s is %d bits, its nets %d"
                         % (name, wire.width, net.size()))
        instance.setPort(wire.name, net)
        joined += 1
    run("flatten miter")
    run("delete mutant_invariant")
    print("mutant_miter: invariant %s joins %d ports" % (os.path.basename(path), joined))


if invariant:
    add_invariant(invariant)
    miter = design.module(ys.IdString("\\miter"))

# ============================================================================
# Register correspondence
# ============================================================================
# With a pattern of registers that may differ, every other register of the
# unit is also asserted equal to its twin, so that induction starts from
# matched states. Each such assertion is proved with the outputs.
equal_terms = []
if may_differ:
    import re
    pattern = re.compile(may_differ)
    for stem in sorted(register_stems):
        if pattern.search(stem):
            continue
        gold_wire = miter.wire(ys.IdString("\\gold." + stem))
        gate_wire = miter.wire(ys.IdString("\\gate." + stem))
        if gold_wire is None or gate_wire is None:
            continue
        equal_terms.append(stem)
        miter.addAssert(ys.IdString("\\mutant_equal." + stem), miter.Eq(new_name("eq"), ys.SigSpec(gold_wire), ys.SigSpec(gate_wire)),
                        ys.SigSpec(ys.Const(1, 1)))
    print("mutant_miter: %d registers asserted equal to their twins" % len(equal_terms))

run("check -assert")
run("setundef -undriven -zero")
run("setundef -init -zero")
run("opt_clean")
run("stat")
miter = design.module(ys.IdString("\\miter"))
miter.addAssert(ys.IdString("\\mutant_outputs_equal"), miter.Not(new_name("not"), ys.SigSpec(miter.wire(ys.IdString("\\bad")))),
                ys.SigSpec(ys.Const(1, 1)))
run("write_rtlil %s.il" % output)
run("delete t:$assert")

# Bit-level model for the AIG engines
run("async2sync")
run("dffunmap")
run("techmap")
run("aigmap")
run("opt -fast")
run("write_aiger -zinit %s.aig" % output)
sys.stdout.flush()
os._exit(0)
