#!/usr/bin/env python3
# ============================================================================
# spef_without.py : copy of a SPEF without some nets
# ============================================================================
# Usage: spef_without.py IN.spef OUT.spef NET [NET ...]

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: spef_without.py IN.spef OUT.spef NET [NET ...]")
source, target, nets = sys.argv[1], sys.argv[2], set(sys.argv[3:])


def plain(name):
    return name.replace("\\", "")


# Names are written through the name map, so each net is sought by its index
# as well as by its name
indexes = {}
dropped = set()
totals = {}
scale = None
skipping = False
in_map = False
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("*C_UNIT"):
            words = line.split()
            if len(words) != 3 or words[2] != "PF":
                sys.exit(f"spef_without: C_UNIT line unparsed: {line.strip()}")
            scale = float(words[1])
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not re.match(r"^\*\d+\s", line):
            in_map = False
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match and plain(match.group(2)) in nets:
                indexes[match.group(1)] = plain(match.group(2))
        if line.startswith("*D_NET"):
            name = line.split()[1]
            if name in indexes or plain(name) in nets:
                skipping = True
                dropped.add(name)
                if scale is None:
                    sys.exit(f"spef_without: {source} has no C_UNIT ahead of its nets")
                totals[indexes.get(name, plain(name))] = float(line.split()[2]) * scale
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

if skipping:
    sys.exit(f"spef_without: {source} ends inside a net")
if len(dropped) == 0:
    sys.exit(f"spef_without: none of the {len(nets)} nets is in {source}")
for name, total in sorted(totals.items()):
    print(f"total {name} {total:.6f}")
print(f"spef_without: {len(dropped)} of {len(nets)} nets left out of {target}")
