#!/usr/bin/env python3
# ============================================================================
# summary.py : timing and IR figures of one sign-off run
# ============================================================================
import json
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


class Missing(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Missing(text)


def read(path):
    need(os.path.exists(path), f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# ============================================================================
# Timing of one mode and corner
# ============================================================================

def session_figures(folder):
    """Slack, clocks and clock sinks of sign-off's session of one mode and corner."""
    facts = os.path.join(folder, "sta.tsv")
    worst, slacks, clocks, sinks = {}, {"max": [], "min": []}, {}, {}
    for line in read(facts).splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) >= 5 and fields[1] in slacks:
            slacks[fields[1]].append(float(fields[4]))
        elif fields[0] == "clock" and len(fields) >= 3:
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "sink" and len(fields) == 4:
            sinks.setdefault(fields[1], []).append(float(fields[3]))
    for side in ("max", "min"):
        need(side in worst, f"{facts} gives no worst {side} slack")
        need(slacks[side], f"{facts} lists no {side} slack of an endpoint")
        need(abs(min(slacks[side]) - worst[side]) < 1e-6,
             f"{facts}: worst {side} slack {worst[side]} is not the least endpoint slack {min(slacks[side])}")
    need(clocks, f"{facts} lists no clock")
    for clock in clocks:
        need(sinks.get(clock), f"{facts} lists no register of clock {clock}")
    return worst, slacks, clocks, sinks


def worst_transition(folder):
    path = os.path.join(folder, "max_slew.rpt")
    match = re.search(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", read(path), re.M)
    need(match, f"{path} names no pin")
    pin, limit, slew, slack, _ = match.groups()
    return pin, float(slew), float(limit), float(slack)


def timing_summary(signoff, report):
    figures = report.get("figures", {})
    need(os.path.isdir(os.path.join(signoff, "timing")), f"{signoff}/timing is missing")
    modes = sorted(name for name in os.listdir(os.path.join(signoff, "timing"))
                   if os.path.isdir(os.path.join(signoff, "timing", name)))
    need(modes, f"{signoff}/timing holds no mode")
    modes.sort(key=lambda name: name != "func")

    slack_rows, tree_rows, slew_rows = [], [], []
    for mode in modes:
        for corner in CORNERS:
            folder = os.path.join(signoff, "timing", mode, corner)
            worst, slacks, clocks, sinks = session_figures(folder)
            for side, name in (("max", "setup"), ("min", "hold")):
                key = f"{name}_slack_{mode}_{corner}_ns"
                need(key in figures, f"report.json has no figure {key}")
                need(abs(figures[key] - worst[side]) < 1e-6,
                     f"report.json gives {key} = {figures[key]}, the session's report {worst[side]}")
            slack_rows.append((mode, corner, worst["max"], sum(min(0.0, s) for s in slacks["max"]), len(slacks["max"]),
                               worst["min"], sum(min(0.0, s) for s in slacks["min"]), len(slacks["min"])))
            for clock, latencies in sorted(sinks.items()):
                mean = sum(latencies) / len(latencies)
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                need(key in figures, f"report.json has no figure {key}")
                need(abs(figures[key] - mean) < 1e-4,
                     f"report.json gives {key} = {figures[key]}, the registers' mean is {mean}")
                tree_rows.append((clock, clocks[clock], mode, corner, len(latencies), mean, min(latencies), max(latencies),
                                  max(latencies) - min(latencies)))
            slew_rows.append((mode, corner) + worst_transition(folder))

    lines = ["Setup and hold slack, over all timed endpoints (register, output, recovery and removal checks).",
             "TNS sums the negative slacks of the endpoints.", "",
             f"{'Mode':<7}{'Corner':<18}{'Setup WNS':>10}{'Setup TNS':>11}{'Ends':>7}"
             f"{'Hold WNS':>10}{'Hold TNS':>10}{'Ends':>7}"]
    for mode, corner, setup, setup_total, setup_ends, hold, hold_total, hold_ends in slack_rows:
        lines.append(f"{mode:<7}{corner:<18}{setup:>+10.3f}{setup_total:>11.3f}{setup_ends:>7}"
                     f"{hold:>+10.3f}{hold_total:>10.3f}{hold_ends:>7}")
    lines += ["", "Clock insertion delay from the clock port to the registers' clock pins, the mean of early and",
              "late arrival. Macros' clock pins are not counted; skew is the spread over the registers.", "",
              f"{'Clock':<10}{'Period':>8}  {'Mode':<7}{'Corner':<18}{'Registers':>10}{'Mean':>8}{'Least':>8}"
              f"{'Most':>8}{'Skew':>8}"]
    for clock, period, mode, corner, count, mean, least, most, skew in tree_rows:
        lines.append(f"{clock:<10}{period:>8.4f}  {mode:<7}{corner:<18}{count:>10}{mean:>8.3f}{least:>8.3f}"
                     f"{most:>8.3f}{skew:>8.3f}")
    lines += ["", "Worst transition: the pin nearest its limit.", "",
              f"{'Mode':<7}{'Corner':<18}{'Slew':>8}{'Limit':>8}{'Slack':>8}  Pin"]
    for mode, corner, pin, slew, limit, slack in slew_rows:
        lines.append(f"{mode:<7}{corner:<18}{slew:>8.3f}{limit:>8.3f}{slack:>8.3f}  {pin}")
    return lines


# ============================================================================
# Static IR drop
# ============================================================================

def ir_summary(signoff, report):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = sorted(item["name"].split("/", 1)[1] for item in items if item.get("name", "").startswith("drop/"))
    need(rails, "report.json holds no IR drop of any rail")
    lines = [f"{'Rail':<6}{'Supply (V)':>11}{'Worst (mV)':>12}{'Worst (%)':>11}{'Mean (mV)':>11}  Worst at"]
    for rail in rails:
        text = next(item["text"] for item in items if item["name"] == f"drop/{rail}")
        match = re.match(r"([\d.]+) % \(.*?\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text)
        need(match, f"report.json: the IR drop of {rail} reads '{text}'")
        percent, drop, cell, x, y = match.groups()

        log = os.path.join(signoff, "ir", f"{rail}.log")
        log_text = read(log)
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log_text, re.M)
        mean = re.search(r"^Average IR drop\s*:\s*(\S+) V", log_text, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", log_text, re.M)
        need(supply and mean and worst, f"{log} gives no supply, mean or worst drop")
        need(abs(float(worst.group(1)) * 1e3 - float(drop)) <= 0.01 * float(drop) + 0.005,
             f"{log} gives a worst drop of {worst.group(1)} V, report.json {drop} mV")
        lines.append(f"{rail:<6}{float(supply.group(1)):>11.2f}{float(drop):>12.2f}{percent:>11}"
                     f"{float(mean.group(1)) * 1e3:>11.3f}  {cell} ({x}, {y})")
    notes = report["checks"]["ir"].get("notes", [])
    if notes:
        lines += ["", "Sign-off's note: " + " ".join(notes)]
    return lines


# ============================================================================
# Main
# ============================================================================

def header(signoff, report, kind):
    layouts = [f"{path} (sha256 {digest[:16]})" for path, digest in sorted(report.get("inputs", {}).items())
               if path.endswith(".def")]
    need(layouts, f"{signoff}/report.json names no layout")
    return [f"{kind} of sign-off output {signoff} (configuration {report.get('name')}), read by scripts/summary.py.",
            f"Layout read: {', '.join(layouts)}."]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: summary.py SIGNOFF_OUTPUT RUN_FOLDER")
    signoff, run = sys.argv[1].rstrip("/"), sys.argv[2]
    try:
        report = json.loads(read(os.path.join(signoff, "report.json")))
        timing = header(signoff, report, "Timing figures") + ["Times in ns.", ""] + timing_summary(signoff, report)
        ir = header(signoff, report, "Static IR drop") + [""] + ir_summary(signoff, report)
    except Missing as missing:
        sys.exit(f"summary: FAIL, {missing}")
    except ValueError as fault:
        sys.exit(f"summary: FAIL, a figure of {signoff} is unparsed: {fault}")

    os.makedirs(run, exist_ok=True)
    for name, lines in (("timing-summary.txt", timing), ("ir-summary.txt", ir)):
        with open(os.path.join(run, name), "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"summary: wrote {os.path.join(run, name)}")


if __name__ == "__main__":
    main()
