#!/usr/bin/env python3
# ============================================================================
# unit_map.py : placement picture coloured by unit
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# Colours of the units that the placement step assigns
UNITS = [
    ("column_writer",   (230, 120,  30)),
    ("lane_select",     (220,  30,  30)),
    ("read_capture",    (250, 200,  60)),
    ("map_parser",      ( 40, 160,  60)),
    ("slot_sequencer",  ( 40, 110, 230)),
    ("permutation",     (160,  60, 200)),
    ("demapper",        (230,  90, 190)),
    ("packer",          ( 40, 200, 210)),
    ("axi_registers",   (140, 140,  40)),
]
OTHER = (120, 120, 120)
MARKED = (255, 255, 255)
MACRO = (70, 70, 90)
BACKGROUND = (16, 16, 20)
CORE = (34, 34, 40)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("unit_map: no COMPONENTS section in " + str(path))
    placed = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    for match in pattern.finditer(section.group(1)):
        name, master, rest = match.groups()
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if where:
            x, y, orient = int(where.group(1)) / units, int(where.group(2)) / units, where.group(3)
            placed.append((name.replace("\\", ""), master, x, y, orient))
    rows = [tuple(int(value) / units for value in match.groups()) for match in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    return die, placed, rows


def read_units(path):
    index = {name: number for number, (name, _) in enumerate(UNITS)}
    labels = {}
    for line in Path(path).read_text().splitlines():
        unit, name = line.split(maxsplit=1)
        if unit not in index:
            sys.exit(f"unit_map: unknown unit {unit} in {path}")
        labels[name.replace("\\", "")] = index[unit]
    return labels


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--new-since", help="DEF of an earlier layout; cells that it lacks are drawn in white")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    (x0, y0, x1, y1), placed, rows = read_def(args.def_file)
    labels = read_units(args.units)
    earlier = None
    if args.new_since:
        earlier = {name for name, *rest in read_def(args.new_since)[1]}
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour):
        column0 = max(0, int((left - x0) * scale))
        column1 = min(width, max(column0 + 1, int((right - x0) * scale)))
        row0 = max(0, height - int((top - y0) * scale))
        row1 = min(height, max(row0 + 1, height - int((bottom - y0) * scale)))
        line = bytes(colour) * (column1 - column0)
        for row in range(row0, row1):
            start = (row * width + column0) * 3
            pixels[start:start + len(line)] = line

    for x, y, count, step in rows:
        fill(x, y, x + count * step, y + 3.78, CORE)

    counts = [0] * len(UNITS)
    marked = []
    missing = set()
    for name, master, x, y, orient in placed:
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            size_x, size_y = size_y, size_x
        if size_x * size_y > 10000:
            fill(x, y, x + size_x, y + size_y, MACRO)
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie")):
            continue
        if earlier is not None and name not in earlier:
            marked.append((x, y, size_x, size_y))
            continue
        unit = labels.get(name)
        if unit is not None:
            counts[unit] += 1
        fill(x, y, x + size_x, y + size_y, UNITS[unit][1] if unit is not None else OTHER)

    # Marked cells are drawn at least three pixels wide so that single cells show
    least = 3 / scale
    for x, y, size_x, size_y in marked:
        fill(x, y, x + max(size_x, least), y + max(size_y, least), MARKED)

    if missing:
        sys.exit("unit_map: no LEF size for " + ", ".join(sorted(missing)))
    write_png(args.image, width, height, pixels)
    for (unit, colour), count in zip(UNITS, counts):
        print(f"{unit:16s} rgb{colour}  {count:6d} cells")
    if earlier is not None:
        print(f"{'new':16s} rgb{MARKED}  {len(marked):6d} cells")


if __name__ == "__main__":
    main()
