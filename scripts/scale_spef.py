#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : slow or fast parasitics from the typical SPEF
# ============================================================================
import sys

# The kit's max and min extraction rules give about 12% more and less
# capacitance than its nominal ones, and sign-off scales its nominal
# extraction by the same factors. Resistance stays nominal, as in sign-off.
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}

if len(sys.argv) != 4 or sys.argv[1] not in CAPACITANCE_SCALE:
    sys.exit("usage: scale_spef.py slow|fast TYPICAL.spef OUT.spef")
corner, source, target = sys.argv[1:]
scale = CAPACITANCE_SCALE[corner]


def scaled(value):
    return f"{float(value) * scale:.6g}"


# Every capacitance is rewritten, so that the file keeps a unit of 1 PF
nets = 0
in_caps = False
with open(source) as typical, open(target, "w") as out:
    for line in typical:
        if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
            sys.exit(f"scale_spef: FAIL, {source} gives capacitance in {line.split(None, 1)[1].strip()}, not 1 PF")
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = scaled(fields[2])
            line = " ".join(fields) + "\n"
            nets += 1
        elif line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and line.strip():
            fields = line.split()
            fields[-1] = scaled(fields[-1])
            line = " ".join(fields) + "\n"
        out.write(line)

if nets == 0:
    sys.exit(f"scale_spef: FAIL, {source} holds no net")
print(f"scale_spef: {nets} nets of {source} at {scale} x capacitance in {target}")
