#!/usr/bin/env python3
# ============================================================================
# pin_compare.py : signal pins of a layout against a reference layout
# ============================================================================
# Usage: pin_compare.py REFERENCE.def LAYOUT.def [--moved FILE]
#
# FILE lists pins that may move, one a line: the pin's name and the reason.

import argparse
import re
import sys


def fail(message):
    sys.exit("pin_compare: FAIL, " + message)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or PINS section")
    pins = {}
    for entry in section.group(1).split(" ;\n    - "):
        entry = entry.strip().lstrip("- ")
        if not entry or "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            fail(f"pin {name} of {path} has no layer or placement")
        pins[name] = (layer.groups(), place.groups())
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def read_moved(path):
    moved = {}
    if path is None:
        return moved
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            fail(f"{path} line {number}: a moved pin needs its reason")
        moved[words[0]] = words[1]
    return moved


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("layout")
parser.add_argument("--moved")
arguments = parser.parse_args()

units, reference_die, reference = read_pins(arguments.reference)
layout_units, layout_die, layout = read_pins(arguments.layout)
moved = read_moved(arguments.moved)

problems = []
if layout_units != units or layout_die != reference_die:
    problems.append(f"die {layout_die} differs from the reference's {reference_die}")
for name in sorted(set(reference) ^ set(layout)):
    side = "reference" if name in reference else "layout"
    problems.append(f"pin {name} exists in the {side} alone")

changed = []
for name in sorted(set(reference) & set(layout)):
    if reference[name] != layout[name]:
        (layer_a, *_), (x_a, y_a, orient_a) = reference[name]
        (layer_b, *_), (x_b, y_b, orient_b) = layout[name]
        changed.append(name)
        line = (f"{name}: {layer_a} ({int(x_a) / units:.3f}, {int(y_a) / units:.3f}) {orient_a} -> "
                f"{layer_b} ({int(x_b) / units:.3f}, {int(y_b) / units:.3f}) {orient_b}")
        if name in moved:
            print(f"moved as listed: {line} ({moved[name]})")
        else:
            problems.append("moved: " + line)

for name in sorted(set(moved) - set(changed)):
    problems.append(f"pin {name} is listed as moved but stands as in the reference")

for problem in problems:
    print(problem)
verdict = "FAIL" if problems else "PASS"
print(f"pin_compare: {verdict}, {len(layout)} signal pins, {len(changed)} moved "
      f"({len(moved)} listed), {len(problems)} problems")
sys.exit(1 if problems else 0)
