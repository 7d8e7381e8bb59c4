#!/usr/bin/env python3
# ============================================================================
# xprop_trace.py : first unknown output traced through a netlist
# ============================================================================
# Usage: xprop_trace.py NETLIST VCD PORT [--depth N]

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"^A_DOUT")


def fail(message):
    sys.exit(f"xprop_trace: FAIL, {message}")


def plain(name):
    return name.strip().lstrip("\\").strip()


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    drivers = {}
    for master, name, pins in re.findall(r"\n\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = plain(net)
            if not net:
                continue
            connections[pin] = net
            if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                drivers[net] = plain(name)
        cells[plain(name)] = (master, connections)
    if not cells:
        fail(f"no cell instance in {path}")
    return cells, drivers


# ============================================================================
# Waveform
# ============================================================================

# Value changes of the design's scope: bit nets by their netlist names, bus
# bits by name[index]
def read_vcd(path, scope):
    codes = {}
    changes = {}
    stack = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    time = 0
    in_header = True
    for line in handle:
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width = int(words[2])
                code = words[3]
                name = plain(" ".join(words[4:-1]))
                if stack == scope:
                    match = re.match(r"^(.*?)\s*\[(\d+)(?::(\d+))?\]$", name)
                    if match and width > 1:
                        low = int(match.group(3) if match.group(3) is not None else match.group(2))
                        codes.setdefault(code, []).append((match.group(1), width, low))
                    else:
                        codes.setdefault(code, []).append((name, width, 0))
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        if line[0] == "#":
            time = int(line[1:])
        elif line[0] in "01xXzZ":
            code = line[1:].strip()
            if code in codes:
                changes.setdefault(code, []).append((time, line[0].lower()))
        elif line[0] in "bB":
            value, code = words[0][1:].lower(), words[1]
            if code in codes:
                changes.setdefault(code, []).append((time, value))
    if not codes:
        fail(f"no signal of scope {'.'.join(scope)} in {path}")
    return codes, changes


class Waves:
    def __init__(self, codes, changes):
        self.bits = {}
        for code, names in codes.items():
            for base, width, low in names:
                self.bits[(base, width, low)] = changes.get(code, [])

    def value(self, net, time):
        candidates = [(net, None)]
        match = re.match(r"^(.*)\[(\d+)\]$", net)
        if match:
            candidates.append((match.group(1), int(match.group(2))))
        for name, index in candidates:
            for (base, width, low), history in self.bits.items():
                if base != name:
                    continue
                if index is None and width != 1:
                    continue
                if index is not None and not low <= index < low + width:
                    continue
                last = None
                for stamp, word in history:
                    if stamp > time:
                        break
                    last = word
                if last is None:
                    return "?"
                if index is None:
                    return last
                word = last.rjust(width, last[0] if last[0] in "xz" else "0")
                return word[width - 1 - (index - low)]
        return "?"


# ============================================================================
# Trace
# ============================================================================

def first_unknown(waves, port, clock):
    clock_history = waves.bits.get((clock, 1, 0))
    if clock_history is None:
        fail(f"no clock {clock} in the waveform")
    reset_seen = False
    edge = 0
    previous = "x"
    for stamp, word in clock_history:
        if previous == "1" and word == "0":
            edge += 1
            if waves.value("rst_n", stamp) == "0":
                reset_seen = True
            if reset_seen and waves.value(port, stamp) in ("x", "z"):
                return edge, stamp
        previous = word
    return None


def trace(cells, drivers, waves, net, time, depth, known_depth, seen, indent=""):
    if net in seen:
        print(f"{indent}{net} = {waves.value(net, time)} (traced above)")
        return
    seen.add(net)
    driver = drivers.get(net)
    if driver is None:
        print(f"{indent}{net} = {waves.value(net, time)} (input port)")
        return
    master, connections = cells[driver]
    inputs = [(pin, other) for pin, other in connections.items()
              if pin not in OUTPUT_PINS and not MACRO_OUTPUT.match(pin)]
    values = " ".join(f"{pin}={waves.value(other, time)}" for pin, other in inputs)
    print(f"{indent}{net} = {waves.value(net, time)} <- {driver} ({master}) {values}")
    if depth == 0 or master.startswith(("sg13g2_sdf", "sg13g2_df", "RM_")):
        return
    unknown = [other for pin, other in inputs if waves.value(other, time) in ("x", "z")]

    # A known net is followed through every input, to show where it comes from
    if waves.value(net, time) not in ("x", "z"):
        for pin, other in inputs:
            trace(cells, drivers, waves, other, time, depth - 1, 0, seen, indent + "  ")
        return
    for other in unknown:
        trace(cells, drivers, waves, other, time, depth - 1, known_depth, seen, indent + "  ")

    # Known inputs of the cell that turns an unknown select into an unknown
    # output show which branches differ
    if net == unknown_origin(cells, drivers, waves, net, time) and known_depth > 0:
        for pin, other in inputs:
            if other not in unknown:
                trace(cells, drivers, waves, other, time, known_depth - 1, known_depth - 1, seen, indent + "  ")


# The net whose driver has known data inputs but an unknown output
def unknown_origin(cells, drivers, waves, net, time):
    driver = drivers.get(net)
    if driver is None:
        return None
    master, connections = cells[driver]
    inputs = [other for pin, other in connections.items()
              if pin not in OUTPUT_PINS and not MACRO_OUTPUT.match(pin)]
    known = [other for other in inputs if waves.value(other, time) not in ("x", "z")]
    return net if known and len(known) < len(inputs) and waves.value(net, time) == "x" else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("port")
    parser.add_argument("--scope", default="xprop_tb.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--known-depth", type=int, default=0)
    parser.add_argument("--window-ns", type=float, default=None, help="length of the waveform, for the report")
    parser.add_argument("--show", default="", help="nets to print at that time, comma-separated")
    arguments = parser.parse_args()

    cells, drivers = read_netlist(arguments.netlist)
    codes, changes = read_vcd(arguments.vcd, arguments.scope.split("."))
    waves = Waves(codes, changes)
    found = first_unknown(waves, arguments.port, arguments.clock)
    if found is None:
        window = f" of the first {arguments.window_ns:g} ns" if arguments.window_ns else ""
        print(f"xprop_trace: {arguments.port} is known at every falling clock edge after reset{window}")
        return
    edge, stamp = found
    print(f"xprop_trace: {arguments.port} first unknown at falling edge {edge} of {arguments.clock}, "
          f"{stamp / 1000.0:.3f} ns")
    for net in filter(None, arguments.show.split(",")):
        print(f"{net} = {waves.value(net, stamp)}")
    trace(cells, drivers, waves, arguments.port, stamp, arguments.depth, arguments.known_depth, set())


if __name__ == "__main__":
    main()
