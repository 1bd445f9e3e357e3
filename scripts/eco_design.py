#!/usr/bin/env python3
"""Design file of an ECO's patched sources with its paths counted from the project's root:
eco_design.py DESIGN_JSON PREFIX OUT_JSON"""
import json
import sys

design_path, prefix, out_path = sys.argv[1:4]
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
