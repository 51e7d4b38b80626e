#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py: distance from logic cells to spare groups
# ==============================================================================

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import SPARE_NAME, read_spare_plan  # noqa: E402

BANDS = (100.0, 150.0, 200.0)
PERCENTILES = (50, 90, 99)
FARTHEST = 10
TILE = 500.0
NOT_LOGIC = re.compile(r"__(fill|tapvpwrvgnd|decap|conb)_")
PLACEMENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (F?[NSEW]) ;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(text):
    print(f"spare_reach: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

def read_lef(path):
    sizes = {}
    inputs = collections.defaultdict(set)
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro, pin = fields[1], None
            elif macro and fields[0] == "SIZE" and len(fields) >= 4:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and fields[0] == "DIRECTION" and fields[1].rstrip(";") == "INPUT":
                inputs[macro].add(pin)
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    if not sizes:
        fail(f"{path}: no MACRO with a SIZE read")
    return sizes, inputs


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Components are read statement by statement, and each must give its master
# and place. Of the nets only the connections are read, not the routing.
def read_def(path):
    units = None
    cells = {}
    nets_of = {}
    ended = set()
    section = None
    statement = []
    start = 0
    net = None
    connecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                if statement or connecting:
                    fail(f"{path}:{start}: statement not ended before END {section}")
                ended.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                if not stripped:
                    continue
                if not statement:
                    start = number
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = PLACEMENT.match(text)
                if not match:
                    fail(f"{path}:{start}: unparsed component: {text[:100]}")
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
                continue

            if stripped.startswith("- "):
                if connecting:
                    fail(f"{path}:{number}: net {net} has no end")
                net = stripped.split()[1]
                body = stripped[len(net) + 2:]
                connecting = True
                start = number
            elif connecting:
                body = stripped
            else:
                continue
            cut = body.find("+")
            for instance, pin in CONNECTION.findall(body if cut < 0 else body[:cut]):
                nets_of[(instance, pin)] = net
            if cut >= 0 or body.endswith(";"):
                connecting = False
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    missing = {"COMPONENTS", "NETS"} - ended
    if missing:
        fail(f"{path}: no END of {', '.join(sorted(missing))}, the file is cut off or has no such section")
    if not cells:
        fail(f"{path}: no component read")
    return units, cells, nets_of


def centre(cell, sizes, units):
    master, x, y, orient = cell
    if master not in sizes:
        fail(f"no SIZE for {master} in the cell LEF")
    width, height = sizes[master]
    if orient.lstrip("F") in ("E", "W"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def unit_of(name):
    match = re.match(r"\\?(u_[a-z_]+)", name)
    return match[1] if match else "top"


def percentile(values, share):
    return values[max(0, math.ceil(share / 100 * len(values)) - 1)]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Distance from every logic cell to the nearest spare group.")
    parser.add_argument("final_def", metavar="FINAL.def")
    parser.add_argument("cell_lef", metavar="CELL.lef", help="standard cell LEF, for sizes and input pins")
    parser.error = lambda message: (parser.print_usage(), fail(message))
    arguments = parser.parse_args()
    for path in (arguments.final_def, arguments.cell_lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    try:
        plan = read_spare_plan()
    except (OSError, ValueError) as error:
        fail(f"cannot read the spare cell plan: {error}")
    reach = plan["reach"]

    sizes, inputs = read_lef(arguments.cell_lef)
    units, cells, nets_of = read_def(arguments.final_def)

    # Spare groups
    groups = collections.defaultdict(dict)
    strays = []
    for name in cells:
        match = SPARE_NAME.match(name)
        if match:
            groups[(match["area"], int(match["number"]))][match["role"]] = name
        elif name.startswith(plan["prefix"] + "_"):
            strays.append(name)
    if strays:
        fail(f"{len(strays)} cells named as spares fit no spare role, first {strays[0]}")
    if not groups:
        fail(f"no spare cell in {arguments.final_def}")

    # A spare is used once any of its inputs has left its group's tie net.
    centres = {}
    used = {}
    incomplete = []
    for key, members in groups.items():
        points = [centre(cells[name], sizes, units) for name in members.values()]
        centres[key] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        tie = members.get("tie")
        low = nets_of.get((tie, "LO")) if tie else None
        used[key] = sorted(role for role, name in members.items() if role != "tie" and
                           (low is None or any(nets_of.get((name, pin)) != low for pin in inputs[cells[name][0]])))
        if len(members) != len(plan["roles"]) + 1:
            incomplete.append(key)

    # Logic cells and their nearest group
    distances = []
    nearest_of = collections.defaultdict(list)
    for name, cell in cells.items():
        if not cell[0].startswith("sky130_fd_sc_") or NOT_LOGIC.search(cell[0]) or SPARE_NAME.match(name):
            continue
        x, y = centre(cell, sizes, units)
        distance, key = min((abs(x - cx) + abs(y - cy), key) for key, (cx, cy) in centres.items())
        distances.append((distance, name, key, x, y))
        nearest_of[key].append(distance)
    if not distances:
        fail(f"no logic cell in {arguments.final_def}")
    distances.sort()
    values = [distance for distance, *_ in distances]

    spare_count = sum(len(members) for members in groups.values())
    used_count = sum(len(roles) for roles in used.values())

    def group_name(key):
        return f"{plan['prefix']}_{key[0]}_{key[1]}"

    print(f"spare_reach: {arguments.final_def}: {len(cells)} components, {len(distances)} logic cells "
          f"(standard cells but fill, taps, decaps, ties and spares), {len(groups)} spare groups of "
          f"{spare_count} cells, {used_count} used")
    print(f"spare_reach: distances between cell centres in um, Manhattan, to the nearest group centre; "
          f"reach {reach:.0f} um from flow/spares.tcl")
    for band in BANDS + (reach,):
        within = sum(1 for value in values if value <= band)
        print(f"spare_reach: within {band:5.0f} um  {within:7d}  {100 * within / len(values):6.2f}%")
    for share in PERCENTILES:
        print(f"spare_reach: {share:2d}th percentile {percentile(values, share):7.1f} um")
    distance, name, key, x, y = distances[-1]
    print(f"spare_reach: maximum {distance:7.1f} um at {name} ({x:.1f}, {y:.1f}), nearest {group_name(key)}")

    # Cells beyond the reach, by unit, and the farthest
    beyond = [entry for entry in distances if entry[0] > reach]
    print(f"spare_reach: beyond {reach:.0f} um {len(beyond)} logic cells")
    by_unit = collections.defaultdict(list)
    for entry in beyond:
        by_unit[unit_of(entry[1])].append(entry)
    for unit, entries in sorted(by_unit.items(), key=lambda item: -len(item[1])):
        xs = [entry[3] for entry in entries]
        ys = [entry[4] for entry in entries]
        print(f"spare_reach:   {unit:14s} {len(entries):6d}  worst {max(entry[0] for entry in entries):6.1f} um  "
              f"within x {min(xs):7.1f} to {max(xs):7.1f}, y {min(ys):7.1f} to {max(ys):7.1f}")
    by_tile = collections.Counter((int(entry[3] // TILE), int(entry[4] // TILE)) for entry in beyond)
    for (column, row), count in by_tile.most_common(FARTHEST):
        print(f"spare_reach:   tile x {column * TILE:4.0f} to {(column + 1) * TILE:4.0f}, "
              f"y {row * TILE:4.0f} to {(row + 1) * TILE:4.0f}  {count:6d}")
    if beyond:
        print(f"spare_reach: farthest {min(FARTHEST, len(beyond))}")
        for distance, name, key, x, y in reversed(beyond[-FARTHEST:]):
            print(f"spare_reach:   {distance:6.1f} um  ({x:7.1f}, {y:7.1f})  {name}  nearest {group_name(key)}")

    # Groups
    print(f"spare_reach: {'group':26s} {'centre x':>8s} {'y':>8s} {'cells':>5s} {'used':>4s} {'nearest':>8s} "
          f"{'worst um':>8s}  used roles")
    for key in sorted(groups, key=lambda key: (key[0], key[1])):
        nearest = nearest_of.get(key, [])
        worst = f"{max(nearest):8.1f}" if nearest else f"{'-':>8s}"
        print(f"spare_reach: {group_name(key):26s} {centres[key][0]:8.1f} {centres[key][1]:8.1f} {len(groups[key]):5d} "
              f"{len(used[key]):4d} {len(nearest):8d} {worst}  {' '.join(used[key]) or '-'}")
    for key in incomplete:
        print(f"spare_reach: group {group_name(key)} holds {len(groups[key])} cells, "
              f"{len(plan['roles']) + 1} planned")


if __name__ == "__main__":
    main()
