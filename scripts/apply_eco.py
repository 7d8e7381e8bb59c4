#!/usr/bin/env python3
# ============================================================================
# apply_eco.py : copy of the design with its patches applied
# ============================================================================
# Usage: apply_eco.py PATCH [PATCH ...] FOLDER

import json
import os
import shutil
import subprocess
import sys

# The design, its bench and cases, and the specification with its interface
COPIED = ["rtl", "tb", "tests", "doc/specification.rst", "doc/interface.rst", "design.json"]

if len(sys.argv) < 3:
    sys.exit("usage: apply_eco.py PATCH [PATCH ...] FOLDER")
patches, folder = sys.argv[1:-1], sys.argv[-1]

shutil.rmtree(folder, ignore_errors=True)
for item in COPIED:
    target = os.path.join(folder, item)
    if os.path.isdir(item):
        shutil.copytree(item, target)
    else:
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        shutil.copy2(item, target)

# In the order given, and every hunk must apply exactly, or the copy is not
# the patched design
for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0",
                             "-d", folder, "-i", os.path.abspath(patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"apply_eco: {patch} does not apply")

# Paths in the copy's design.json count from the project's root
path = os.path.join(folder, "design.json")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return os.path.join(folder, name)


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
for key in ("spec", "model"):
    design[key] = moved(design[key])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
