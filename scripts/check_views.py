#!/usr/bin/env python3
# ==============================================================================
# check_views.py: hand-off LEF and Liberty views against the final DEF
# ==============================================================================

import argparse
import os
import re
import sys

# Both views are written from the same database at 1,000 units a micron, and
# sky130's manufacturing grid is 0.005 um. A shape that really moved is off by
# at least 0.005 um, and anything below one unit is decimal rounding.
TOLERANCE_UM = 0.001

# Ports that a mode's constraints hold constant get no arc in its models:
# scan_en and test_mode in func, test_mode and the resets in shift.
STATIC_PORTS = {
    "func": {"scan_en", "test_mode"},
    "shift": {"test_mode", "rst_core_n", "rst_rx_n", "rst_tx_n"},
}

# Corner names as in the kit: process, temperature, voltage (ss_100C_1v60)
CORNER = re.compile(r"(ss|tt|ff)_(n?\d+)C_(\d+)v(\d+)$")

# Library names: DESIGN_CORNER for func, DESIGN_shift_CORNER for shift
MODE = re.compile(r"_(shift)_(?:ss|tt|ff)_n?\d+C_\d+v\d+$")

# Scan shift needs a setup and a hold check on scan_en against every clock
# and on every scan_in bit against its chain's clock.
SHIFT_CHECKS = ("setup_rising", "hold_rising")

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Port:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    """Design name, die box in um and the ports of the PINS section."""
    design = None
    units = None
    die = None
    declared = None
    statements = []
    with open(path) as handle:
        in_pins = False
        statement = []
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise ParseError(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = [int(value) for point in points for value in point]
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                statements.append((number, statement))
                statement = []
        else:
            raise ParseError(f"{path}: no complete PINS section")
    if design is None or units is None or die is None:
        raise ParseError(f"{path}: DESIGN, UNITS or DIEAREA missing before PINS")

    ports = {}
    for number, words in statements:
        port = read_def_pin(path, number, words, units)
        if port.name in ports:
            raise ParseError(f"{path}:{number}: pin {port.name} given twice")
        ports[port.name] = port
    if len(ports) != declared:
        raise ParseError(f"{path}: PINS declares {declared} pins, {len(ports)} read")
    box = [value / units for value in die]
    return design, box, ports


def read_def_pin(path, number, words, units):
    if words[0] != "-":
        raise ParseError(f"{path}:{number}: pin statement starts with {words[0]}")
    port = Port(words[1])
    layers = []
    position = 2
    end = len(words) - 1

    def point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise ParseError(f"{path}:{number}: point expected in pin {port.name}")
        return int(words[at + 1]), int(words[at + 2])

    # Each PORT holds its own shapes and placement; without PORT there is one.
    ports = [[[], None]]
    while position < end:
        if words[position] != "+":
            raise ParseError(f"{path}:{number}: '+' expected in pin {port.name}, found {words[position]}")
        keyword = words[position + 1]
        position += 2
        if keyword == "NET":
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            port.direction = words[position]
            position += 1
        elif keyword == "USE":
            port.use = words[position]
            position += 1
        elif keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == "LAYER":
            layer = words[position]
            position += 1
            if words[position] == "+" and words[position + 1] == "MASK":
                position += 3
            first, second = point(position), point(position + 4)
            position += 8
            ports[-1][0].append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1][1] = (point(position), words[position + 4])
            position += 5
        else:
            raise ParseError(f"{path}:{number}: unsupported '+ {keyword}' in pin {port.name}")
        layers.append(keyword)

    for shapes, placement in ports:
        if not shapes:
            continue
        if placement is None:
            raise ParseError(f"{path}:{number}: pin {port.name} has shapes but no placement")
        (origin_x, origin_y), orient = placement
        if orient not in ORIENT:
            raise ParseError(f"{path}:{number}: orientation {orient} of pin {port.name}")
        for layer, first, second in shapes:
            corners = [ORIENT[orient](*first), ORIENT[orient](*second)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            port.shapes.append((layer, tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))))
    if port.direction is None:
        raise ParseError(f"{path}:{number}: pin {port.name} has no DIRECTION")
    return port


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# Statements that end at the line's end rather than at a semicolon
LEF_OPEN = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


