#!/usr/bin/env python3
# ============================================================================
# readback.py : hand-off views read into fresh timing sessions
# ============================================================================
import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_propagated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_false_path", "set_multicycle_path", "set_max_delay",
    "set_min_delay", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_disable_timing",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_load",
    "set_driving_cell", "set_input_transition", "set_drive", "set_fanout_load", "set_port_fanout_number",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "set_ideal_network",
    "set_clock_gating_check", "set_max_time_borrow", "set_min_pulse_width", "set_data_check", "group_path",
    "set_max_area",
}
OBJECT_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design", "list",
}
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_disable_timing")

# Messages of OpenSTA ("Warning 366: ...") and of OpenROAD ("[WARNING STA-0366] ...")
TOOL_MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|(Warning|Error)( \d+)?:)")
ABSOLUTE_PATH = re.compile(r"(?:^|[\s{\[\"'])(/[A-Za-z][^\s}\]\"']*)")
BUILD_NAME = re.compile(r"\bbuild/|\$\{?(env|::env|PDK_ROOT|FLOW_HOME)\b|\.(tcl|sdc|spef|lef)\b")

results = []


def report(check, faults, passed_text):
    results.append(not faults)
    if faults:
        print(f"FAIL  {check}")
        for fault in faults:
            print(f"        {fault}")
    else:
        print(f"PASS  {check}: {passed_text}")


# ============================================================================
# Sessions
# ============================================================================

def session(tool, script, log, threads, outputs, **variables):
    """Runs one script and returns the faults of its log after the readback marker."""
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, **variables)
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", str(threads), os.path.join(HERE, script)]
    with open(log, "w") as out:
        code = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    faults = []
    if "readback: reading" not in text:
        faults.append(f"{tool} stopped before reading the views (exit {code}), see {log}")
    elif "readback: read\n" not in text:
        faults.append(f"{tool} stopped while reading the views (exit {code}), see {log}")
    elif code != 0:
        faults.append(f"{tool} ended with exit {code}, see {log}")
    watched = text[text.find("readback: reading"):] if "readback: reading" in text else text
    found = [line.strip() for line in watched.splitlines() if TOOL_MESSAGE.match(line)]
    faults += [f"message: {line}" for line in found[:10]]
    if len(found) > 10:
        faults.append(f"and {len(found) - 10} more messages, see {log}")
    return faults


# ============================================================================
# SDC
# ============================================================================

def sdc_commands(text):
    """The commands of an SDC file, continuation lines joined, comments left out."""
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(re.sub(r"\s+", " ", line))
    return commands


def shortened(command):
    return command if len(command) <= 110 else f"{command[:50]} ... {command[-55:]}"


def outside_braces(command):
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "{}", command)
        if stripped == command:
            return command
        command = stripped


def standalone_faults(path):
    text = open(path).read()
    faults = []
    for path in sorted(set(ABSOLUTE_PATH.findall(text)))[:5]:
        faults.append(f"names the absolute path {path}")
    for number, command in enumerate(sdc_commands(text), 1):
        bare = outside_braces(command)
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"command {number} is no SDC command: {shortened(command)}")
        for inner in re.findall(r"\[\s*([A-Za-z_]\w*)", bare):
            if inner not in OBJECT_COMMANDS:
                faults.append(f"command {number} calls {inner}: {shortened(command)}")
        if "$" in bare:
            faults.append(f"command {number} reads a variable: {shortened(command)}")
        if BUILD_NAME.search(command):
            faults.append(f"command {number} names a file or the environment: {shortened(command)}")
    return faults


def clock_facts(path):
    """Name, period, propagated flag and sources of each clock line."""
    clocks = {}
    for line in open(path):
        words = [word.strip("{}") for word in re.findall(r"\{[^{}]*\}|\S+", line)]
        if len(words) == 4:
            clocks[words[0]] = (float(words[1]), words[2], tuple(sorted(words[3].split())))
    return clocks


