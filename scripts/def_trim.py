#!/usr/bin/env python3
# ============================================================================
# def_trim.py : wire cut back from pins that left a net
# ============================================================================
# Usage: def_trim.py IN.def TECH.lef TRIMS.txt OUT.def
# TRIMS.txt holds, for each net, lines "NET freed|kept LAYER X1 Y1 X2 Y2" with
# the pin shapes in database units.

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: def_trim.py IN.def TECH.lef TRIMS.txt OUT.def")
def_path, lef_path, trims_path, out_path = sys.argv[1:]


def fail(message):
    sys.exit(f"def_trim: {message}")


# ============================================================================
# Technology
# ============================================================================

lef = open(lef_path).read()
units = int(re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)", lef, re.M).group(1)) if re.search(
    r"^\s*DATABASE\s+MICRONS", lef, re.M) else 1000
widths = {}
for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", lef, re.M | re.S):
    match = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
    if match and re.search(r"TYPE\s+ROUTING", body):
        widths[name] = round(float(match.group(1)) * units)
vias = {}
for name, body in re.findall(r"^Via\s+(\S+).*?\n(.*?)^\s*END\s+\1", lef, re.M | re.S | re.I):
    shapes = []
    layer = None
    for line in body.split("\n"):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
            shapes.append((layer, x1, y1, x2, y2))
    vias[name] = shapes
if not widths or not vias:
    fail(f"no routing layers or vias in {lef_path}")

# ============================================================================
# Pins to cut back from
# ============================================================================

trims = {}
for line in open(trims_path):
    words = line.split()
    if not words:
        continue
    if len(words) != 7 or words[1] not in ("freed", "kept"):
        fail(f"{trims_path}: line unparsed: {line.strip()}")
    net, kind, layer = words[:3]
    trims.setdefault(net, {"freed": [], "kept": []})[kind].append((layer, *map(int, words[3:])))

# ============================================================================
# Wire of a net
# ============================================================================

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def statement_shapes(text):
    """Layer rectangles of one routing statement: a segment, a via or a patch."""
    words = text.split()
    layer = words[0]
    if layer not in widths:
        fail(f"routing statement on an unknown layer: {text}")
    points = []
    x = y = None
    for px, py, extension in POINT.findall(text.split("RECT")[0]):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y, int(extension) if extension else None))
    if not points:
        fail(f"routing statement without a point: {text}")
    shapes = []
    half = widths[layer] // 2
    if len(points) == 2:
        (x1, y1, e1), (x2, y2, e2) = points
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            low, high = (x1, x2) if x1 <= x2 else (x2, x1)
            shapes.append((layer, low - e1, y1 - half, high + e2, y1 + half))
        elif x1 == x2:
            low, high = (y1, y2) if y1 <= y2 else (y2, y1)
            shapes.append((layer, x1 - half, low - e1, x1 + half, high + e2))
        else:
            fail(f"diagonal segment: {text}")
    x, y = points[-1][:2]
    patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text)
    if patch:
        dx1, dy1, dx2, dy2 = map(int, patch.groups())
        shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    tail = text.split(")")[-1].split()
    if tail and not patch:
        if tail[0] not in vias:
            fail(f"via {tail[0]} is not a LEF via: {text}")
        for via_layer, x1, y1, x2, y2 in vias[tail[0]]:
            shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
    return shapes


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def connected(nodes, shapes, kept):
    """Whether every kept pin reaches every other through the nodes left."""
    if len(kept) < 2:
        return True
    items = [("pin", index) for index in range(len(kept))] + [("wire", node) for node in nodes]

    def shapes_of(item):
        return [kept[item[1]]] if item[0] == "pin" else shapes[item[1]]

    seen = {items[0]}
    frontier = [items[0]]
    while frontier:
        item = frontier.pop()
        for other in items:
            if other not in seen and any(touch(a, b) for a in shapes_of(item) for b in shapes_of(other)):
                seen.add(other)
                frontier.append(other)
    return all(("pin", index) in seen for index in range(len(kept)))


def trim(entry, net):
    text = " ".join(line.strip() for line in entry)
    head, separator, wiring = text.partition("+ ROUTED")
    if not separator:
        fail(f"net {net} has no wire to cut back")
    wiring = wiring.rstrip().rstrip(";").rstrip()
    statements = [part.strip() for part in wiring.split(" NEW ")]
    shapes = [statement_shapes(statement) for statement in statements]
    freed, kept = trims[net]["freed"], trims[net]["kept"]
    nodes = set(range(len(statements)))

    # Statements on a freed pin go, if the kept pins stay joined without them
    on_freed = {node for node in nodes if any(touch(a, b) for a in shapes[node] for b in freed)}
    nodes -= on_freed
    if not connected(nodes, shapes, kept):
        fail(f"net {net} falls apart without the wire on its freed pins")

    # Then every piece that no longer leads anywhere
    while True:
        dangling = set()
        for node in nodes:
            if any(touch(a, b) for a in shapes[node] for b in kept):
                continue
            neighbours = [other for other in nodes if other != node
                          and any(touch(a, b) for a in shapes[node] for b in shapes[other])]
            if len(neighbours) <= 1:
                dangling.add(node)
        if not dangling:
            break
        nodes -= dangling
        on_freed |= dangling
    if not connected(nodes, shapes, kept):
        fail(f"net {net} falls apart after its dangling wire went")
    for node in nodes:
        if any(touch(a, b) for a in shapes[node] for b in freed):
            fail(f"net {net} still reaches a freed pin")

    kept_statements = [statements[node] for node in sorted(nodes)]
    lines = ["    " + head.strip()]
    lines.append("      + ROUTED " + kept_statements[0])
    lines += ["      NEW " + statement for statement in kept_statements[1:]]
    lines[-1] += " ;"
    removed = [statements[node] for node in sorted(on_freed)]
    return lines, removed


# ============================================================================
# DEF
# ============================================================================

lines = open(def_path).read().split("\n")
start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
if start is None:
    fail(f"no NETS section in {def_path}")
out = list(lines[:start + 1])
index = start + 1
done = set()
while not lines[index].startswith("END NETS"):
    first = index
    while not lines[index].rstrip().endswith(";"):
        index += 1
    words = lines[first].split()
    if len(words) < 2 or words[0] != "-":
        fail(f"{def_path} line {first + 1} unparsed: {lines[first][:60]}")
    if words[1] in trims:
        entry, removed = trim(lines[first:index + 1], words[1])
        out += entry
        done.add(words[1])
        for statement in removed:
            print(f"def_trim: {words[1]}: removed {statement}")
    else:
        out += lines[first:index + 1]
    index += 1
out += lines[index:]
missing = set(trims) - done
if missing:
    fail(f"nets not in {def_path}: {' '.join(sorted(missing))}")
with open(out_path, "w") as handle:
    handle.write("\n".join(out))
print(f"def_trim: {len(done)} nets cut back into {out_path}")
