#!/usr/bin/env python3
import statistics
import sys
from pathlib import Path

FIGURES = ["slack", "raw", "cells", "delay", "launch", "capture", "endpoint", "launch_arrival",
           "capture_arrival", "clock_to_output", "hold", "uncertainty", "crpr", "skew", "nominal_skew",
           "ocv", "split", "launch_leaf", "capture_leaf", "launch_region", "capture_region", "common"]
NUMBERS = {"slack", "raw", "cells", "delay", "launch_arrival", "capture_arrival", "clock_to_output", "hold",
           "uncertainty", "crpr", "skew", "nominal_skew", "ocv", "endpoints", "feeding_cells", "delay_cells"}
TABLES = {
    "delay_cells.tsv": ["cell", "master", "class", "endpoint", "endpoints"],
    "endpoints.tsv": ["pin", "class", "load", "feeding_cells"] + FIGURES,
    "scan_links.tsv": ["capture_pin", "launch_pin", "delay_cells"] + FIGURES,
}
CLASSES = [
    ("scan", "scan input (SI) of the next flop in a chain"),
    ("data", "functional D input of a flop"),
    ("macro", "SRAM macro data, address and enable inputs"),
    ("port", "output ports"),
    ("other", "other logic"),
]
SPLITS = [
    ("same_leaf", "same clock leaf buffer"),
    ("same_region", "two leaves below one clock gate or tree"),
    ("cross_region", "two regions"),
    ("cross_clock", "two clocks"),
    ("none", "launched from an input port"),
]
TYPICAL = ["clock_to_output", "hold", "skew", "nominal_skew", "ocv", "delay", "slack", "raw"]


def fail(message):
    print(f"hold_classes: FAIL, {message}")
    sys.exit(1)


def read_table(folder, name):
    path = folder / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    lines = path.read_text().splitlines()
    columns = TABLES[name]
    if lines[0].split("\t") != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    if len(lines) < 2:
        fail(f"{path} has no rows")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        row = dict(zip(columns, fields))
        untimed = row.get("slack") == "-"
        for key in NUMBERS & row.keys():
            if untimed and key in FIGURES:
                continue
            try:
                row[key] = float(row[key])
            except ValueError:
                fail(f"{path}:{number}: {key} '{row[key]}' is not a number")
        rows.append(row)
    return rows


def median(rows, key):
    values = [row[key] for row in rows if row.get("slack") != "-"]
    return f"{statistics.median(values):.1f}" if values else "-"


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines)


def typical(rows):
    short = sum(row["raw"] < 0 for row in rows if row.get("slack") != "-")
    return [median(rows, key) for key in TYPICAL] + [short]


def main():
    if len(sys.argv) not in (2, 4):
        fail("usage: hold_classes.py FOLDER [SCAN_MOST ALL_BELOW]")
    folder = Path(sys.argv[1])
    cells = read_table(folder, "delay_cells.tsv")
    ends = read_table(folder, "endpoints.tsv")
    links = read_table(folder, "scan_links.tsv")

    known = {name for name, _ in CLASSES}
    for row in cells + ends:
        if row["class"] not in known:
            fail(f"delay cell or endpoint {row.get('cell', row.get('pin'))} has no class ({row['class']})")
    untimed = [row["pin"] for row in ends if row["slack"] == "-"]
    if untimed:
        fail(f"{len(untimed)} endpoints of delay cells have no hold path, first {untimed[0]}")
    splits = {name for name, _ in SPLITS}
    for row in links:
        if row["slack"] != "-" and row["split"] not in splits:
            fail(f"scan link {row['capture_pin']} has no split ({row['split']})")

    out = []
    body = []
    for name, label in CLASSES:
        body.append([label, sum(row["class"] == name for row in cells), sum(row["class"] == name for row in ends)])
    body.append(["all", len(cells), len(ends)])
    out += ["Delay cells by the load that their chain ends on", "", table(["Load", "Cells", "Endpoints"], body), ""]

    header = ["Class", "Split", "Endpoints"] + TYPICAL + ["raw<0"]
    body = []
    for name, _ in CLASSES:
        members = [row for row in ends if row["class"] == name]
        for split, _ in SPLITS:
            group = [row for row in members if row["split"] == split]
            if group:
                body.append([name, split, len(group)] + typical(group))
    out += ["Typical figures of the endpoints, medians in ps (raw: slack less the delay cells)", "",
            table(header, body), ""]

    body = []
    repaired_links = [row for row in links if row["delay_cells"] > 0]
    for split, label in SPLITS:
        every = [row for row in links if row["split"] == split]
        repaired = [row for row in repaired_links if row["split"] == split]
        body.append([label, len(every), len(repaired), int(sum(row["delay_cells"] for row in repaired))])
    body.append(["all", len(links), len(repaired_links), int(sum(row["delay_cells"] for row in repaired_links))])
    out += ["Scan links by where their clock paths part", "",
            table(["Split", "Links", "Repaired", "Delay cells"], body), ""]

    body = []
    for split, _ in SPLITS:
        for repaired in (True, False):
            group = [row for row in links if row["split"] == split and (row["delay_cells"] > 0) == repaired]
            if group:
                body.append([split, "yes" if repaired else "no", len(group)] + typical(group))
    out += ["Typical figures of the scan links, medians in ps", "",
            table(["Split", "Repaired", "Links"] + TYPICAL + ["raw<0"], body), ""]

    macros = {}
    for row in ends:
        if row["class"] == "macro":
            macros.setdefault(row["capture"], []).append(row)
    body = []
    for pin, group in sorted(macros.items()):
        body.append([pin, len(group), median(group, "hold"), median(group, "capture_arrival"),
                     median(group, "launch_arrival"), median(group, "nominal_skew"), median(group, "raw")])
    out += ["Macro clock pins against the flops that launch into them, medians in ps", "",
            table(["Clock pin", "Endpoints", "Hold", "Capture late", "Launch early", "Nominal skew", "Raw"], body), ""]

    groups = {}
    for row in ends:
        if row["class"] == "port":
            groups.setdefault(row["pin"].split("[")[0], []).append(row)
    body = [[name, len(group)] + typical(group) for name, group in sorted(groups.items())]
    out += ["Output ports, medians in ps", "", table(["Port", "Endpoints"] + TYPICAL + ["raw<0"], body), ""]

    groups = {}
    for row in ends:
        if row["split"] == "none":
            groups.setdefault((row["class"], row["launch"].split("[")[0]), []).append(row)
    body = [[name, port, len(group)] + typical(group) for (name, port), group in sorted(groups.items())]
    out += ["Endpoints launched from input ports, medians in ps", "",
            table(["Class", "Port", "Endpoints"] + TYPICAL + ["raw<0"], body), ""]

    text = "\n".join(out)
    (folder / "summary.txt").write_text(text + "\n")
    print(text)
    print(f"hold_classes: pass, {len(cells)} delay cells, {len(ends)} endpoints, {len(links)} scan links")

    # the release's targets: scan-link cells at most one bound, all cells below the other
    if len(sys.argv) == 4:
        scan_most, all_below = int(sys.argv[2]), int(sys.argv[3])
        scan_cells = int(sum(row["delay_cells"] for row in repaired_links))
        verdict = "pass" if scan_cells <= scan_most and len(cells) < all_below else "FAIL"
        print(f"hold_repair: {verdict}, {scan_cells} delay cells on scan links (at most {scan_most}), "
              f"{len(cells)} in all (below {all_below})")
        if verdict != "pass":
            sys.exit(1)


if __name__ == "__main__":
    main()
