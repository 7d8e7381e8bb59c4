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
indexes = set()
dropped = set()
skipping = False
in_map = False
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not re.match(r"^\*\d+\s", line):
            in_map = False
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match and plain(match.group(2)) in nets:
                indexes.add(match.group(1))
        if line.startswith("*D_NET"):
            name = line.split()[1]
            if name in indexes or plain(name) in nets:
                skipping = True
                dropped.add(name)
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

if skipping:
    sys.exit(f"spef_without: {source} ends inside a net")
if len(dropped) == 0:
    sys.exit(f"spef_without: none of the {len(nets)} nets is in {source}")
print(f"spef_without: {len(dropped)} of {len(nets)} nets left out of {target}")
