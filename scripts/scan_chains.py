#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a netlist
# ============================================================================
"""Follow each chain from scan_in[i] through buffers, inverters and scan
flip-flops (SI to QN) to scan_out[i], and write its length and whether it
inverts, for the shift simulation. A chain that does not reach its own
scan_out is written as broken and fails the trace."""

import argparse
import collections
import sys

from layout_cells import CheckError, kit_lefs, read_connections, read_lef_masters

CHAINS = 16
SCAN_FLOP = ("SDFH", "SDFL")
BUFFER = ("BUF", "HB")
INVERTER = ("INV",)
OUTPUT_GATE = ("AND2",)


def sinks_by_net(netlist, masters):
    sinks = collections.defaultdict(list)
    for name, (master, pins) in netlist["instances"].items():
        lef = masters.get(master)
        if lef is None:
            raise CheckError(f"cell type {master} of {name} is in no LEF of the kit")
        for pin, nets in pins.items():
            if lef["pins"].get(pin) == "INPUT":
                for net in nets:
                    sinks[net].append((name, master, pin))
    for target, source in netlist["assigns"]:
        sinks[source].append((target, "assign", None))
    return sinks


def output_net(netlist, instance, pin_name):
    nets = netlist["instances"][instance][1].get(pin_name, [])
    if len(nets) != 1:
        raise CheckError(f"{instance} has no single {pin_name} net")
    return nets[0]


def next_stage(net, parity, netlist, sinks):
    """Scan inputs and chain outputs reached from a net through buffers,
    inverters and the scan output gates, with the parity of the inverters
    passed."""
    found = []
    frontier = [(net, parity)]
    seen = set()
    while frontier:
        current, current_parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist["outputs"] and current.startswith("scan_out["):
            found.append(("port", current, current_parity))
        for name, master, pin in sinks.get(current, []):
            if master == "assign":
                frontier.append((name, current_parity))
            elif master.startswith(SCAN_FLOP) and pin == "SI":
                found.append(("flop", name, current_parity))
            elif master.startswith(BUFFER) and pin == "A":
                frontier.append((output_net(netlist, name, "Y"), current_parity))
            elif master.startswith(INVERTER) and pin == "A":
                frontier.append((output_net(netlist, name, "Y"), current_parity ^ 1))
            elif master.startswith(OUTPUT_GATE) and pin == "B" and "u_scan_ports." in name:
                # The scan output gates pass the chain while test_mode is high.
                frontier.append((output_net(netlist, name, "Y"), current_parity))
    return found


def trace(chain, netlist, sinks):
    net = f"scan_in[{chain}]"
    if net not in netlist["inputs"]:
        return None, f"the netlist has no port {net}"
    parity = 0
    length = 0
    visited = set()
    while True:
        found = next_stage(net, parity, netlist, sinks)
        if not found:
            return None, f"net {net} after {length} flip-flops reaches no scan input and no scan_out"
        if len(found) > 1:
            return None, f"net {net} after {length} flip-flops reaches {len(found)} scan inputs or outputs"
        kind, name, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"ends on {name} after {length} flip-flops"
            return (length, parity), ""
        if name in visited:
            return None, f"loops back to {name}"
        visited.add(name)
        length += 1
        parity ^= 1
        net = output_net(netlist, name, "QN")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scan-stitched netlist")
    parser.add_argument("--output", required=True, help="chain table for the shift simulation")
    arguments = parser.parse_args()

    try:
        masters = read_lef_masters(kit_lefs())
        netlist = read_connections(arguments.netlist)
        sinks = sinks_by_net(netlist, masters)
        results = [trace(chain, netlist, sinks) for chain in range(CHAINS)]
    except CheckError as error:
        print(f"FAIL scan trace: the trace could not run: {error}")
        with open(arguments.output, "w") as out:
            out.write("")
        return 2

    scan_flops = sum(1 for master, _ in netlist["instances"].values() if master.startswith(SCAN_FLOP))
    on_chains = 0
    broken = 0
    with open(arguments.output, "w") as out:
        for chain, (figures, reason) in enumerate(results):
            if figures is None:
                broken += 1
                out.write(f"chain {chain} broken\n")
                print(f"MISS  chain {chain}: {reason}")
                continue
            length, inverted = figures
            on_chains += length
            out.write(f"chain {chain} length {length} inverted {inverted}\n")
            print(f"  chain {chain:2d}: {length:5d} flip-flops, {'inverting' if inverted else 'not inverting'}")
    print(f"  {on_chains} of {scan_flops} scan flip-flops are on the chains")
    if broken:
        print(f"FAIL scan trace: {broken} of {CHAINS} chains broken")
        return 1
    print(f"PASS scan trace: {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