def clock_faults(written, read):
    faults = []
    for name in sorted(set(written) | set(read)):
        if name not in read:
            faults.append(f"clock {name} of the writing session is missing")
        elif name not in written:
            faults.append(f"clock {name} is not in the writing session")
        else:
            (period, propagated, sources), (period_read, propagated_read, sources_read) = written[name], read[name]
            if abs(period - period_read) > 1e-5 or propagated != propagated_read or sources != sources_read:
                faults.append(f"clock {name}: written {written[name]}, read {read[name]}")
    return faults


def sdc_check(views, mode, corner, work, threads):
    handoff = os.path.join(views, f"pbex_{mode}.sdc")
    check = f"sdc {mode} at {corner}"
    if not os.path.exists(handoff):
        report(check, [f"{handoff} is missing"], "")
        return
    written_clocks = os.path.join(work, f"pbex_{mode}.written.clocks")
    read_clocks = os.path.join(work, f"pbex_{mode}_{corner}.clocks")
    rewritten = os.path.join(work, f"pbex_{mode}_{corner}.readback.sdc")
    faults = standalone_faults(handoff)
    faults += session("sta", "sdc_readback.tcl", os.path.join(work, f"pbex_{mode}_{corner}.sdc.log"), threads,
                      [read_clocks, rewritten], VIEWS=views, MODE=mode, CORNER=corner, WORK=work)
    absent = [f"{path} is missing" for path in (written_clocks, read_clocks, rewritten) if not os.path.exists(path)]
    if absent:
        report(check, faults + absent, "")
        return

    written, read = clock_facts(written_clocks), clock_facts(read_clocks)
    if not written:
        faults.append(f"{written_clocks} lists no clock")
    faults += clock_faults(written, read)

    # The session that read the file writes it again; both must hold the same commands
    handed = sdc_commands(open(handoff).read())
    again = sdc_commands(open(rewritten).read())
    kinds, kinds_again = collections.Counter(c.split()[0] for c in handed), collections.Counter(c.split()[0] for c in again)
    for kind in sorted(set(kinds) | set(kinds_again)):
        if kinds[kind] != kinds_again[kind]:
            faults.append(f"{kind}: {kinds[kind]} written, {kinds_again[kind]} after reading")
    lost = collections.Counter(handed) - collections.Counter(again)
    changed = collections.Counter(again) - collections.Counter(handed)
    faults += [f"lost on reading: {shortened(command)}" for command in list(lost)[:5]]
    faults += [f"changed on reading: {shortened(command)}" for command in list(changed)[:5]]

    delays = kinds["set_input_delay"] + kinds["set_output_delay"]
    exceptions = sum(kinds[kind] for kind in EXCEPTIONS)
    report(check, faults, f"{len(read)} clocks as written ({', '.join(sorted(read))}), {delays} port delays, "
                          f"{exceptions} exceptions, {kinds['set_case_analysis']} case values, "
                          f"{len(handed)} commands equal after reading")


# ============================================================================
# SPEF
# ============================================================================

def spef_check(views, corner, work, threads):
    check = f"spef {corner}"
    spef = os.path.join(views, f"pbex_{corner}.spef")
    if not os.path.exists(spef):
        report(check, [f"{spef} is missing"], "")
        return
    unannotated = os.path.join(work, f"pbex_{corner}.unannotated")
    faults = session("sta", "spef_readback.tcl", os.path.join(work, f"pbex_{corner}.spef.log"), threads,
                     [unannotated], VIEWS=views, CORNER=corner, WORK=work)
    if not os.path.exists(unannotated):
        faults.append(f"{unannotated} is missing")
    else:
        pins = open(unannotated).read().split()
        faults += [f"driver without parasitics: {pin}" for pin in pins[:10]]
        if len(pins) > 10:
            faults.append(f"and {len(pins) - 10} more drivers without parasitics")
    nets = sum(1 for line in open(spef) if line.startswith("*D_NET"))
    report(check, faults, f"{nets} nets, every loaded net annotated")


# ============================================================================
# LEF and Liberty
# ============================================================================

def netlist_ports(netlist):
    """Direction, width and name of each port of the hand-off netlist."""
    text = open(netlist).read(200000)
    header_end = text.index(";", text.index("module pbex")) + 1
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text[header_end:], re.M)
    ports = []
    for direction, high, low, name in declarations:
        ports.append((direction, (int(high), int(low)) if high else None, name))
    return ports


