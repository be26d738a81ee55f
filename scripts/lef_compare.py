#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of the block.

Usage: lef_compare.py REFERENCE.lef NEW.lef
Prints one line 'lef_compare: pass, ...' or 'lef_compare: FAIL, ...' and
exits 1 on any difference or on a file that cannot be read.
"""
import re
import sys


def fail(text):
    print(f"lef_compare: FAIL, {text}")
    sys.exit(1)


def read_macro(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if line.startswith("MACRO "):
            if in_macro:
                fail(f"{path} holds more than one macro")
            in_macro = True
            continue
        if not in_macro:
            continue
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}:{number}: unparsed SIZE line")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{path}:{number}: unparsed RECT line")
            pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 4) for value in words[1:]))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "OBS":
            pin = None
    if size is None:
        fail(f"{path} has no macro SIZE")
    if not pins:
        fail(f"{path} has no pins")
    return size, pins


reference_size, reference = read_macro(sys.argv[1])
new_size, new = read_macro(sys.argv[2])
faults = []
if reference_size != new_size:
    faults.append(f"size {new_size[0]} by {new_size[1]} against {reference_size[0]} by {reference_size[1]}")
for name in sorted(set(reference) | set(new)):
    if name not in new:
        faults.append(f"pin {name} missing")
        continue
    if name not in reference:
        faults.append(f"pin {name} added")
        continue
    for key in ("direction", "use"):
        if reference[name][key] != new[name][key]:
            faults.append(f"pin {name} {key} {new[name][key]} against {reference[name][key]}")
    if sorted(reference[name]["shapes"]) != sorted(new[name]["shapes"]):
        faults.append(f"pin {name} shapes differ ({len(new[name]['shapes'])} against {len(reference[name]['shapes'])})")
supplies = [name for name in reference if reference[name]["use"] in ("POWER", "GROUND")]
shapes = sum(len(pin["shapes"]) for pin in reference.values())
if faults:
    fail(f"{len(faults)} differences: " + "; ".join(faults[:10]))
print(f"lef_compare: pass, size {new_size[0]} by {new_size[1]}, {len(new)} pins with {shapes} shapes equal, "
      f"supplies {' '.join(sorted(supplies))} included")
