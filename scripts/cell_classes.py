#!/usr/bin/env python3
# ==============================================================================
# cell_classes.py: placed cells of a layout by class
# ==============================================================================

import collections
import re
import sys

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
    if unknown:
        for pattern, count in unknown.most_common(10):
            print(f"cell_classes: unknown name {pattern} {count}")
        print("cell_classes: FAIL cells of no class")
        sys.exit(1)


if __name__ == "__main__":
    main()
