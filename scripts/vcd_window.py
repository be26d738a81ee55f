#!/usr/bin/env python3
import re
import sys

WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "load": ("load_start_ns", "load_end_ns")}


def fail(text):
    print(f"power: FAIL, {text}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    try:
        for line in open(path):
            match = re.match(r"FIGURE (\w+) (-?[0-9.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    windows = []
    for name, (start, end) in WINDOWS.items():
        if start not in figures or end not in figures:
            fail(f"{path} prints no FIGURE {start} and {end}")
        if figures[end] - figures[start] < 100.0:
            fail(f"{name} window {figures[start]:.0f} to {figures[end]:.0f} ns is under 100 ns")
        windows.append((name, figures[start], figures[end]))
    return sorted(windows, key=lambda window: window[1])


# one VCD for each window, starting from the values held at its start and
# with its times counted from there
def cut(vcd_path, scope, windows, prefix):
    scale = {b"1 ps": 1e-3, b"1ps": 1e-3, b"1 ns": 1.0, b"1ns": 1.0, b"10 ps": 1e-2, b"100 ps": 1e-1}
    header = []
    kept = set()
    scopes = []
    last = {}
    pending = list(windows)
    active = None
    out = None
    unit = None
    time = 0
    try:
        source = open(vcd_path, "rb")
    except OSError as error:
        fail(f"cannot read {vcd_path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if line.startswith(b"$timescale"):
                header.append(line)
                text = line[len(b"$timescale"):].replace(b"$end", b"").strip()
                if not text:
                    text = next(source).strip()
                    header.append(text + b"\n")
                unit = scale.get(text)
                if unit is None:
                    fail(f"unknown timescale {text.decode()}")
            elif line.startswith(b"$scope"):
                scopes.append(words[2].decode())
                if scopes[:len(scope)] == scope[:len(scopes)]:
                    header.append(line)
            elif line.startswith(b"$upscope"):
                if scopes[:len(scope)] == scope[:len(scopes)]:
                    header.append(line)
                scopes.pop()
            elif line.startswith(b"$var"):
                if scopes[:len(scope)] == scope and words[1] in (b"wire", b"reg", b"logic"):
                    header.append(line)
                    kept.add(words[3])
            elif line.startswith(b"$enddefinitions"):
                header.append(line)
                break
        if unit is None:
            fail(f"{vcd_path} has no timescale")
        if not kept:
            fail(f"{vcd_path} has no signals under {'.'.join(scope)}")

        for line in source:
            first = line[:1]
            if first == b"#":
                time = int(line[1:]) * unit
                if active and time > active[2]:
                    out.write(b"#%d\n" % round((active[2] - active[1]) / unit))
                    out.close()
                    print(f"window {active[0]}: {active[1]:.0f} to {active[2]:.0f} ns")
                    active = None
                    if not pending:
                        return
                if not active and pending and time > pending[0][1]:
                    active = pending.pop(0)
                    out = open(f"{prefix}{active[0]}.vcd", "wb")
                    out.writelines(header)
                    out.write(b"#0\n$dumpvars\n")
                    out.writelines(last.values())
                    out.write(b"$end\n")
                if active:
                    out.write(b"#%d\n" % round((time - active[1]) / unit))
                continue
            if first == b"$" or not line.strip():
                continue
            if first in b"br":
                code = line.split()[1]
            else:
                code = line[1:].rstrip()
            if code not in kept:
                continue
            last[code] = line
            if active:
                out.write(line)
    if active:
        fail(f"the dump ends at {time:.0f} ns, inside the {active[0]} window")
    if pending:
        fail(f"the dump ends at {time:.0f} ns, before the {pending[0][0]} window")


def main():
    if len(sys.argv) != 5:
        fail("usage: vcd_window.py DUMP SCOPE LOG PREFIX")
    vcd_path, scope, log_path, prefix = sys.argv[1:]
    cut(vcd_path, scope.split("."), read_figures(log_path), prefix)


if __name__ == "__main__":
    main()
