#!/usr/bin/env python3
# ==============================================================================
# cell_classes.py: placed cells of a layout by class
# ==============================================================================

import collections
import os
import re
import sys

SPARE_PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spares.tcl")
SPARE_CELLS = "spare cells"


# ------------------------------------------------------------------------------
# Spare cell plan
# ------------------------------------------------------------------------------

# Name prefix, reach, cell mix and tie cell, as the layout flow sets them.
def read_spare_plan(path=SPARE_PLAN):
    with open(path) as handle:
        text = handle.read()
    prefix = re.search(r"^set spare_prefix\s+(\w+)\s*$", text, re.M)
    reach = re.search(r"^set spare_reach\s+([\d.]+)\s*$", text, re.M)
    mix = re.search(r"^set spare_mix\s*\{([^}]*)\}", text, re.M)
    tie = re.search(r"^set spare_tie_cell\s+(\w+)\s*$", text, re.M)
    if not (prefix and reach and mix and tie):
        raise ValueError(f"{path}: spare_prefix, spare_reach, spare_mix or spare_tie_cell not found")
    words = mix[1].split()
    if not words or len(words) % 2:
        raise ValueError(f"{path}: spare_mix is not a list of roles and cells")
    roles = dict(zip(words[0::2], words[1::2]))
    return {"prefix": prefix[1], "reach": float(reach[1]), "roles": roles, "tie": tie[1]}


# Group members are PREFIX_AREA_N_ROLE, and the group's tie cell PREFIX_AREA_N_tie.
def spare_pattern(plan):
    roles = "|".join(sorted(map(re.escape, plan["roles"]), key=len, reverse=True))
    return rf"{plan['prefix']}_(?P<area>[a-z]+(?:_[a-z]+)*)_(?P<number>\d+)_(?P<role>{roles}|tie)$"


try:
    SPARE_NAME = re.compile(spare_pattern(read_spare_plan()))
except (OSError, ValueError) as error:
    print(f"cell_classes: FAIL cannot read the spare cell plan: {error}")
    sys.exit(1)

# Instance name patterns, first match wins. Synthesized cells keep their
# module paths (u_*) or synthesis's numbered names (_123_); every other cell
# was added by a layout stage under a name prefix of its own.
CLASSES = [
    ("fill and decap", r"FILLER_"),
    ("taps", r"TAP_"),
    ("antenna diodes and pin buffers", r"ANTENNA_|antenna_fix_|antenna_buf"),
    ("clock trunk", r"clkroot|clktrunk"),
    ("clock trees", r"clkbuf_|clksplit_"),
    ("clock balancing", r"clkpad|clkgroup"),
    ("reset, scan and test enable trees", r"fanout\d"),
    ("hold repair", r"hold\d"),
    ("setup repair", r"rebuffer\d|split\d|remap\d|clone\d"),
    ("slew, load and wire repair", r"load_slew\d|wire\d|max_cap\d|max_length\d|antbuf\d|antload\d"),
    ("port buffers", r"input\d|output\d|port_buffer\d"),
    (SPARE_CELLS, SPARE_NAME.pattern),
    ("synthesized", r"u_|_\d+_$|\\?_\d+_"),
]


def classify(name):
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return None


def main():
    if len(sys.argv) != 2:
        print("usage: cell_classes.py FINAL.def")
        sys.exit(2)
    counts = collections.Counter()
    unknown = collections.Counter()
    inside = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            if master.startswith("sky130_sram_"):
                counts["SRAM macros"] += 1
                continue
            label = classify(name)
            if label is None:
                unknown[re.sub(r"\d+", "N", name)[:40]] += 1
            else:
                counts[label] += 1
    if not counts:
        print("cell_classes: FAIL no components read")
        sys.exit(1)

    placed = sum(count for label, count in counts.items() if label not in ("fill and decap", "taps", "SRAM macros"))
    for label, _ in CLASSES + [("SRAM macros", None)]:
        print(f"cell_classes: {label:36s} {counts[label]:8d}")
    print(f"cell_classes: {'placed cells (no fill, taps, macros)':36s} {placed + sum(unknown.values()):8d}")
    print(f"cell_classes: placed {placed + sum(unknown.values()):,} = {placed + sum(unknown.values()) - counts[SPARE_CELLS]:,} "
          f"+ {counts[SPARE_CELLS]:,} spares")
    if unknown:
        for pattern, count in unknown.most_common(10):
            print(f"cell_classes: unknown name {pattern} {count}")
        print("cell_classes: FAIL cells of no class")
        sys.exit(1)


if __name__ == "__main__":
    main()
