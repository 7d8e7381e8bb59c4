#!/usr/bin/env python3
# ============================================================================
# unit_regions.py : demapper cells and wiring by floorplan region
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ("column_writer", "lane_select", "read_capture", "map_parser", "slot_sequencer",
         "permutation", "demapper", "packer", "axi_registers")
COLUMN_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TABLE_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
DEMAPPER = re.compile(r"g_lane\[(\d+)\]\.u_soft_demapper\.")
REGIONS = ("west strip", "channel A", "channel B", "vertical channel", "north band",
           "east region", "lane strip")
SKIPPED_PINS = {"SCD", "SCE", "CLK", "RESET_B", "GATE"}

# Macro rows further apart than this have a channel between them. The
# back-to-back rows stand 20 um apart.
CHANNEL_LEAST = 50.0


def fail(message):
    sys.exit("unit_regions: " + message)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    sizes = {}
    outputs = set()
    inputs = set()
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                macro, pin = words[1], None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                if words[1] == "OUTPUT":
                    outputs.add((macro, pin))
                elif words[1] == "INPUT":
                    inputs.add((macro, pin))
    if not sizes:
        fail("no MACRO with a SIZE in " + ", ".join(paths))
    return sizes, outputs, inputs


def read_units(path):
    units = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in UNITS:
            fail(f"{path} line {number} unparsed: {line.strip()[:60]}")
        units[words[1].replace("\\", "")] = words[0]
    if "demapper" not in units.values():
        fail(f"{path} names no demapper cell")
    return units


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return int(match.group(1)), match.group(2)


# ============================================================================
# DEF
# ============================================================================

def read_components(text, path, scale):
    declared, body = section(text, "COMPONENTS", path)
    placed = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        words = entry.split()
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(words) < 2 or not where:
            fail(f"{path} component unparsed: {' '.join(words[:6])}")
        placed[words[0].replace("\\", "")] = (words[1], int(where.group(1)) / scale,
                                              int(where.group(2)) / scale, where.group(3))
    if len(placed) != declared:
        fail(f"{path} declares {declared} components, read {len(placed)}")
    return placed


def read_point(values, previous):
    if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
        return None
    if previous is None and "*" in values[:2]:
        return None
    return tuple(previous[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))


def route_length(route, net, path):
    length = 0.0
    for statement in re.split(r"\+ ROUTED|\bNEW\b", route)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "("):
                if ")" not in tokens[index:]:
                    fail(f"{path} route of net {net} has an open bracket")
                close = tokens.index(")", index)
                if token == "(":
                    point = read_point(tokens[index + 1:close], previous)
                    if point is None:
                        fail(f"{path} route of net {net} unparsed near: {' '.join(tokens[index:close + 1])}")
                    if previous is not None:
                        length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
                index = close + 1
            elif token == "VIRTUAL":
                previous = None
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif re.fullmatch(r"[A-Za-z_][\w$]*", token):
                index += 1
            else:
                fail(f"{path} route of net {net} unparsed at token {token}")
    return length


