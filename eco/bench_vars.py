#!/usr/bin/env python3
"""Print make variables that point the testbench rules at a patched copy.

Usage: bench_vars.py COPY_DIR BENCH_DIR
Each line is a quoted VAR=value word for the shell to pass to make.
"""
import json
import shlex
import sys

copy, bench_dir = sys.argv[1].rstrip("/"), sys.argv[2]
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)
bench = design["bench"]
runs = " ".join(p.lstrip("+").replace(" +", ",") for p in bench["plusargs"])
probe = f"{copy}/tb/amo_event_probe.sv"
variables = {
    "BENCH_DIR": bench_dir,
    "BENCH_RTL": " ".join(design["files"]),
    "BENCH_NETLIST_FILES": " ".join(bench["files"]),
    "BENCH_FILES": " ".join(bench["files"] + [probe]),
    "BENCH_PROBE": probe,
    "BENCH_INC": " ".join(bench["inc"]),
    "BENCH_RUNS": runs,
    "BENCH_CASES": " ".join(sorted(__import__("glob").glob(f"{copy}/tests/cases/*.svh"))),
    "BENCH_BINARY": f"{bench_dir}/obj/V{bench['top']}",
}
print(" ".join(shlex.quote(f"{name}={value}") for name, value in variables.items()))
