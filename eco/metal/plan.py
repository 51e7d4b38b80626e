#!/usr/bin/env python3
# ==============================================================================
# plan.py: spare cell plan of the metal revision's change
# ==============================================================================

import os
import random
import re
import sys

NETLIST, DEF, OUT = sys.argv[1:4]
LIBERTY = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
VECTORS = 4096
CELL = "sky130_fd_sc_hd__"


def fail(text):
    print(f"plan: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist and placement
# ------------------------------------------------------------------------------

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}


def plain(name):
    return name.lstrip("\\").strip()


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    cells, drivers, loads = {}, {}, {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        name = plain(name)
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in SUPPLY_PINS:
                continue
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if len(cells) < 10000:
        fail(f"{path} holds {len(cells)} cells")
    return cells, drivers, loads


def read_places(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


cells, drivers, loads = read_netlist(NETLIST)
places = read_places(DEF)


def register(prefix):
    found = [name for name in cells if name.startswith(prefix + "$") or name == prefix]
    if len(found) != 1:
        fail(f"{len(found)} registers named {prefix}")
    return found[0]


def pin_net(instance, pin):
    net = cells[instance][1].get(pin)
    if net is None:
        fail(f"{instance} has no net on {pin}")
    return net


# ------------------------------------------------------------------------------
# Logic simulation
# ------------------------------------------------------------------------------

# Registers, latches, clock gates and macros are the sources; every other
# cell is evaluated from its Liberty function on words of random vectors.
SOURCE = re.compile(r"__(s?e?df|sedf|dlx|dlr|dlclkp|sdlclkp|conb|tap|fill|decap|diode)|sram")


def liberty_functions():
    text = open(LIBERTY).read()
    functions = {}
    for match in re.finditer(r'cell \("(sky130_fd_sc_hd__\w+)"\)', text):
        end = text.find("\n    cell (", match.end())
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r'pin \("(\w+)"\) \{(.*?)\n        \}', body, re.S):
            function = re.search(r'function : "([^"]+)"', pin.group(2))
            if function:
                expression = function.group(1).replace("!", "~")
                expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r'v["\1"]', expression)
                pins[pin.group(1)] = compile(expression, pin.group(1), "eval")
        functions[match.group(1)] = pins
    return functions


def simulate(fixed, seed):
    functions = liberty_functions()
    rng = random.Random(seed)
    mask = (1 << VECTORS) - 1
    value = {}
    for name, (master, pins) in cells.items():
        if "conb" in master:
            value[pins.get("HI", "")] = mask
            value[pins.get("LO", "")] = 0
        elif SOURCE.search(master):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    value[net] = rng.getrandbits(VECTORS)
    value.update(fixed)
    pending = []
    for name, (master, pins) in cells.items():
        if SOURCE.search(master) or master not in functions:
            continue
        outputs = [(pin, net) for pin, net in pins.items() if pin in functions[master]]
        if outputs:
            pending.append((master, pins, outputs))
    while pending:
        waiting = []
        for master, pins, outputs in pending:
            inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin not in SUPPLY_PINS}
            if any(net in drivers and net not in value for net in inputs.values()):
                waiting.append((master, pins, outputs))
                continue
            words = {}
            for pin, net in inputs.items():
                if net not in value:
                    value[net] = rng.getrandbits(VECTORS)
                words[pin] = value[net]
            for pin, net in outputs:
                value[net] = eval(functions[master][pin], {}, {"v": words}) & mask
        if len(waiting) == len(pending):
            fail(f"{len(waiting)} cells in a loop or behind an undriven net, first {waiting[0][1]}")
        pending = waiting
    return value, mask


# The configuration unit's address register takes only the addresses that
# the checks below read, so that the read value of bit 1 is known in every
# vector: ID (0x00), CTRL (0x01), CLASS (0x02), STATUS (0x03), PLAN_MAX (0x18).
rng = random.Random(7)
addresses = [rng.choice([0x00, 0x01, 0x02, 0x03, 0x18]) for _ in range(VECTORS)]
fixed = {}
for bit in range(8):
    net = pin_net(register(f"u_config.address_q[{bit}]"), "Q")
    fixed[net] = sum(((address >> bit) & 1) << index for index, address in enumerate(addresses))
value, mask = simulate(fixed, 11)


def word(predicate):
    return sum(1 << index for index, address in enumerate(addresses) if predicate(address))


def q_word(prefix):
    return value[pin_net(register(prefix), "Q")]


