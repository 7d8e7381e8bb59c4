#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed nets of one DEF put into another
# ============================================================================
# Usage: def_splice.py BASE.def ROUTED.def NETS.txt LEGS.txt OUT.def

import sys

if len(sys.argv) != 6:
    sys.exit("usage: def_splice.py BASE.def ROUTED.def NETS.txt LEGS.txt OUT.def")
base_path, routed_path, nets_path, legs_path, out_path = sys.argv[1:]


def fail(message):
    sys.exit(f"def_splice: {message}")


def net_entries(path, names):
    """Entries of the NETS section, by name, for the names given."""
    entries = {}
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        fail(f"no NETS section in {path}")
    index = start + 1
    while not lines[index].startswith("END NETS"):
        words = lines[index].split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path} line {index + 1} unparsed: {lines[index][:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        if words[1] in names:
            entries[words[1]] = (first, index)
        index += 1
    return lines, entries


nets = [line.strip() for line in open(nets_path) if line.strip()]
if not nets:
    fail(f"no net in {nets_path}")

# A leg is routed as a scratch net of its own, and its wire is added to the
# kept wire of its net
legs = {}
for line in open(legs_path):
    words = line.split()
    if len(words) != 2:
        fail(f"{legs_path}: line unparsed: {line.strip()}")
    legs[words[1]] = words[0]
for name in legs:
    if name not in nets:
        fail(f"leg net {name} is not a touched net")
whole = [name for name in nets if name not in legs]
base_lines, base_entries = net_entries(base_path, set(nets))
routed_lines, routed_entries = net_entries(routed_path, set(whole) | set(legs.values()))

for name, leg in legs.items():
    if name not in base_entries:
        fail(f"net {name} is not in {base_path}")
    if leg not in routed_entries:
        fail(f"leg {leg} of net {name} is not in {routed_path}")
    first, last = base_entries[name]
    if not any("ROUTED" in line for line in base_lines[first:last + 1]):
        fail(f"net {name} keeps no wire in {base_path}")

for name in whole:
    if name not in base_entries:
        fail(f"net {name} is not in {base_path}")
    if name not in routed_entries:
        fail(f"net {name} is not in {routed_path}")
    first, last = routed_entries[name]
    if not any("ROUTED" in line for line in routed_lines[first:last + 1]):
        fail(f"net {name} has no wire in {routed_path}")
    first, last = base_entries[name]
    if any("ROUTED" in line for line in base_lines[first:last + 1]):
        fail(f"net {name} already has wire in {base_path}")

def routing(lines):
    """The wiring statements of an entry, each beginning NEW."""
    text = "\n".join(lines).rstrip().rstrip(";").rstrip()
    start = text.find("+ ROUTED")
    if start < 0:
        fail("an entry has no wire")
    wiring = text[start:]
    if "+ USE" in wiring or "+ SOURCE" in wiring:
        fail("an entry has properties after its wire")
    return ["      NEW" + wiring[len("+ ROUTED"):]]


# Later entries first, so that earlier line numbers stay valid
out = list(base_lines)
for name in sorted(nets, key=lambda name: base_entries[name][0], reverse=True):
    first, last = base_entries[name]
    if name in legs:
        routed_first, routed_last = routed_entries[legs[name]]
        entry = list(out[first:last + 1])
        entry[-1] = entry[-1].rstrip().rstrip(";").rstrip()
        added = routing(routed_lines[routed_first:routed_last + 1])
        out[first:last + 1] = entry + added[:-1] + [added[-1] + " ;"]
        continue
    routed_first, routed_last = routed_entries[name]
    out[first:last + 1] = routed_lines[routed_first:routed_last + 1]
with open(out_path, "w") as handle:
    handle.write("\n".join(out))
print(f"def_splice: {len(whole)} routed nets and {len(legs)} legs put into {out_path}")
