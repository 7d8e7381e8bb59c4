#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain order and length from a netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# Cells that a chain may pass through: input pin, output pin, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\w+"), "A", "Y", True),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def fail(message):
    print(f"scan_chains: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())

    # Loads of each net: (instance, input pin, output net, inverts)
    loads = defaultdict(list)
    flops = {}
    for statement in text.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            loads[assign.group(2).strip()].append(
                ("assign", "", assign.group(1).strip(), False))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, instance, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if SCAN_FLOP.fullmatch(cell):
            flops[instance] = pins
            if pins.get("SCD"):
                loads[pins["SCD"]].append((instance, "SCD", None, False))
            continue
        for pattern, input_pin, output_pin, inverts in PASS_CELLS:
            if pattern.fullmatch(cell) and pins.get(input_pin) and pins.get(output_pin):
                loads[pins[input_pin]].append((instance, input_pin, pins[output_pin], inverts))
    return loads, flops


# ============================================================================
# Chains
# ============================================================================

# Next scan flop, or the output port, reached from a net through buffers and
# inverters, with the inversions on the way
def next_stop(net, out_port, loads):
    found = []
    queue = [(net, False)]
    seen = {net}
    while queue:
        current, inverted = queue.pop(0)
        if current == out_port:
            found.append(("port", out_port, inverted))
        for instance, pin, output, inverts in loads.get(current, []):
            if pin == "SCD":
                found.append(("flop", instance, inverted))
            elif output not in seen:
                seen.add(output)
                queue.append((output, inverted != inverts))
    return found


def trace(index, loads, flops):
    in_port = f"scan_in[{index}]"
    out_port = f"scan_out[{index}]"
    order = []
    net = in_port
    inverted = False
    while True:
        found = next_stop(net, out_port, loads)
        if len(found) != 1:
            where = order[-1] if order else in_port
            what = ", ".join(name for _, name, _ in found) or "nothing"
            fail(f"chain {index} after {where} reaches {what}")
        kind, name, flipped = found[0]
        inverted = inverted != flipped
        if kind == "port":
            return order, inverted
        if name in order:
            fail(f"chain {index} loops at {name}")
        order.append(name)
        net = flops[name].get("Q")
        if not net:
            fail(f"chain {index}: {name} drives no Q net")


def flow_order(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            index, name = line.split(maxsplit=1)
            chains[int(index)].append(name.strip().replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, as plusargs.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--order", help="the flow's chain order, to compare with")
    args = parser.parse_args()

    for path in (args.netlist, args.order):
        if path and not os.path.isfile(path):
            fail(f"no file {path}")
    loads, flops = read_netlist(args.netlist)
    if not flops:
        fail(f"no scan flop in {args.netlist}")

    chains = [trace(index, loads, flops) for index in range(args.chains)]
    in_chains = sum(len(order) for order, _ in chains)
    if in_chains != len(flops):
        fail(f"{in_chains} of {len(flops)} scan flops lie in a chain")

    if args.order:
        expected = flow_order(args.order)
        for index, (order, _) in enumerate(chains):
            names = [name.lstrip("\\") for name in order]
            if names != expected.get(index):
                fail(f"chain {index} differs from the flow's order in {args.order}")

    for index, (order, inverted) in enumerate(chains):
        print(f"chain {index}: {len(order)} flops{', inverted' if inverted else ''}", file=sys.stderr)
    plusargs = [f"+chains={args.chains}"]
    plusargs += [f"+chain_length_{index}={len(order)}" for index, (order, _) in enumerate(chains)]
    plusargs += [f"+chain_invert_{index}={int(inverted)}" for index, (_, inverted) in enumerate(chains)]
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