def write_stub(ports, path):
    names = [name for _, _, name in ports]
    lines = [f"module pbex_stub ({', '.join(names)});"]
    for direction, bits, name in ports:
        lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name};")
    lines.append(f"  pbex u_pbex ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if width:
            for index in range(min(width), max(width) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


def die_size(layout):
    text = open(layout).read(100000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return (x1 - x0) / units, (y1 - y0) / units


def abstract_check(views, corner, work, layout, ports, threads, arcs):
    check = f"lef and liberty {corner}"
    liberty = os.path.join(views, f"pbex_{corner}.lib")
    if not os.path.exists(liberty):
        report(check, [f"{liberty} is missing"], "")
        return
    facts = os.path.join(work, f"pbex_{corner}.pins")
    faults = session("openroad", "abstract_readback.tcl", os.path.join(work, f"pbex_{corner}.abstract.log"), threads,
                     [facts], VIEWS=views, CORNER=corner, WORK=work, ARCS=" ".join(arcs))
    if not os.path.exists(facts):
        report(check, faults + [f"{facts} is missing"], "")
        return

    size, lef, liberty_ports, arc_edges = None, {}, {}, {}
    for line in open(facts):
        words = line.split()
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "lef":
            lef[words[1].strip("{}")] = words[2]
        elif words[0] == "liberty":
            liberty_ports[words[1].strip("{}")] = words[2]
        elif words[0] == "arc":
            arc_edges[f"{words[1]}:{words[2]}"] = int(words[3])
    # A bus of the Liberty cell is listed with its bits; only the bits count
    buses = {name.split("[")[0] for name in liberty_ports if "[" in name}
    liberty_bits = {name: direction for name, direction in liberty_ports.items() if name not in buses}

    netlist = port_bits(ports)
    if size is None:
        faults.append("the LEF has no macro pbex")
    else:
        die = die_size(layout)
        if max(abs(size[0] - die[0]), abs(size[1] - die[1])) > 0.001:
            faults.append(f"LEF size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    for view, pins in (("LEF", lef), ("Liberty", liberty_bits)):
        for name in sorted(set(netlist) - set(pins))[:5]:
            faults.append(f"{view} lacks port {name}")
        for name in sorted(set(pins) - set(netlist))[:5]:
            faults.append(f"{view} has a pin {name} that the netlist lacks")
        for name in sorted(set(pins) & set(netlist)):
            if pins[name] != netlist[name]:
                faults.append(f"{view} pin {name} is {pins[name]}, the netlist's port is {netlist[name]}")
    for arc in arcs:
        if arc not in arc_edges:
            faults.append(f"the session gave no count for the arc {arc}")
        elif arc_edges[arc] == 0:
            faults.append(f"Liberty has no timing arc from {arc.replace(':', ' to ')}")
    arc_text = f", arcs {' '.join(arcs)} present" if arcs else ""
    report(check, faults, f"{len(lef)} signal pins in LEF, Liberty and netlist, same directions, "
                          f"{size[0] if size else 0:.2f} x {size[1] if size else 0:.2f} um as the die{arc_text}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views into fresh sessions.")
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("layout", help="final DEF of the views")
    parser.add_argument("work", help="folder of the sessions' logs, holding the writing sessions' clocks")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--arcs", nargs="*", default=[], help="timing arcs FROM:TO that the Liberty views must have")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.views, "pbex.v")
    if not os.path.exists(netlist):
        sys.exit(f"readback: FAIL, {netlist} is missing")
    ports = netlist_ports(netlist)
    write_stub(ports, os.path.join(args.work, "pbex_stub.v"))

    for corner in args.corners:
        for mode in args.modes:
            sdc_check(args.views, mode, corner, args.work, args.threads)
        spef_check(args.views, corner, args.work, args.threads)
        abstract_check(args.views, corner, args.work, args.layout, ports, args.threads, args.arcs)

    failed = results.count(False)
    print(f"readback of {args.views}: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