def lef_statements(path):
    """Statements of a LEF file as word lists, without comments."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line_words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words and line_words and line_words[0] in LEF_OPEN:
                yield number, line_words
                continue
            for word in line_words:
                words.append(word)
                if word == ";":
                    yield number, words
                    words = []
    if words:
        raise ParseError(f"{path}: unterminated statement {' '.join(words)}")


def read_lef(path):
    """The one macro of an abstract: name, class, size, origin and ports."""
    macro = None
    size = None
    origin = (0.0, 0.0)
    klass = None
    ports = {}
    port = None
    section = None
    layer = None
    for number, words in lef_statements(path):
        head = words[0]
        if macro is None:
            if head == "MACRO":
                macro = words[1]
            elif head == "END" and words[1:] == ["LIBRARY"]:
                break
            continue
        if section == "OBS":
            if head == "END":
                section = None
            continue
        if port is not None:
            if head == "END" and len(words) == 2 and words[1] == port.name:
                ports[port.name] = port
                port = None
            elif head == "END":
                section = None
            elif head == "DIRECTION":
                port.direction = words[1]
            elif head == "USE":
                port.use = words[1]
            elif head == "PORT":
                section = "PORT"
            elif section == "PORT" and head == "LAYER":
                layer = words[1]
            elif section == "PORT" and head == "RECT":
                values = [word for word in words[1:-1] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                if len(values) != 4:
                    raise ParseError(f"{path}:{number}: RECT of pin {port.name} has {len(values)} values")
                x1, y1, x2, y2 = (float(value) for value in values)
                port.shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif section == "PORT":
                raise ParseError(f"{path}:{number}: unsupported {head} in pin {port.name}")
            continue
        if head == "PIN":
            port = Port(words[1])
            port.direction = None
            if port.name in ports:
                raise ParseError(f"{path}:{number}: pin {port.name} given twice")
        elif head == "OBS":
            section = "OBS"
        elif head == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise ParseError(f"{path}:{number}: SIZE not read")
            size = (float(words[1]), float(words[3]))
        elif head == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif head == "CLASS":
            klass = words[1]
        elif head == "END" and words[1:] == [macro]:
            break
    else:
        raise ParseError(f"{path}: no complete MACRO")
    if size is None:
        raise ParseError(f"{path}: macro {macro} has no SIZE")
    for name, port in ports.items():
        if port.direction is None:
            raise ParseError(f"{path}: pin {name} has no DIRECTION")
    return macro, klass, size, origin, ports


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.args[0] if self.args else ""


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise ParseError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    """The library group, with groups and attributes as read."""
    tokens = liberty_tokens(path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            found = tokens[position] if position < len(tokens) else ("end of file", tokens[-1][1] if tokens else 0)
            raise ParseError(f"{path}:{found[1]}: '{value}' expected, found '{found[0]}'")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            name, line = tokens[position]
            position += 1
            if position >= len(tokens):
                raise ParseError(f"{path}:{line}: statement {name} cut off")
            if tokens[position][0] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "}"):
                    value.append(tokens[position][0])
                    position += 1
                if not value:
                    raise ParseError(f"{path}:{line}: attribute {name} has no value")
                group.attributes[name] = " ".join(value)
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
            elif tokens[position][0] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        args.append(tokens[position][0])
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, args, line)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, args)
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
            else:
                raise ParseError(f"{path}:{line}: statement {name} followed by '{tokens[position][0]}'")

    root = Group("file", [], 0)
    statements(root)
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][1]}: unmatched '}}'")
    libraries = root.find("library")
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise ParseError(f"{path}: not one library group")
    return libraries[0]


# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------

def read_clock_ports(path):
    ports = set()
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("create_clock"):
                match = re.search(r"\[get_ports\s+\{?([^\]}]+)\}?\]", line)
                if match is None:
                    raise ParseError(f"{path}: clock without a port: {line.strip()}")
                ports.update(match.group(1).split())
    if not ports:
        raise ParseError(f"{path}: no create_clock on a port")
    return ports


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def check(self, view, name, detail, misses):
        self.count += 1
        verdict = "pass" if not misses else "FAIL"
        print(f"check_views: {view} {name}: {detail}: {verdict}")
        for miss in misses[:10]:
            print(f"check_views:     {miss}")
        if len(misses) > 10:
            print(f"check_views:     and {len(misses) - 10} more")
        if misses:
            self.failed.append(f"{view} {name}")


def bus_ranges(names):
    """{bus: (high, low, count)} of the bit-indexed names."""
    bits = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match[1], []).append(int(match[2]))
    return {bus: (max(values), min(values), len(values)) for bus, values in bits.items()}


def bus_text(ranges):
    return ", ".join(f"{bus}[{high}:{low}]" for bus, (high, low, _) in sorted(ranges.items()))


def close(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def edges(box, die):
    x1, y1, x2, y2 = box
    found = []
    if x1 <= die[0] + TOLERANCE_UM:
        found.append("west")
    if x2 >= die[2] - TOLERANCE_UM:
        found.append("east")
    if y1 <= die[1] + TOLERANCE_UM:
        found.append("south")
    if y2 >= die[3] - TOLERANCE_UM:
        found.append("north")
    return found


def check_lef(report, path, design, die, def_ports):
    macro, klass, size, origin, ports = read_lef(path)
    view = f"LEF {path}"
    width, height = die[2] - die[0], die[3] - die[1]

    report.check(view, "macro", f"{macro}, CLASS {klass}", [] if macro == design and klass == "BLOCK" else
                 [f"macro {macro} CLASS {klass}, DEF design {design} wants CLASS BLOCK"])
    report.check(view, "size", f"SIZE {size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um",
                 [] if close(size, (width, height)) else ["SIZE differs from the die"])

    missing = sorted(set(def_ports) - set(ports))
    extra = sorted(set(ports) - set(def_ports))
    report.check(view, "ports", f"{len(ports)} pins, DEF {len(def_ports)}",
                 [f"{name} in the DEF only" for name in missing] + [f"{name} in the LEF only" for name in extra])

    common = sorted(set(ports) & set(def_ports))
    report.check(view, "directions", f"{len(common)} pins, direction and use",
                 [f"{name}: LEF {ports[name].direction} {ports[name].use}, DEF {def_ports[name].direction} "
                  f"{def_ports[name].use}" for name in common
                  if (ports[name].direction, ports[name].use) != (def_ports[name].direction, def_ports[name].use)])

    lef_buses, def_buses = bus_ranges(ports), bus_ranges(def_ports)
    report.check(view, "buses", bus_text(lef_buses),
                 [f"{bus}: LEF {lef_buses.get(bus)}, DEF {def_buses.get(bus)} (high, low, bits)"
                  for bus in sorted(set(lef_buses) | set(def_buses)) if lef_buses.get(bus) != def_buses.get(bus)])

    # LEF shapes are relative to the macro origin at the die's lower left.
    shift_x, shift_y = die[0] + origin[0], die[1] + origin[1]
    misses = []
    shape_count = 0
    for name in common:
        lef_shapes = sorted((layer, (x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y))
                            for layer, (x1, y1, x2, y2) in ports[name].shapes)
        def_shapes = sorted(def_ports[name].shapes)
        shape_count += len(lef_shapes)
        if not lef_shapes:
            misses.append(f"{name}: no shape in the LEF")
        elif len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and close(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            misses.append(f"{name}: LEF {lef_shapes[:2]}, DEF {def_shapes[:2]}")
    report.check(view, "pin shapes", f"{shape_count} shapes on the DEF pin's layer and place within {TOLERANCE_UM} um",
                 misses)

    misses = []
    signal_count = 0
    for name in common:
        for layer, (x1, y1, x2, y2) in ports[name].shapes:
            box = (x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y)
            if box[0] < die[0] - TOLERANCE_UM or box[1] < die[1] - TOLERANCE_UM or \
                    box[2] > die[2] + TOLERANCE_UM or box[3] > die[3] + TOLERANCE_UM:
                misses.append(f"{name}: {layer} {box} outside the die")
        if ports[name].use != "SIGNAL":
            continue
        signal_count += 1
        lef_edges = {edge for _, box in ports[name].shapes
                     for edge in edges((box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y), die)}
        def_edges = {edge for _, box in def_ports[name].shapes for edge in edges(box, die)}
        if not lef_edges or lef_edges != def_edges:
            misses.append(f"{name}: LEF on {sorted(lef_edges) or 'no edge'}, DEF on {sorted(def_edges) or 'no edge'}")
    report.check(view, "pin edges", f"{signal_count} signal pins on the die edge of their DEF pin, every shape inside the die",
                 misses)


def check_liberty(report, path, design, def_ports, clock_ports):
    library = read_liberty(path)
    view = f"Liberty {path}"

    # Operating point against the corner in the library name
    match = CORNER.search(library.name)
    if match is None:
        report.check(view, "corner", f"library {library.name}", ["no corner in the library name"])
    else:
        temperature = float(match[2].replace("n", "-"))
        voltage = float(f"{match[3]}.{match[4]}")
        found = (float(library.attributes.get("nom_temperature", "nan")), float(library.attributes.get("nom_voltage", "nan")))
        report.check(view, "corner", f"library {library.name}, nominal {found[0]:g} C {found[1]:g} V",
                     [] if found == (temperature, voltage) else [f"name gives {temperature:g} C {voltage:g} V"])

    # The mode is read from the library name, which must be the file's own.
    stem = os.path.basename(path).removesuffix(".lib")
    report.check(view, "name", f"library {library.name}, file {stem}.lib",
                 [] if library.name == stem else ["library name differs from the file name"])
    match = MODE.search(library.name)
    mode = match[1] if match else "func"
    static_ports = STATIC_PORTS[mode]

    cells = library.find("cell")
    report.check(view, "cell", ", ".join(cell.name for cell in cells),
                 [] if [cell.name for cell in cells] == [design] else [f"one cell {design} expected"])
    if not cells:
        return
    cell = cells[0]

    # Pins, with the direction of their bus where they give none
    pins = {}
    bus_bits = {}
    types = {group.name: group for group in library.find("type")}
    for pin in cell.find("pin"):
        pins[pin.name] = (pin, pin.attributes.get("direction"))
    for bus in cell.find("bus"):
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise ParseError(f"{path}:{bus.line}: bus {bus.name} has no type")
        width = int(kind.attributes["bit_width"])
        high, low = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
        bus_bits[bus.name] = (max(high, low), min(high, low), width)
        for pin in bus.find("pin"):
            name = pin.name if "[" in pin.name else f"{bus.name}[{pin.name}]"
            pins[name] = (pin, pin.attributes.get("direction", bus.attributes.get("direction")))

    signals = {name: port for name, port in def_ports.items() if port.use == "SIGNAL"}
    supplies = {name: port for name, port in def_ports.items() if port.use != "SIGNAL"}
    missing = sorted(set(signals) - set(pins))
    extra = sorted(set(pins) - set(signals))
    report.check(view, "pins", f"{len(pins)} pins, DEF {len(signals)} signal pins",
                 [f"{name} in the DEF only" for name in missing] + [f"{name} in the Liberty only" for name in extra])

    common = sorted(set(pins) & set(signals))
    report.check(view, "directions", f"{len(common)} pins",
                 [f"{name}: Liberty {pins[name][1]}, DEF {signals[name].direction}" for name in common
                  if (pins[name][1] or "").upper() != signals[name].direction])

    def_buses = bus_ranges(signals)
    report.check(view, "buses", bus_text(bus_bits),
                 [f"{bus}: Liberty {bus_bits.get(bus)}, DEF {def_buses.get(bus)} (high, low, bits)"
                  for bus in sorted(set(bus_bits) | set(def_buses)) if bus_bits.get(bus) != def_buses.get(bus)])

    kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    supply_pins = {group.name: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    report.check(view, "supplies", ", ".join(f"{name} {kind}" for name, kind in sorted(supply_pins.items())),
                 [f"{name}: Liberty {supply_pins.get(name)}, DEF {port.use}" for name, port in sorted(supplies.items())
                  if supply_pins.get(name) != kinds.get(port.use)] +
                 [f"{name} in the Liberty only" for name in sorted(set(supply_pins) - set(supplies))])

    clocks = {name for name, (pin, _) in pins.items() if pin.attributes.get("clock") == "true"}
    report.check(view, "clocks", ", ".join(sorted(clocks)),
                 [f"{name} is a clock of the SDC, not marked" for name in sorted(clock_ports - clocks)] +
                 [f"{name} is marked, not a clock of the SDC" for name in sorted(clocks - clock_ports)])

    # Arcs: a check or delay arc in the port's own pin group, or an arc that
    # names the port as its related pin.
    related = set()
    for pin, _ in pins.values():
        for timing in pin.find("timing"):
            related.update(timing.attributes.get("related_pin", "").split())
    misses = []
    timed = 0
    for name in common:
        if name in clock_ports:
            continue
        own = [timing for timing in pins[name][0].find("timing") if timing.attributes.get("related_pin")]
        if own or name in related:
            timed += 1
        elif name not in static_ports:
            misses.append(f"{name}: no timing arc")
    static = sorted(static_ports & set(common))
    report.check(view, "arcs", f"{timed} data ports with an arc, no arc on {', '.join(static) or 'none'} "
                 f"(static in {mode})", misses)

    if mode == "shift":
        check_shift_arcs(report, view, pins, clock_ports)


def constraint_limits(timing):
    """Largest rise or fall value of a setup or hold arc's tables, in ns."""
    values = []
    for table in timing.find("rise_constraint") + timing.find("fall_constraint"):
        rows = table.attributes.get("values")
        if not rows:
            raise ParseError(f"line {table.line}: constraint table without values")
        values += [float(value) for row in rows for value in row.split(",")]
    if not values:
        raise ParseError(f"line {timing.line}: {timing.attributes.get('timing_type')} arc without a table")
    return max(values)


