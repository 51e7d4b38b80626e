#!/usr/bin/env python3
# ==============================================================================
# repair_classes.py: repair cells by nets served, stage and power
# ==============================================================================

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import SPARE_CELLS, SPARE_NAME, classify  # noqa: E402

SETUP_REPAIR = "setup repair"
SLEW_REPAIR = "slew, load and wire repair"
HOLD_REPAIR = "hold repair"
REPAIR_KINDS = [SETUP_REPAIR, SLEW_REPAIR]
SPARE_ROWS = ["spare cells: unused", "spare cells: used", "spare cells: tie cells"]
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
PLACEMENT = re.compile(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Stage that added a cell: the first stage DEF that holds its name.
STAGES = [("placement", "2_place.def"), ("clock tree", "4_cts.def"), ("route", "5_route.def")]
LATER = "later"

ROUTE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE_RECT = re.compile(r"RECT\s*\([^)]*\)")
ROUTE_BREAK = re.compile(r"\bNEW\b|\bVIRTUAL\b|\b(?:ROUTED|FIXED|COVER|NOSHIELD)\b")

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


def unit_family(unit):
    return re.sub(r"\[\d+\]", "[n]", unit)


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

def wire_length(path, net, text):
    total = 0
    for segment in ROUTE_BREAK.split(ROUTE_RECT.sub(" ", text)):
        last = None
        for x, y in ROUTE_POINT.findall(segment):
            if last is None:
                if "*" in (x, y):
                    fail(f"{path}: net {net}: route segment starts at ( {x} {y} )")
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def read_def(path):
    masters = {}
    places = {}
    port_directions = {}
    nets = {}
    wires = {}
    units = None
    ended = set()
    section = None
    net = None
    in_connections = False
    route = []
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
                    match = PLACEMENT.search(stripped)
                    if match:
                        places[fields[1]] = (int(match.group(2)), int(match.group(3)))
            elif section == "PINS":
                fields = stripped.split()
                if fields and fields[0] == "-":
                    port = fields[1]
                match = re.search(r"\+ DIRECTION (\w+)", stripped)
                if port and match:
                    port_directions[port] = match.group(1)
                match = PLACEMENT.search(stripped)
                if port and match:
                    places[("PORT", port)] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                    in_connections = True
                    route = []
                    body = stripped[len(net) + 2:]
                elif net is not None:
                    body = stripped
                else:
                    continue
                if in_connections:
                    cut = body.find("+")
                    if cut >= 0 or body.endswith(";"):
                        in_connections = False
                    nets[net].extend(CONNECTION.findall(body[:cut] if cut >= 0 else body))
                    body = body[cut:] if cut >= 0 else ""
                route.append(body)
                if stripped.endswith(";"):
                    text = " ".join(route)
                    if "ROUTED" in text or "FIXED" in text or "COVER" in text:
                        wires[net] = wire_length(path, net, text)
                    net = None
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not masters:
        fail(f"{path}: no COMPONENTS read")
    if not nets:
        fail(f"{path}: no NETS read")
    missing = {"COMPONENTS", "PINS", "NETS"} - ended
    if missing:
        fail(f"{path}: cut off, no END of {', '.join(sorted(missing))}")
    return units, masters, places, port_directions, nets, wires


def read_stage_names(path):
    names = set()
    inside = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    names.add(fields[1])
    if not names:
        fail(f"{path}: no COMPONENTS read")
    if not ended:
        fail(f"{path}: cut off, no END of COMPONENTS")
    return names


# ------------------------------------------------------------------------------
# Per-instance power
# ------------------------------------------------------------------------------

# One line per instance: name, master, internal, switching, leakage and total
# power in W, x and y in um, then the output and clock nets if any.
def read_power(path, masters, places, units):
    power = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                name, master = fields[0], fields[1]
                total = float(fields[5])
                x, y = float(fields[6]), float(fields[7])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: not an instance power line: {line.strip()[:60]}")
            power[name] = (master, total, x, y)
    if not power:
        fail(f"{path}: no instance read")

    # The file must come from this very layout: same instances, masters and places.
    layout = {unescape(name): name for name in masters}
    absent = sorted(set(layout) - set(power))
    extra = sorted(set(power) - set(layout))
    if absent or extra:
        fail(f"{path}: {len(absent)} layout instances missing, first {(absent or ['none'])[0]}, "
             f"{len(extra)} not in the layout, first {(extra or ['none'])[0]}")
    moved = []
    for plain, name in layout.items():
        master, total, x, y = power[plain]
        place = places.get(name)
        if master != masters[name] or (place and (abs(place[0] / units - x) > 0.06 or abs(place[1] / units - y) > 0.06)):
            moved.append(plain)
    if moved:
        fail(f"{path}: {len(moved)} instances differ from the layout in master or place, first {moved[0]}")
    return {layout[plain]: total * 1e3 for plain, (master, total, x, y) in power.items()}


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
    parser = argparse.ArgumentParser(description="Repair cells of a layout by the nets they serve.")
    parser.add_argument("final_def", metavar="FINAL.def")
    parser.add_argument("lefs", metavar="LEF", nargs="+", help="cell LEF, then the macro LEFs")
    parser.add_argument("--stages", metavar="DIR", help="folder of 2_place.def, 4_cts.def and 5_route.def")
    parser.add_argument("--power", metavar=("FULL", "IDLE"), nargs=2,
                        help="per-instance power at full load and at idle")
    parser.add_argument("--list", metavar="FILE", help="write one line per repair cell")
    parser.error = lambda message: (parser.print_usage(), fail(message))
    arguments = parser.parse_args()

    stage_paths = [(stage, os.path.join(arguments.stages, name)) for stage, name in STAGES] if arguments.stages else []
    inputs = [arguments.final_def] + arguments.lefs + [path for stage, path in stage_paths] + (arguments.power or [])
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    directions, areas = read_lefs(arguments.lefs)
    units, masters, places, port_directions, nets, wires = read_def(arguments.final_def)

    # Cells added by layout stages. Spares are no repair and pass no net.
    added = {name for name in masters if classify(name) not in ("synthesized", SPARE_CELLS, None)}
    spares = sorted(name for name in masters if classify(name) == SPARE_CELLS)
    kinds = {name: classify(name) for name in added if classify(name) in REPAIR_KINDS + [HOLD_REPAIR]}
    repair = sorted(name for name, kind in kinds.items() if kind in REPAIR_KINDS)
    hold = sorted(name for name, kind in kinds.items() if kind == HOLD_REPAIR)
    if not any(kinds[name] == SETUP_REPAIR for name in repair):
        fail("no setup repair cell in the layout")
    for name in list(kinds) + spares:
        if masters[name] not in areas:
            fail(f"no SIZE for {masters[name]} in the views")

    stage_of = {}
    if stage_paths:
        remaining = set(kinds) | set(spares)
        for stage, path in stage_paths:
            present = read_stage_names(path)
            for name in remaining & present:
                stage_of[name] = stage
            remaining -= present
        for name in remaining:
            stage_of[name] = LATER

    power = {}
    if arguments.power:
        for load, path in zip(("full", "idle"), arguments.power):
            power[load] = read_power(path, masters, places, units)

    groups = Groups(nets)
    pins_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of[instance].append((pin, net))

    # A spare is used once any of its inputs has left its group's tie net.
    spare_label = {}
    for instance in spares:
        match = SPARE_NAME.match(instance)
        if match["role"] == "tie":
            spare_label[instance] = SPARE_ROWS[2]
            continue
        low = dict(pins_of.get(instance[:match.start("role")] + "tie", [])).get("LO")
        pins = dict(pins_of.get(instance, []))
        inputs = [pin for pin, direction in directions.get(masters[instance], {}).items() if direction == "INPUT"]
        unused = low is not None and all(pins.get(pin) == low for pin in inputs)
        spare_label[instance] = SPARE_ROWS[0] if unused else SPARE_ROWS[1]

    # Buffers and inverters that a layout stage added pass their net through,
    # so the nets joined by them form one net of the synthesized netlist.
    # Logic that the repair rebuilt stands in the groups like synthesized cells.
    passing = set()
    for instance in sorted(added):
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

    label_of = {}
    group_sets = collections.defaultdict(set)
    for instance in repair:
        signal = [net for pin, net in pins_of.get(instance, [])]
        if not signal:
            fail(f"repair cell {unescape(instance)} is on no net")
        group = groups.find(signal[0])
        label_of[instance] = group_class(group)
        group_sets[label_of[instance]].add(group)
    for instance in hold:
        label_of[instance] = HOLD_REPAIR

    rows = CLASS_ORDER + [HOLD_REPAIR]
    cells = collections.Counter()
    area = collections.Counter()
    milliwatts = {load: collections.Counter() for load in power}
    for instance, label in list(label_of.items()) + list(spare_label.items()):
        for key in (label, (label, kinds.get(instance)), (label, stage_of.get(instance))):
            cells[key] += 1
        area[label] += areas[masters[instance]]
        for load in power:
            milliwatts[load][label] += power[load][instance]

    def spread(group):
        ends = drivers[group] | sinks[group]
        points = [places[(instance, pin) if instance == "PORT" else instance] for instance, pin in ends
                  if ((instance, pin) if instance == "PORT" else instance) in places]
        if len(points) < 2:
            return None
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / units

    def route_of(group):
        ends = []
        for side in (sources(group), destinations(group)):
            families = sorted({unit_family(unit) for unit in side})
            if not families:
                ends.append("-")
            else:
                ends.append("+".join(families) if len(families) <= 3 else f"{len(families)} units")
        return " > ".join(ends)

    group_wire = collections.Counter()
    if wires:
        for net, length in wires.items():
            group_wire[groups.find(net)] += length / units

    # ------------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------------

    stage_names = [stage for stage, path in stage_paths] + ([LATER] if stage_paths else [])
    print(f"repair_classes: {arguments.final_def}: {len(masters)} components, {len(nets)} nets, "
          f"{len(wires)} routed, {sum(1 for kind in kinds.values() if kind == SETUP_REPAIR)} setup repair, "
          f"{sum(1 for kind in kinds.values() if kind == SLEW_REPAIR)} slew, load and wire repair, "
          f"{len(hold)} hold repair, {len(spares)} spare cells "
          f"({sum(1 for label in spare_label.values() if label == SPARE_ROWS[1])} used)")
    if stage_paths:
        print(f"repair_classes: stages from {arguments.stages}: "
              + ", ".join(f"{stage} {os.path.basename(path)}" for stage, path in stage_paths))
    if power:
        print(f"repair_classes: power at full load from {arguments.power[0]}, at idle from {arguments.power[1]}")
        for load in power:
            standard = sum(value for name, value in power[load].items() if not masters[name].startswith("sky130_sram_"))
            print(f"repair_classes: {'full load' if load == 'full' else load}: standard cells {standard:.4f} mW, repair cells "
                  f"{sum(power[load][name] for name in label_of):.4f} mW, spare cells "
                  f"{sum(power[load][name] for name in spare_label):.3e} mW")

    header = f"{'class':30s} {'setup':>6s} {'slew':>6s} {'hold':>6s}"
    header += "".join(f" {stage:>10s}" for stage in stage_names)
    header += f" {'cells':>6s} {'area um2':>9s}"
    header += "".join(f" {load + ' mW':>8s}" for load in power)
    print(f"repair_classes: {header}")
    for label in rows + ["repair cells"] + SPARE_ROWS + [SPARE_CELLS]:
        members = {"repair cells": rows, SPARE_CELLS: SPARE_ROWS}.get(label, [label])
        line = f"{label:30s}"
        line += "".join(f" {sum(cells[(member, kind)] for member in members):6d}" for kind in REPAIR_KINDS + [HOLD_REPAIR])
        line += "".join(f" {sum(cells[(member, stage)] for member in members):10d}" for stage in stage_names)
        line += f" {sum(cells[member] for member in members):6d} {sum(area[member] for member in members):9.1f}"
        # Unused spares leak picowatts, which only an exponent shows.
        form = "8.1e" if label in SPARE_ROWS + [SPARE_CELLS] else "8.3f"
        line += "".join(f" {sum(milliwatts[load][member] for member in members):{form}}" for load in power)
        print(f"repair_classes: {line}")

    # Nets of each class: groups, sinks, spread of their ends, routed wire and
    # the units that drive and take them.
    print(f"repair_classes: {'class':30s} {'groups':>6s} {'sinks':>6s} {'max':>6s} {'span um':>8s} "
          f"{'wire um':>8s}  units (groups)")
    for label in CLASS_ORDER:
        members = group_sets[label]
        if not members:
            print(f"repair_classes: {label:30s} {0:6d}")
            continue
        sink_counts = [len(sinks[group]) for group in members]
        spans = [span for span in map(spread, members) if span is not None]
        span = f"{statistics.median(spans):8.0f}" if spans else f"{'-':>8s}"
        wire = f"{statistics.median(group_wire[group] for group in members):8.0f}" if wires else f"{'-':>8s}"
        pairs = collections.Counter(route_of(group) for group in members)
        ranked = sorted(pairs.items(), key=lambda item: (-item[1], item[0]))
        units_text = ", ".join(f"{pair} ({count})" for pair, count in ranked[:3])
        print(f"repair_classes: {label:30s} {len(members):6d} {statistics.median(sink_counts):6.0f} "
              f"{max(sink_counts):6d} {span} {wire}  {units_text}")

    # Cell, master, kind, class, stage, area, power at full load and idle, then
    # the group's first net, sinks, routed wire and units.
    if arguments.list:
        def word(text):
            return re.sub(r"[ :,]+", "_", text)

        with open(arguments.list, "w") as handle:
            for instance in sorted(label_of):
                fields = [unescape(instance), masters[instance], word(kinds[instance]), word(label_of[instance]),
                          word(stage_of.get(instance, "-")), f"{areas[masters[instance]]:.3f}"]
                fields += [f"{power[load][instance]:.4e}" for load in ("full", "idle") if load in power]
                if kinds[instance] != HOLD_REPAIR:
                    group = groups.find(pins_of[instance][0][1])
                    wire = f"{group_wire[group]:.0f}" if wires else "-"
                    fields += [unescape(group), str(len(sinks[group])), wire, word(route_of(group))]
                handle.write(" ".join(fields) + "\n")
        print(f"repair_classes: {len(label_of)} cells listed in {arguments.list}")


if __name__ == "__main__":
    main()
