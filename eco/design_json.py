#!/usr/bin/env python3
"""Rewrite the paths of a patched copy's design.json to point into the copy.

Usage: design_json.py COPY_DIR
The copy's design.json is read and written in place. The plan stays the
project's own document.
"""
import json
import sys

copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
with open(path) as handle:
    design = json.load(handle)


def inside(name):
    return f"{copy}/{name}"


design["files"] = [inside(name) for name in design["files"]]
design["inc"] = [inside(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [inside(name) for name in bench["files"]]
bench["inc"] = [inside(name) for name in bench["inc"]]
design["model"] = inside(design["model"])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
