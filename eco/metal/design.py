#!/usr/bin/env python3
# ==============================================================================
# design.py: design file of the metal revision's patched copy
# ==============================================================================

import json
import os
import sys

base_path, source_dir, out_path = sys.argv[1:4]

with open(base_path) as handle:
    design = json.load(handle)


def moved(path):
    return f"{source_dir}/{path}"


# RTL, bench and model from the copy; spec, flow and clocks stay the base's
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]

for path in design["files"] + bench["files"] + [design["model"]]:
    if not os.path.isfile(path):
        sys.exit(f"design.py: {path} is missing from the patched copy")

with open(out_path + ".tmp", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
os.replace(out_path + ".tmp", out_path)
