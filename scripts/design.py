#!/usr/bin/env python3
# ============================================================================
# design.py : fields of design.json for make
# ============================================================================
# Usage: design.py files | inc | bench_top | bench_files | bench_inc | plusargs [DESIGN]
#        design.py period PORT [DESIGN]

import json
import sys

FIELDS = {
    "files":       lambda design: design["files"],
    "inc":         lambda design: design["inc"],
    "bench_top":   lambda design: [design["bench"]["top"]],
    "bench_files": lambda design: design["bench"]["files"],
    "bench_inc":   lambda design: design["bench"]["inc"],
    "plusargs":    lambda design: design["bench"]["plusargs"],
}

# Period of the clock on one port
if len(sys.argv) in (3, 4) and sys.argv[1] == "period":
    with open(sys.argv[3] if len(sys.argv) == 4 else "design.json") as handle:
        clocks = [clock for clock in json.load(handle)["clocks"] if clock["port"] == sys.argv[2]]
    if len(clocks) != 1:
        sys.exit(f"design.py: no single clock on port {sys.argv[2]}")
    print(clocks[0]["period_ns"])
    sys.exit(0)

if len(sys.argv) not in (2, 3) or sys.argv[1] not in FIELDS:
    sys.exit("usage: design.py " + " | ".join(FIELDS) + " [DESIGN] | period PORT [DESIGN]")

with open(sys.argv[2] if len(sys.argv) == 3 else "design.json") as handle:
    values = FIELDS[sys.argv[1]](json.load(handle))

# Plusargs may hold spaces, so they come one run a line
separator = "\n" if sys.argv[1] == "plusargs" else " "
print(separator.join(values))