def check_shift_arcs(report, view, pins, clock_ports):
    """Setup and hold arcs of scan_en on every clock and of each scan_in bit."""
    arcs = {}
    for name, (pin, _) in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in SHIFT_CHECKS:
                key = (name, timing.attributes.get("related_pin", ""), kind)
                arcs[key] = max(arcs.get(key, float("-inf")), constraint_limits(timing))

    misses = []
    figures = []
    for clock in sorted(clock_ports):
        found = [arcs.get(("scan_en", clock, kind)) for kind in SHIFT_CHECKS]
        misses += [f"scan_en: no {kind} arc on {clock}" for kind, value in zip(SHIFT_CHECKS, found) if value is None]
        if None not in found:
            figures.append(f"{clock} setup {found[0]:.3f} hold {found[1]:.3f} ns")
    report.check(view, "scan_en arcs", "; ".join(figures) or "none", misses)

    misses = []
    figures = []
    scan_inputs = sorted((name for name in pins if name.startswith("scan_in[")), key=lambda name: int(name[8:-1]))
    if not scan_inputs:
        misses.append("no scan_in pin")
    for name in scan_inputs:
        clocks = {clock for (pin, clock, _) in arcs if pin == name}
        if len(clocks) != 1:
            misses.append(f"{name}: arcs on {sorted(clocks) or 'no clock'}, one chain clock expected")
            continue
        clock = clocks.pop()
        found = [arcs.get((name, clock, kind)) for kind in SHIFT_CHECKS]
        misses += [f"{name}: no {kind} arc on {clock}" for kind, value in zip(SHIFT_CHECKS, found) if value is None]
        if None not in found:
            figures.append(f"{name} {clock} {found[0]:.3f}/{found[1]:.3f}")
    report.check(view, "scan_in arcs", "setup/hold ns " + ", ".join(figures) if figures else "none", misses)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off LEF and Liberty views with the final DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the revision")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--sdc", required=True, help="SDC whose create_clock ports are the clocks")
    parser.add_argument("liberty", nargs="+", help="timing models, one a corner")
    options = parser.parse_args()

    report = Report()
    try:
        design, die, def_ports = read_def(options.def_file)
        print(f"check_views: DEF {options.def_file}, design {design}, die {die[2] - die[0]:.3f} x "
              f"{die[3] - die[1]:.3f} um, {len(def_ports)} pins")
        clock_ports = read_clock_ports(options.sdc)
        check_lef(report, options.lef, design, die, def_ports)
        for path in options.liberty:
            check_liberty(report, path, design, def_ports, clock_ports)
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        print(f"check_views: FAIL cannot read the views: {error}")
        sys.exit(1)

    if report.failed:
        print(f"check_views: FAIL {len(report.failed)} of {report.count} checks: {'; '.join(report.failed)}")
        sys.exit(1)
    print(f"check_views: PASS {report.count} checks")


if __name__ == "__main__":
    main()
