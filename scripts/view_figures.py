#!/usr/bin/env python3
# ============================================================================
# view_figures.py : port timing of the Liberty views against flat timing
# ============================================================================
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
FIGURE_NAMES = {
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
    "setup": "setup",
    "hold": "hold",
}


def fail(text):
    sys.exit(f"view_figures: FAIL, {text}")


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line.strip()) for line in text.splitlines() if line.strip() and not line.startswith("#")]


def object_names(command, kind):
    return re.findall(r"\[" + kind + r" \{([^}]*)\}\]", command)


# ============================================================================
# Constraints of the sessions
# ============================================================================

def write_constraints(handoff, work, outputs, inputs):
    """Clocks, case values, loads and derates of the hand-off SDC, without budgets or uncertainty."""
    commands = sdc_commands(handoff)
    shared, derates, drivers = [], [], []
    port_clock, reference_pins, periods = {}, {}, {}
    for command in commands:
        word = command.split()[0]
        if word == "create_clock":
            periods[re.search(r"-name (\S+)", command).group(1)] = float(re.search(r"-period (\S+)", command).group(1))
        if word in ("create_clock", "set_propagated_clock", "set_case_analysis", "set_load"):
            shared.append(command)
        elif word == "set_timing_derate":
            derates.append(command)
        elif word == "set_driving_cell":
            drivers.append(command)
        elif word in ("set_input_delay", "set_output_delay"):
            clock = object_names(command, "get_clocks")[0]
            for port in object_names(command, "get_ports"):
                port_clock[port] = clock
            for pin in object_names(command, "get_pins"):
                reference_pins[clock] = pin
    if not derates or not drivers:
        fail(f"{handoff} sets no derate or no port driver")

    budgets = []
    for port in outputs + inputs:
        if port not in port_clock:
            fail(f"{handoff} gives port {port} no clock")
        kind = "set_output_delay" if port in outputs else "set_input_delay"
        budgets.append(f"{kind} 0 -clock [get_clocks {{{port_clock[port]}}}] [get_ports {{{port}}}]")

    files = {"model": shared + budgets, "flat": shared + derates + budgets, "derates": derates, "drivers": drivers}
    for name, lines in files.items():
        with open(os.path.join(work, f"figures_{name}.sdc"), "w") as out:
            out.write("\n".join(lines) + "\n")
    return reference_pins, {port: periods[port_clock[port]] for port in outputs + inputs}


# ============================================================================
# Sign-off run
# ============================================================================

def signoff_references(signoff, corner):
    """Clock, reference pin and its latency in sign-off's session of the corner."""
    facts = os.path.join(signoff, "timing", "func", CORNER_NAMES[corner], "sta.tsv")
    if not os.path.exists(facts):
        fail(f"{facts} is missing")
    found = {}
    with open(facts) as tsv:
        for line in tsv:
            if line.startswith("reference\t"):
                _, clock, pin, latency = line.rstrip("\n").split("\t")
                found[clock] = (pin, float(latency))
    if not found:
        fail(f"{facts} names no reference pin")
    return found


def check_layout(signoff, layout):
    with open(os.path.join(signoff, "report.json")) as handle:
        inputs = json.load(handle).get("inputs", {})
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    if digest not in inputs.values():
        fail(f"sign-off run {signoff} did not read {layout} (sha256 {digest[:12]})")


# ============================================================================
# Sessions
# ============================================================================

def session(side, corner, args, pins):
    out = os.path.join(args.work, f"figures_{side}_{corner}.txt")
    log = os.path.join(args.work, f"figures_{side}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, SIDE=side, CORNER=corner, VIEWS=args.views, WORK=args.work, OUT=out,
               OUTPUTS=" ".join(args.outputs), INPUTS=" ".join(args.inputs), LAYOUT=args.layout,
               SPEF=os.path.join(args.signoff, "parasitics", f"{CORNER_NAMES[corner]}.spef"), PINS=" ".join(pins))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(HERE, "port_figures.tcl")]
    with open(log, "w") as handle:
        code = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if code != 0 or re.search(r"^\[ERROR|^Error", text, re.M) or not os.path.exists(out):
        fail(f"the {side} session at {corner} failed (exit {code}), see {log}")
    figures = {}
    for line in open(out):
        words = [word.strip("{}") for word in re.findall(r"\{[^{}]*\}|\S+", line)]
        figures[tuple(words[:-1])] = float(words[-1])
    return figures


