#!/usr/bin/env python3
# ==============================================================================
# repair_classes.py: setup repair cells by the nets they serve
# ==============================================================================

import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import classify  # noqa: E402

SETUP_REPAIR = "setup repair"
CLASS_ORDER = [
    "ports: scan enable",
    "ports: other",
    "bank and descriptor wrappers",
    "filter: lookup result",
    "filter: table readback",
    "filter: within the unit",
    "band logic",
    "scan chain only",
]
PARSERS_WRITER = {"u_parser_y", "u_parser_c", "u_writer"}
BANK_UNIT = re.compile(r"u_bank\[\d+\]$|u_desc$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Cells that synthesis flattened into the top level carry only a number, so
# the unit of such a driver is looked up through its own inputs.
GLUE_DEPTH = 8


def fail(text):
    print(f"repair_classes: FAIL {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def unit_of(instance):
    name = unescape(instance)
    return name.split(".", 1)[0] if "." in name else None


# ------------------------------------------------------------------------------
# Library views
# ------------------------------------------------------------------------------

def read_lefs(paths):
    directions = {}
    areas = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    directions.setdefault(macro, {})
                elif macro and fields[0] == "SIZE" and len(fields) >= 4:
                    areas[macro] = float(fields[1]) * float(fields[3])
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION":
                    directions[macro][pin] = fields[1].rstrip(";")
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    if not directions:
        fail("no MACRO read from the LEF files")
    return directions, areas


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_def(path):
    masters = {}
    places = {}
    port_directions = {}
    nets = {}
    units = None
    ended = set()
    section = None
    net = None
    in_connections = False
    port = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
                continue
            if stripped.startswith("END "):
                if stripped.split()[1] in ("COMPONENTS", "PINS", "NETS"):
                    ended.add(stripped.split()[1])
                    section = None
                continue
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS") and stripped.endswith(";"):
                section = head
                continue
            if section == "COMPONENTS":
                fields = stripped.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[1]] = fields[2]
                    match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    if match:
                        places[fields[1]] = (int(match.group(2)), int(match.group(3)))
            elif section == "PINS":
                fields = stripped.split()
                if fields and fields[0] == "-":
                    port = fields[1]
                match = re.search(r"\+ DIRECTION (\w+)", stripped)
                if port and match:
                    port_directions[port] = match.group(1)
                match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if port and match:
                    places[("PORT", port)] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                    in_connections = True
                    body = stripped[len(net) + 2:]
                elif in_connections:
                    body = stripped
                else:
                    continue
                cut = body.find("+")
                if cut >= 0 or body.endswith(";"):
                    in_connections = False
                    body = body[:cut] if cut >= 0 else body
                nets[net].extend(CONNECTION.findall(body))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not masters:
        fail(f"{path}: no COMPONENTS read")
    if not nets:
        fail(f"{path}: no NETS read")
    missing = {"COMPONENTS", "PINS", "NETS"} - ended
    if missing:
        fail(f"{path}: cut off, no END of {', '.join(sorted(missing))}")
    return units, masters, places, port_directions, nets


# ------------------------------------------------------------------------------
# Net groups
# ------------------------------------------------------------------------------

class Groups:
    def __init__(self, names):
        self.parent = {name: name for name in names}

    def find(self, name):
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def main():
    if len(sys.argv) < 3:
        print("usage: repair_classes.py FINAL.def CELLS.lef [MACRO.lef ...]")
        sys.exit(2)
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    directions, areas = read_lefs(sys.argv[2:])
    units, masters, places, port_directions, nets = read_def(sys.argv[1])

    # Cells added by layout stages
    added = {name for name in masters if classify(name) not in ("synthesized", None)}
    repair = sorted(name for name in masters if classify(name) == SETUP_REPAIR)
    if not repair:
        fail("no setup repair cell in the layout")

    groups = Groups(nets)
    pins_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of[instance].append((pin, net))

    # Buffers and inverters that a layout stage added pass their net through,
    # so the nets joined by them form one net of the synthesized netlist.
    # Logic that the repair rebuilt stands in the groups like synthesized cells.
    passing = set()
    for instance in added:
        pin_directions = directions.get(masters[instance], {})
        inputs = [pin for pin, net in pins_of.get(instance, []) if pin_directions.get(pin) == "INPUT"]
        if len(inputs) == 1:
            passing.add(instance)
            signal = [net for pin, net in pins_of[instance]]
            for net in signal[1:]:
                groups.join(signal[0], net)

    # A scan data pin is a sink only in shift, so it does not give a group its class.
    drivers = collections.defaultdict(set)
    sinks = collections.defaultdict(set)
    unknown = set()
    for net, connections in nets.items():
        group = groups.find(net)
        for instance, pin in connections:
            if instance == "PIN":
                direction = port_directions.get(pin)
                if direction == "INPUT":
                    drivers[group].add(("PORT", pin))
                elif direction == "OUTPUT":
                    sinks[group].add(("PORT", pin))
                else:
                    unknown.add(f"port {pin}")
                continue
            if instance in passing:
                continue
            master = masters.get(instance)
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                unknown.add(f"{master} {pin}")
            elif direction == "OUTPUT":
                drivers[group].add((instance, pin))
            elif direction == "INPUT" and pin != "SCD":
                sinks[group].add((instance, pin))
    if unknown:
        fail(f"pins without a direction in the views: {', '.join(sorted(unknown)[:5])}")

    # ------------------------------------------------------------------------------
    # Units behind and ahead of a group, through the top level's numbered cells
    # ------------------------------------------------------------------------------

    input_groups = collections.defaultdict(set)
    for instance, pins in pins_of.items():
        if instance in passing or instance not in masters:
            continue
        for pin, net in pins:
            if directions.get(masters[instance], {}).get(pin) == "INPUT":
                input_groups[instance].add(groups.find(net))

    output_groups = collections.defaultdict(set)
    for instance, pins in pins_of.items():
        if instance in passing or instance not in masters:
            continue
        for pin, net in pins:
            if directions.get(masters[instance], {}).get(pin) == "OUTPUT":
                output_groups[instance].add(groups.find(net))

    def walk(group, ends, onward, cache):
        if group in cache:
            return cache[group]
        found = set()
        seen = {group}
        frontier = [group]
        for depth in range(GLUE_DEPTH + 1):
            following = []
            for current in frontier:
                for instance, pin in ends[current]:
                    if instance == "PORT":
                        found.add("port")
                    elif unit_of(instance):
                        found.add(unit_of(instance))
                    elif depth < GLUE_DEPTH:
                        following.extend(onward[instance] - seen)
                        seen.update(onward[instance])
            frontier = following
        cache[group] = found
        return found

    source_cache = {}
    destination_cache = {}

    def sources(group):
        return walk(group, drivers, input_groups, source_cache)

    def destinations(group):
        return walk(group, sinks, output_groups, destination_cache)

    def group_class(group):
        ends = drivers[group] | sinks[group]
        if not sinks[group]:
            return "scan chain only"
        ports = {pin for instance, pin in ends if instance == "PORT"}
        if "scan_en" in ports:
            return "ports: scan enable"
        if ports:
            return "ports: other"
        for instance, pin in ends:
            unit = unit_of(instance)
            if masters[instance].startswith("sky130_sram_") or (unit and BANK_UNIT.match(unit)):
                return "bank and descriptor wrappers"
        if "u_filter" in sources(group):
            reached = destinations(group)
            if reached & PARSERS_WRITER:
                return "filter: lookup result"
            if reached - {"u_filter"}:
                return "filter: table readback"
            return "filter: within the unit"
        return "band logic"

    # ------------------------------------------------------------------------------
    # Count
    # ------------------------------------------------------------------------------

    cells = collections.Counter()
    area = collections.Counter()
    group_sets = collections.defaultdict(set)
    for instance in repair:
        signal = [net for pin, net in pins_of.get(instance, [])]
        if not signal:
            fail(f"setup repair cell {unescape(instance)} is on no net")
        if masters[instance] not in areas:
            fail(f"no SIZE for {masters[instance]} in the views")
        group = groups.find(signal[0])
        label = group_class(group)
        cells[label] += 1
        area[label] += areas[masters[instance]]
        group_sets[label].add(group)

    def spread(group):
        ends = drivers[group] | sinks[group]
        points = [places[(instance, pin) if instance == "PORT" else instance] for instance, pin in ends
                  if ((instance, pin) if instance == "PORT" else instance) in places]
        if len(points) < 2:
            return 0.0
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / units

    print(f"repair_classes: {sys.argv[1]}: {len(masters)} components, {len(nets)} nets, "
          f"{len(added)} added by layout stages, {len(repair)} setup repair")
    print(f"repair_classes: {'class':44s} {'cells':>7s} {'area um2':>10s} {'groups':>7s} "
          f"{'sinks (median)':>15s} {'span um (median)':>17s}")
    for label in CLASS_ORDER:
        members = group_sets[label]
        sink_counts = [len(sinks[group]) for group in members] or [0]
        spans = [spread(group) for group in members] or [0.0]
        print(f"repair_classes: {label:44s} {cells[label]:7d} {area[label]:10.1f} {len(members):7d} "
              f"{statistics.median(sink_counts):15.0f} {statistics.median(spans):17.0f}")
    print(f"repair_classes: {'setup repair cells':44s} {sum(cells.values()):7d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()
