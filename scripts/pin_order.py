#!/usr/bin/env python3
# ============================================================================
# pin_order.py : signal pin order of a layout by edge
# ============================================================================
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pin_order.py LAYOUT.def OUT.txt")

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not pins_section:
    sys.exit("pin_order: FAIL, the layout has no PINS section")

# Signal pins with their placement and layer
pins = []
for entry in pins_section.group(1).split(" ;\n    - ")[0:]:
    entry = entry.strip().lstrip("- ")
    if "+ SPECIAL" in entry or not entry:
        continue
    name = entry.split()[0]
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not layer or not place:
        sys.exit(f"pin_order: FAIL, pin {name} has no layer or placement")
    pins.append((name, layer.group(1), int(place.group(1)), int(place.group(2))))

# Edge of each pin, then order along it: west and east from south to north,
# north and south from west to east
def edge_of(x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)

rows = []
for name, layer, x, y in pins:
    edge = edge_of(x, y)
    along = y if edge in ("west", "east") else x
    rows.append((edge, along, name, layer, x, y))
rows.sort(key=lambda row: (["north", "east", "south", "west"].index(row[0]), row[1]))

with open(sys.argv[2], "w") as out:
    out.write("# edge   order  pin                      layer     x_um        y_um\n")
    counts = {}
    for edge, along, name, layer, x, y in rows:
        counts[edge] = counts.get(edge, 0) + 1
        out.write(f"{edge:<7}  {counts[edge]:>5}  {name:<24} {layer:<8} {x / units:>10.3f}  {y / units:>10.3f}\n")
print(f"pin_order: {len(rows)} signal pins, " + ", ".join(f"{k} {v}" for k, v in counts.items()))
