#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a flow stage's inputs
# ============================================================================
# Usage: stamp.py STAMP INPUT...
#
# The stamp is rewritten only when the hash of the inputs' contents changes,
# so make sees a newer stamp only after a real edit, never after a touch or a
# fresh checkout. An input may be a folder, whose files are all taken.

import hashlib
import os
import sys


def files_of(path):
    if os.path.isdir(path):
        found = []
        for root, folders, names in os.walk(path):
            folders.sort()
            found.extend(os.path.join(root, name) for name in sorted(names))
        return found
    return [path]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp, inputs = sys.argv[1], sys.argv[2:]

    digest = hashlib.sha256()
    for path in inputs:
        if not os.path.exists(path):
            sys.exit(f"stamp.py: input {path} is missing")
        for name in files_of(path):
            digest.update(name.encode() + b"\0")
            with open(name, "rb") as handle:
                digest.update(hashlib.sha256(handle.read()).digest())
    value = digest.hexdigest() + "\n"

    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == value:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)


if __name__ == "__main__":
    main()
