#!/usr/bin/env python3
# ==============================================================================
# masks.py: masks that the metal revision changes
# ==============================================================================

import re
import sys

START, FINAL = sys.argv[1:3]

# Cut layers of the kit's vias by the metals that they join
CUTS = {("li1", "met1"): "mcon", ("met1", "met2"): "via", ("met2", "met3"): "via2",
        ("met3", "met4"): "via3", ("met4", "met5"): "via4"}


def fail(text):
    print(f"masks: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"no file {path}")
    vias = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        layers = set(re.findall(r"\b(li1|met\d)\b", body))
        vias[name] = layers
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for line in section.group(1).split(";"):
        line = " ".join(line.split())
        if line.startswith("- "):
            components[line.split()[1]] = line
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"no NETS in {path}")
    for block in re.split(r"\n\s*- ", section.group(1)):
        block = block.strip()
        if block:
            nets[block.split()[0]] = " ".join(block.split())
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    return vias, components, nets, special.group(1) if special else ""


def layers_of(route, vias):
    found = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(li1|met\d)\b", route))
    for name in re.findall(r"\)\s+([A-Za-z]\w*)", route):
        metals = vias.get(name)
        if metals is None:
            match = re.match(r"(L1M1|M1M2|M2M3|M3M4|M4M5)_", name)
            metals = {"L1M1": {"li1", "met1"}, "M1M2": {"met1", "met2"}, "M2M3": {"met2", "met3"},
                      "M3M4": {"met3", "met4"}, "M4M5": {"met4", "met5"}}.get(match.group(1)) if match else None
        if metals is None:
            continue
        ordered = sorted(metals, key=lambda layer: (layer != "li1", layer))
        if len(ordered) == 2 and tuple(ordered) in CUTS:
            found.add(CUTS[tuple(ordered)])
    return found


start_vias, start_cells, start_nets, start_special = read(START)
final_vias, final_cells, final_nets, final_special = read(FINAL)

cells_changed = [name for name in set(start_cells) | set(final_cells) if start_cells.get(name) != final_cells.get(name)]
if cells_changed:
    fail(f"{len(cells_changed)} components differ, first {sorted(cells_changed)[0]}")
if start_special != final_special:
    fail("special nets (supply wiring) differ")

changed = [name for name in set(start_nets) | set(final_nets) if start_nets.get(name) != final_nets.get(name)]
masks = set()
for name in changed:
    masks |= layers_of(start_nets.get(name, ""), start_vias)
    masks |= layers_of(final_nets.get(name, ""), final_vias)
order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
print(f"masks: {len(final_cells)} components and the supply wiring unchanged")
print(f"masks: {len(changed)} nets changed, their wiring on {', '.join(layer for layer in order if layer in masks)}")
print(f"masks: unchanged among the routing masks: {', '.join(layer for layer in order if layer not in masks)}")
