#!/usr/bin/env python3
"""Result of the latency check from a workload log.

Usage: latency_result.py LOG BOUND
Fails when a line it needs is missing, when the run did not pass, when the
bound's assertion fired, or when the full-load figure is over the bound.
"""
import re
import sys

log_path, bound = sys.argv[1], int(sys.argv[2])
try:
    lines = open(log_path).read().splitlines()
except OSError as error:
    print(f"latency: FAIL, no log ({error})")
    sys.exit(1)

full_load = None
probe = None
fired = 0
for line in lines:
    match = re.match(r"FIGURE owned_latency_events_cycles (\d+)$", line)
    if match:
        full_load = int(match.group(1))
    match = re.match(r"event probe: (\d+) owned-line requests under the conditions of the 10-cycle bound, worst (\d+) cycles", line)
    if match:
        probe = (int(match.group(1)), int(match.group(2)))
    if "over the bound of" in line:
        fired += 1
verdict = [line for line in lines if not line.startswith("- ")]
last = verdict[-1] if verdict else ""

problems = []
if full_load is None:
    problems.append("no full-load figure in the log")
if probe is None:
    problems.append("no event probe summary in the log")
if fired:
    problems.append(f"the bound's assertion fired {fired} times")
if full_load is not None and full_load > bound:
    problems.append(f"full-load phase worst {full_load} cycles, over the bound of {bound}")
if last != "BENCH PASS" and not last.startswith("BENCH FAIL"):
    problems.append("the run ended without a verdict")
elif last != "BENCH PASS" and not fired:
    problems.append(f"the workload run failed ({last})")

figures = f"full-load phase worst {full_load} cycles" if full_load is not None else "full-load phase not measured"
if probe is not None:
    figures += f", {probe[0]} requests under the bound's conditions in the run, worst {probe[1]} cycles"
if problems:
    print(f"latency: FAIL, {figures} (bound {bound}): " + "; ".join(problems))
    sys.exit(1)
print(f"latency: pass, {figures} (bound {bound})")
