#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed nets of one DEF put into another
# ============================================================================
# Usage: def_splice.py BASE.def ROUTED.def NETS.txt OUT.def

import sys

if len(sys.argv) != 5:
    sys.exit("usage: def_splice.py BASE.def ROUTED.def NETS.txt OUT.def")
base_path, routed_path, nets_path, out_path = sys.argv[1:]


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
base_lines, base_entries = net_entries(base_path, set(nets))
routed_lines, routed_entries = net_entries(routed_path, set(nets))

for name in nets:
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

# Later entries first, so that earlier line numbers stay valid
out = list(base_lines)
for name in sorted(nets, key=lambda name: base_entries[name][0], reverse=True):
    first, last = base_entries[name]
    routed_first, routed_last = routed_entries[name]
    out[first:last + 1] = routed_lines[routed_first:routed_last + 1]
with open(out_path, "w") as handle:
    handle.write("\n".join(out))
print(f"def_splice: {len(nets)} routed nets put into {out_path}")