def read_nets(text, path, scale):
    declared, body = section(text, "NETS", path)
    pins = {}
    lengths = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        head, _, rest = entry.partition("+")
        pins[name] = [(inst.replace("\\", ""), pin) for inst, pin in
                      re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        route = re.search(r"\+ ROUTED(.*?)(?:\+ [A-Z]|;\s*$)", rest, re.S)
        lengths[name] = route_length("+ ROUTED" + route.group(1), name, path) / scale if route else None
    if len(pins) != declared:
        fail(f"{path} declares {declared} nets, read {len(pins)}")
    return pins, lengths


def read_lane_fence(text, path, scale):
    body = section(text, "REGIONS", path)[1]
    match = re.search(r"^\s*- lanes \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body, re.M)
    if not match:
        fail(f"{path} has no region lanes")
    return [int(value) / scale for value in match.groups()]


def read_rows(text, path, scale):
    rows = [(site, int(x) / scale, int(y) / scale, int(count), int(step) / scale) for site, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)) or not rows:
        fail(f"{path} rows unparsed: {len(rows)} read")
    return rows


# ============================================================================
# Regions
# ============================================================================

def floorplan(placed, sizes, lane_fence):
    columns = [(x, y) for master, x, y, orient in placed.values() if master == COLUMN_MACRO]
    if len(columns) != 8:
        fail(f"expected 8 column macros, found {len(columns)}")
    width, height = sizes[COLUMN_MACRO]
    column_x = sorted({x for x, y in columns})
    row_y = sorted({y for x, y in columns})
    if len(column_x) != 2 or len(row_y) != 4:
        fail(f"column macros stand in {len(column_x)} columns and {len(row_y)} rows, not 2 and 4")
    gaps = [(low + height, high) for low, high in zip(row_y, row_y[1:]) if high - low - height > CHANNEL_LEAST]
    if len(gaps) != 2:
        fail(f"expected two channels between the macro rows, found {len(gaps)}")
    tables = [(x, y) for master, x, y, orient in placed.values() if master == TABLE_MACRO]
    if len(tables) != 1:
        fail(f"expected one burst table macro, found {len(tables)}")
    return {
        "array": (column_x[0], row_y[0], column_x[1] + width, row_y[-1] + height),
        "vertical": (column_x[0] + width, column_x[1]),
        "channel B": gaps[0],
        "channel A": gaps[1],
        "lanes east": lane_fence[2],
        "table bottom": tables[0][1],
    }


# The lane strip runs from the array's east edge to the lane select fence's
# east edge, so it holds the 20 um gap before the fence. The corner east of
# the strip and under the burst table is counted in the east region.
def region_of(x, y, plan):
    west, bottom, east, top = plan["array"]
    if x >= plan["lanes east"]:
        return "east region" if y < plan["table bottom"] else None
    if y >= top:
        return "north band"
    if x < west:
        return "west strip"
    if x >= east:
        return "lane strip"
    for name in ("channel A", "channel B"):
        low, high = plan[name]
        if low <= y < high:
            return name
    if plan["vertical"][0] <= x < plan["vertical"][1] and y >= bottom:
        return "vertical channel"
    return None


# ============================================================================
# Lane of each demapper cell
# ============================================================================

# Named cells carry their lane. Logic takes the lane of the registers whose
# inputs it feeds, walked back to the registers before them. Logic that both
# lanes reach, or neither, is reported apart.
def demapper_lanes(units, placed, pins, outputs, inputs):
    driver = {}
    input_nets = defaultdict(list)
    for net, members in pins.items():
        for inst, pin in members:
            master = placed.get(inst, (None,))[0]
            if (master, pin) in outputs:
                driver[net] = inst
            elif (master, pin) in inputs and pin not in SKIPPED_PINS:
                input_nets[inst].append(net)

    def is_register(inst):
        master = placed[inst][0]
        return any((master, pin) in inputs for pin in ("CLK", "GATE"))

    lanes = {}
    reached = defaultdict(set)
    for inst, unit in units.items():
        if unit != "demapper" or inst not in placed:
            continue
        match = DEMAPPER.match(inst)
        if not match:
            continue
        lanes[inst] = {int(match.group(1))}
        if not is_register(inst):
            continue
        stack = [inst]
        seen = set()
        while stack:
            for net in input_nets[stack.pop()]:
                source = driver.get(net)
                if source is None or source in seen or is_register(source):
                    continue
                if units.get(source, "demapper") != "demapper":
                    continue
                seen.add(source)
                stack.append(source)
                reached[source].add(int(match.group(1)))

    for inst, unit in units.items():
        if unit == "demapper" and inst in placed and inst not in lanes:
            lanes[inst] = reached.get(inst, set())
    return lanes, driver


# ============================================================================
# Wiring between units
# ============================================================================

# Buffers and inverters that the layout added carry no unit, so a net is
# followed through them to the cells of the units at either end
def unit_nets(units, placed, pins, driver, outputs, inputs, lanes):
    signal_inputs = defaultdict(int)
    for master, pin in inputs:
        if pin not in SKIPPED_PINS:
            signal_inputs[master] += 1

    def transparent(inst):
        return inst not in units and inst in placed and signal_inputs[placed[inst][0]] == 1

    output_net = {}
    input_net = {}
    for net, members in pins.items():
        for inst, pin in members:
            master = placed.get(inst, (None,))[0]
            if (master, pin) in outputs:
                output_net[inst] = net
            elif (master, pin) in inputs and pin not in SKIPPED_PINS:
                input_net[inst] = net

    def label(inst):
        if units[inst] == "demapper":
            lane = lanes[inst]
            return "demapper", next(iter(lane)) if len(lane) == 1 else None
        return units[inst], None

    def root(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return None
            if not transparent(source):
                return label(source) if source in units else None
            net = input_net.get(source)
        return None

    reach = {}

    def loads(net):
        if net in reach:
            return reach[net]
        reach[net] = set()
        found = set()
        for inst, pin in pins[net]:
            if pin in SKIPPED_PINS or inst not in placed or (placed[inst][0], pin) not in inputs:
                continue
            if inst in units:
                found.add(label(inst))
            elif transparent(inst) and inst in output_net:
                found |= loads(output_net[inst])
        reach[net] = found
        return found

    wiring = defaultdict(set)
    for net in pins:
        start = root(net)
        if start is None:
            continue
        ends = loads(net)
        if start[0] == "lane_select":
            for unit, lane in ends:
                if unit == "demapper" and lane is not None:
                    wiring["from the lane select", lane].add(net)
        elif start[0] == "demapper" and start[1] is not None and ("packer", None) in ends:
            wiring["to the packer", start[1]].add(net)
    return wiring


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", required=True)
    args = parser.parse_args()

    sizes, outputs, inputs = read_lefs(args.lef)
    units = read_units(args.units)
    text = read_text(args.def_file)
    scale_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not scale_match:
        fail(f"no UNITS DISTANCE MICRONS in {args.def_file}")
    scale = int(scale_match.group(1))
    placed = read_components(text, args.def_file, scale)
    rows = read_rows(text, args.def_file, scale)
    unsized = sorted(({master for master, x, y, orient in placed.values()} | {row[0] for row in rows}) - sizes.keys())
    if unsized:
        fail("no LEF size for " + ", ".join(unsized))
    pins, lengths = read_nets(text, args.def_file, scale)
    plan = floorplan(placed, sizes, read_lane_fence(text, args.def_file, scale))
    lanes, driver = demapper_lanes(units, placed, pins, outputs, inputs)

    # Cells, area and west and east extent by region
    groups = sorted({lane for lane_set in lanes.values() if len(lane_set) == 1 for lane in lane_set})
    if not groups:
        fail(f"no demapper cell of {args.units} is placed in {args.def_file}")
    labels = [f"g_lane[{lane}].u_soft_demapper" for lane in groups] + ["both lanes", "neither lane"]
    cells = defaultdict(int)
    area = defaultdict(float)
    extent = {}
    for inst, lane_set in lanes.items():
        master, x, y, orient = placed[inst]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        region = region_of(x + width / 2, y + height / 2, plan)
        if region is None:
            fail(f"demapper cell {inst} at ({x:.2f}, {y:.2f}) lies in no region")
        if len(lane_set) == 1:
            group = labels[groups.index(next(iter(lane_set)))]
        else:
            group = labels[-2] if lane_set else labels[-1]
        cells[group, region] += 1
        area[group, region] += width * height
        west, east = extent.get((group, region), (x, x + width))
        extent[group, region] = (min(west, x), max(east, x + width))

    west, bottom, east, top = plan["array"]
    print(f"array {west:.2f} to {east:.2f} x {bottom:.2f} to {top:.2f} um, "
          f"channel A {plan['channel A'][0]:.2f} to {plan['channel A'][1]:.2f}, "
          f"channel B {plan['channel B'][0]:.2f} to {plan['channel B'][1]:.2f}, "
          f"lane strip to {plan['lanes east']:.2f}, table from {plan['table bottom']:.2f} um")
    print()
    print(f"{'instance':28s} {'region':18s} {'cells':>7s} {'area um2':>10s} {'share':>7s} {'x from':>9s} {'x to':>9s}")
    for group in labels:
        total_cells = sum(cells[group, region] for region in REGIONS)
        total_area = sum(area[group, region] for region in REGIONS)
        if total_cells == 0 and group not in labels[:len(groups)]:
            continue
        for region in REGIONS:
            if (group, region) in extent:
                span = "{:9.2f} {:9.2f}".format(*extent[group, region])
            else:
                span = f"{'-':>9s} {'-':>9s}"
            share = 100.0 * area[group, region] / total_area
            print(f"{group:28s} {region:18s} {cells[group, region]:7d} {area[group, region]:10.0f} "
                  f"{share:6.1f}% {span}")
        print(f"{group:28s} {'all':18s} {total_cells:7d} {total_area:10.0f}")
    print()

    # Row area and fill of each region by all standard cells
    room = defaultdict(float)
    for site, x, y, count, step in rows:
        height = sizes[site][1]
        for index in range(count):
            room[region_of(x + (index + 0.5) * step, y + height / 2, plan)] += step * height
    used = defaultdict(float)
    for master, x, y, orient in placed.values():
        width, height = sizes[master]
        if master in (COLUMN_MACRO, TABLE_MACRO) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        used[region_of(x + width / 2, y + height / 2, plan)] += width * height
    demappers = defaultdict(float)
    for (group, region), value in area.items():
        demappers[region] += value
    print(f"{'region':18s} {'rows um2':>10s} {'cells um2':>10s} {'fill':>7s} {'demappers':>10s}")
    for region in REGIONS + (None,):
        if region is None and not room[None] and not used[None]:
            continue
        fill = f"{100.0 * used[region] / room[region]:6.1f}%" if room[region] else f"{'-':>7s}"
        print(f"{region or 'no region':18s} {room[region]:10.0f} {used[region]:10.0f} {fill} {demappers[region]:10.0f}")
    print(f"{'all':18s} {sum(room.values()):10.0f} {sum(used.values()):10.0f}")
    print()

    # Wire length between the lane select, the demappers and the packer
    wiring = unit_nets(units, placed, pins, driver, outputs, inputs, lanes)
    routed = any(length is not None for length in lengths.values())
    for lane in groups:
        for way in ("from the lane select", "to the packer"):
            nets = wiring[way, lane]
            if not nets:
                fail(f"no net of g_lane[{lane}].u_soft_demapper {way}")
            line = f"g_lane[{lane}].u_soft_demapper nets {way:22s} {len(nets):5d} nets"
            if not routed:
                print(line + ", not routed in this DEF")
                continue
            unrouted = sorted(net for net in nets if lengths[net] is None)
            if unrouted:
                fail(f"net {unrouted[0]} of g_lane[{lane}].u_soft_demapper {way} has no route")
            print(line + f" {sum(lengths[net] for net in nets) / 1000:9.2f} mm routed")

    missing = sum(1 for inst, unit in units.items() if unit == "demapper" and inst not in placed)
    print(f"demapper cells of the units file not in the layout: {missing}")


if __name__ == "__main__":
    main()