def port_figure(results, case, port, figure, period, corner):
    """A port's delay or check from its slacks. With no budget and no uncertainty, a late
    slack is the period less the clock-to-output delay or the setup time, and an early
    slack is the early clock-to-output delay or the hold time negated."""
    side = "max" if figure in ("clock_to_output_max", "setup") else "min"
    if (case, port, side) not in results:
        fail(f"the {side} slack of {port} ({case}) at {corner} was not measured")
    slack = results[case, port, side]
    return {"clock_to_output_max": period - slack, "clock_to_output_min": slack,
            "setup": period - slack, "hold": -slack}[figure]


def main():
    parser = argparse.ArgumentParser(description="Port timing read from the Liberty views next to flat timing.")
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("layout", help="final DEF of the views")
    parser.add_argument("signoff", help="sign-off output folder of the same layout")
    parser.add_argument("work", help="folder for the sessions")
    parser.add_argument("table", help="file for the table")
    parser.add_argument("--outputs", nargs="+", default=["llr_valid", "llr_data[0]", "eq_ready", "s_axi_rdata[0]"])
    parser.add_argument("--inputs", nargs="+", default=["eq_data[0]", "map_data[0]", "s_axi_wdata[0]", "s_axi_awaddr[2]"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    check_layout(args.signoff, args.layout)
    handoff_sdc = os.path.join(args.views, "pbex_func.sdc")
    if not os.path.exists(os.path.join(args.work, "pbex_stub.v")):
        fail(f"{args.work}/pbex_stub.v is missing; the readback writes it")
    references, periods = write_constraints(handoff_sdc, args.work, args.outputs, args.inputs)
    signoff_pins = {corner: signoff_references(args.signoff, corner) for corner in args.corners}

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            pins = sorted(set(references.values()) | {pin for pin, _ in signoff_pins[corner].values()})
            for side in ("model", "flat"):
                jobs[side, corner] = pool.submit(session, side, corner, args, pins)
    results = {key: job.result() for key, job in jobs.items()}

    lines = [f"Port timing of {args.views}, func mode, in ns. Liberty: the view of each corner on a wrapper netlist,",
             "as read and with the SDC's derates, as a chip times it. Flat: the layout",
             f"{args.layout} with the parasitics of sign-off run {args.signoff} and the SDC's",
             "derates, with undriven ports as the views were written and with the port drivers that sign-off times.",
             "Each port is timed alone against its clock, with propagated clocks and without uncertainty.",
             ""]
    for corner in args.corners:
        model, flat = results["model", corner], results["flat", corner]
        lines.append(f"Corner {corner} ({CORNER_NAMES[corner]})")
        lines.append(f"  {'Port':<17}{'Figure':<24}{'Liberty':>9}{'Derated':>9}{'Flat':>9}{'Driven':>9}"
                     f"{'Derated-flat':>14}")
        for port in args.outputs + args.inputs:
            for figure in ("clock_to_output_max", "clock_to_output_min") if port in args.outputs else ("setup", "hold"):
                values = [port_figure(source, case, port, figure, periods[port], corner)
                          for source, case in ((model, "undriven"), (model, "derated"), (flat, "undriven"),
                                               (flat, "driven"))]
                lines.append(f"  {port:<17}{FIGURE_NAMES[figure]:<24}" + "".join(f"{v:>9.3f}" for v in values)
                             + f"{values[1] - values[2]:>+14.3f}")
        for clock, pin in sorted(references.items()):
            theirs, their_latency = signoff_pins[corner][clock]
            ours = flat.get(("latency", pin))
            again = flat.get(("latency", theirs))
            if ours is None or again is None:
                fail(f"the clock latency of {pin} or {theirs} at {corner} was not measured")
            lines.append(f"  {clock} budgets count from {pin} at {ours:.3f} ns; sign-off's {theirs} "
                         f"is at {again:.3f} ns here and {their_latency:.3f} ns in sign-off")
        lines.append("")
    text = "\n".join(lines)
    with open(args.table, "w") as out:
        out.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