# ------------------------------------------------------------------------------
# Nets of the change
# ------------------------------------------------------------------------------

def cone(net, depth):
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for item in frontier:
            driver = drivers.get(item)
            if driver is None:
                continue
            master, pins = cells[driver[0]]
            if SOURCE.search(master):
                continue
            for pin, source in pins.items():
                if pin in OUTPUT_PINS or pin in SUPPLY_PINS:
                    continue
                if source not in found:
                    found.add(source)
                    following.append(source)
        frontier = following
    return found


def origin(net):
    """The net at the head of a chain of buffers."""
    while net in drivers:
        master, pins = cells[drivers[net][0]]
        if not re.search(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", master):
            break
        net = pins["A"]
    return net


# CTRL address decode: true where address_q is 0x01.
select_word = word(lambda address: address == 0x01)
select = sorted(net for net, bits in value.items() if bits == select_word and net in drivers)
if not select:
    fail("no net decodes address_q == CTRL")
select = select[0]

# Write enable of CTRL: the input of run_q's next-state gate that meets data_q[0]
# in a two-input gate of the same cone.
run = register("u_config.run_q")
data0 = origin(pin_net(register("u_config.data_q[0]"), "Q"))
run_gate = drivers[pin_net(run, "D")][0]
enable = None
for pin, net in cells[run_gate][1].items():
    if pin in OUTPUT_PINS or pin in SUPPLY_PINS:
        continue
    for other_pin, other in cells[run_gate][1].items():
        driver = drivers.get(other)
        if driver is None or other == net:
            continue
        inputs = [source for input_pin, source in cells[driver[0]][1].items()
                  if input_pin not in OUTPUT_PINS and input_pin not in SUPPLY_PINS]
        if len(inputs) == 2 and {origin(source) for source in inputs} == {origin(net), data0}:
            enable = net
if enable is None:
    fail("no write enable of CTRL found beside data_q[0] at run_q")

# Bit 1 of the read value, in either polarity, in the cone of resp_data_q[1].
read_word = (word(lambda address: address == 0x02) & q_word("u_config.carry_q[1]")) \
          | (word(lambda address: address == 0x03) & q_word("u_config.status_q[1]")) \
          | (word(lambda address: address == 0x18) & q_word("u_config.plan_max_q[1]"))
response = register("u_config.resp_data_q[1]")
read_net, read_inverted = None, None
for net in sorted(cone(pin_net(response, "D"), 3)):
    if value.get(net) == read_word:
        read_net, read_inverted = net, False
    elif value.get(net) == (~read_word & mask):
        read_net, read_inverted = net, True
if read_net is None:
    fail("bit 1 of the read value not found in the cone of resp_data_q[1]")
response_cone = cone(pin_net(response, "D"), 3) | {pin_net(response, "D")}
read_loads = [(name, pin) for name, pin in loads.get(read_net, [])
              if any(net in response_cone for output, net in cells[name][1].items() if output in OUTPUT_PINS)
              or name == response]
if not read_loads:
    fail(f"no load of {read_net} on the way to resp_data_q[1]")

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Each spare is taken by kind (the role's name without its letter) from the
# nearest group that still has one free.
spares = {}
for name, (master, pins) in cells.items():
    match = re.match(r"(spare_\w+?_\d+)_(([a-z0-9]+)_[ab])$", name)
    if match and name in places:
        spares.setdefault(match.group(3), []).append((name, match.group(1)))
        spares.setdefault(match.group(2), []).append((name, match.group(1)))
if not spares:
    fail("no spare cells in the netlist")
taken = set()
groups_used = set()


def take(kind, point):
    best = None
    for name, group in spares.get(kind, []):
        if name in taken:
            continue
        x, y = places[name]
        distance = abs(x - point[0]) + abs(y - point[1])
        if best is None or distance < best[0]:
            best = (distance, name, group)
    if best is None:
        fail(f"no free spare {kind}")
    taken.add(best[1])
    groups_used.add(best[2])
    report.append(f"  {best[1]:30s} {best[0]:6.0f} um")
    return best[1]


def take_group(roles, point):
    """Roles from one group, the nearest that has them all free."""
    best = None
    for group in {group for members in spares.values() for name, group in members}:
        names = [f"{group}_{role}" for role in roles]
        if any(name not in places or name in taken for name in names):
            continue
        x, y = places[names[0]]
        distance = abs(x - point[0]) + abs(y - point[1])
        if best is None or distance < best[0]:
            best = (distance, group, names)
    if best is None:
        fail(f"no spare group with {roles} free")
    taken.update(best[2])
    groups_used.add(best[1])
    report.append(f"  {best[1]:30s} {best[0]:6.0f} um")
    return dict(zip(roles, best[2]))


def centre(names):
    points = [places[name] for name in names]
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

commands = []
report = []


def connect(instance, pin, net):
    commands.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")


def new_net(net):
    commands.append(f"eco_net {{{net}}}")


# Configuration unit: the register, its write and its read
report.append(f"configuration: write enable {enable}, CTRL decode {select}, "
              f"read bit 1 {read_net} ({'inverted' if read_inverted else 'true'}) at {len(read_loads)} pins")
point = centre([run, response])
flop = take("sdff", point)
write_mux = take("mux", point)
read_inverter = take("inv", point)
read_gate = take("aoi", point)
repeater = take("buf_b", point)
for net in ("eco_unmatched_pass", "eco_unmatched_pass_mid", "eco_unmatched_pass_far",
            "eco_unmatched_pass_next", "eco_read_bit1", "eco_read_bit1_new"):
    new_net(net)
connect(flop, "CLK", pin_net(run, "CLK"))
connect(flop, "RESET_B", pin_net(run, "RESET_B"))
connect(flop, "SCE", pin_net(run, "SCE"))
connect(flop, "SCD", pin_net(run, "SCD"))
connect(run, "SCD", "eco_unmatched_pass")
connect(flop, "D", "eco_unmatched_pass_next")
connect(flop, "Q", "eco_unmatched_pass")
connect(write_mux, "S", enable)
connect(write_mux, "A0", "eco_unmatched_pass")
connect(write_mux, "A1", pin_net(register("u_config.data_q[1]"), "Q"))
connect(write_mux, "X", "eco_unmatched_pass_next")
connect(repeater, "A", "eco_unmatched_pass")
connect(repeater, "X", "eco_unmatched_pass_mid")

# read value bit 1 |= select & unmatched_pass, in the polarity found
if read_inverted:
    connect(read_inverter, "A", read_net)
    connect(read_inverter, "Y", "eco_read_bit1")
    connect(read_gate, "B1", "eco_read_bit1")
    connect(read_gate, "Y", "eco_read_bit1_new")
else:
    connect(read_gate, "B1", read_net)
    connect(read_gate, "Y", "eco_read_bit1")
    connect(read_inverter, "A", "eco_read_bit1")
    connect(read_inverter, "Y", "eco_read_bit1_new")
connect(read_gate, "A1", select)
connect(read_gate, "A2", "eco_unmatched_pass")
for name, pin in read_loads:
    connect(name, pin, "eco_read_bit1_new")

# Filter: a lookup that no enabled entry matches takes the default. The
# match bit of each port's result register takes it at its input, as its
# path has room; the class bits' inputs end the lookup tree with little
# slack, so a new register per port keeps "default taken" beside them and
# the class outputs are widened beyond the registers.
# Cells of the result registers' own next-state logic, their hold loops
# included, keep the registers' outputs; at four levels the class bits'
# hold loops through a delay cell were missed, and their loads moved onto the
# widened outputs (run signoff-metal-1: three registers' next states differ).
result_cells = set()
for name in cells:
    if name.startswith("u_filter.result_q["):
        for net in cone(pin_net(name, "D"), 10):
            if net in drivers:
                result_cells.add(drivers[net][0])


def moving_loads(net):
    """Pins that read the result register's output as the port's output."""
    moved, kept = [], []
    for name, pin in loads.get(net, []):
        master = cells[name][0]
        if pin == "SCD":
            kept.append((name, pin))
        elif re.search(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", master):
            below_moved, below_kept = moving_loads(cells[name][1]["X"])
            if not below_kept:
                moved.append((name, pin))
            elif below_moved:
                moved.extend(below_moved)
                kept.append((name, pin))
            else:
                kept.append((name, pin))
        elif name in result_cells:
            kept.append((name, pin))
        else:
            moved.append((name, pin))
    return moved, kept


ports = [("u_parser_y", 9, (4, 5)), ("u_parser_c", 19, (14, 15))]

# The logic at each lookup register's input comes from one group, the
# nearest that has all of it free; both ports take theirs before any class
# output takes a mux, so that neither is pushed beyond the reach.
port_groups = [take_group(["aoi_a", "inv_a", "sdff_a", "nand2_a", "nor2_a", "mux_a", "buf_b"],
                          places[register(f"u_filter.result_q[{match_bit}]")])
               for parser, match_bit, class_bits in ports]

for port, (parser, match_bit, class_bits) in enumerate(ports):
    valid = pin_net(register(f"{parser}.lk_valid_q"), "Q")
    match = register(f"u_filter.result_q[{match_bit}]")
    classes = [register(f"u_filter.result_q[{bit}]") for bit in class_bits]
    report.append(f"filter port {port}: result_q[{match_bit}], class bits {class_bits}, valid {valid}")
    match_next = pin_net(match, "D")
    inputs = port_groups[port]
    taken_net, default_next, default_in = f"eco_taken_{port}", f"eco_default_next_{port}", f"eco_default_in_{port}"
    default_net, not_match, match_in = f"eco_default_{port}", f"eco_not_match_{port}", f"eco_match_{port}"
    for net in (taken_net, default_next, default_in, default_net, not_match, match_in):
        new_net(net)

    # match input = match | valid & unmatched_pass
    match_gate = inputs["aoi_a"]
    match_inverter = inputs["inv_a"]
    connect(match_gate, "A1", valid)
    connect(match_gate, "A2", "eco_unmatched_pass_far")
    connect(match_gate, "B1", match_next)
    connect(match_gate, "Y", not_match)
    connect(match_inverter, "A", not_match)
    connect(match_inverter, "Y", match_in)
    connect(match, "D", match_in)

    # default register: valid ? unmatched_pass & !match : default
    default_flop = inputs["sdff_a"]
    taken_gate = inputs["nand2_a"]
    default_gate = inputs["nor2_a"]
    default_mux = inputs["mux_a"]
    connect(taken_gate, "A", valid)
    connect(taken_gate, "B", "eco_unmatched_pass_far")
    connect(taken_gate, "Y", taken_net)
    connect(default_gate, "A", match_next)
    connect(default_gate, "B", taken_net)
    connect(default_gate, "Y", default_in)
    connect(default_mux, "S", valid)
    connect(default_mux, "A0", default_net)
    connect(default_mux, "A1", default_in)
    connect(default_mux, "X", default_next)
    connect(default_flop, "CLK", pin_net(match, "CLK"))
    connect(default_flop, "RESET_B", pin_net(match, "RESET_B"))
    connect(default_flop, "SCE", pin_net(match, "SCE"))
    connect(default_flop, "SCD", pin_net(match, "SCD"))
    connect(default_flop, "D", default_next)
    connect(default_flop, "Q", default_net)

    # The register drives its own hold loop; a buf_4 of its group takes the
    # class outputs and the chain, which lie up to a group's reach away.
    default_far = f"eco_default_far_{port}"
    new_net(default_far)
    connect(inputs["buf_b"], "A", default_net)
    connect(inputs["buf_b"], "X", default_far)
    connect(match, "SCD", default_far)

    # class output = class | {default, default}
    for index, register_name in enumerate(classes):
        class_mux = take("mux", places[register_name])
        class_q = pin_net(register_name, "Q")
        class_out = f"eco_class{index}_{port}"
        new_net(class_out)
        moved, kept = moving_loads(class_q)
        connect(class_mux, "S", class_q)
        connect(class_mux, "A0", default_far)
        connect(class_mux, "A1", class_q)
        connect(class_mux, "X", class_out)
        for name, pin in moved:
            connect(name, pin, class_out)
        report.append(f"  class {index} output: {len(moved)} pins moved, {len(kept)} kept")

# The CTRL bit crosses about 1.3 mm from the configuration unit to the
# filter, more than a buf_4 drives within the transition limit, so a second
# buf_4 from the group nearest the middle of the way repeats it.
filter_point = centre([register("u_filter.result_q[9]"), register("u_filter.result_q[19]")])
middle = ((places[repeater][0] + filter_point[0]) / 2, (places[repeater][1] + filter_point[1]) / 2)
midway = take("buf_b", middle)
connect(midway, "A", "eco_unmatched_pass_mid")
connect(midway, "X", "eco_unmatched_pass_far")

with open(OUT, "w") as handle:
    handle.write("# Generated by eco/metal/plan.py from the ECO revision's netlist; do not edit.\n")
    for line in report:
        handle.write(f"# {line}\n")
    handle.write("\n".join(commands) + "\n")
for line in report:
    print(f"plan: {line}")
print(f"plan: {len(commands)} commands, {len(taken)} spare cells from {len(groups_used)} groups, written to {OUT}")
