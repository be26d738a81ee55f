"""Result line of scripts/v0_m1.drc from its log and marker database.

python3 scripts/v0_m1_result.py LOG REPORT.lyrdb
Prints 'v0_m1: PASS, ...' or 'v0_m1: FAIL, ...' and exits 1 on a failure:
markers in the report, a missing or unreadable report or log, or a log that
gives no count of V0 shapes or a count of zero (the check read nothing).
"""
import re
import sys
import xml.etree.ElementTree as ElementTree


def main(log_path, report_path):
    try:
        with open(log_path, encoding="utf-8") as log:
            text = log.read()
    except OSError as error:
        print(f"v0_m1: FAIL, no readable log ({error})")
        return 1
    found = re.search(r"^v0_m1_count: (\d+) V0 in the layout$", text, re.MULTILINE)
    if not found:
        print("v0_m1: FAIL, the log gives no count of V0 shapes: the check did not run")
        return 1
    vias = int(found.group(1))
    if vias == 0:
        print("v0_m1: FAIL, the layout holds no V0: the check read nothing")
        return 1
    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"v0_m1: FAIL, no readable report ({error})")
        return 1
    markers = 0
    places = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'\"")
        if category != "V0.M1.AUX.3":
            print(f"v0_m1: FAIL, unknown category {category!r} in the report")
            return 1
        markers += 1
        if len(places) < 5:
            places.append((item.findtext("values/value") or "").strip())
    if markers:
        print(f"v0_m1: FAIL, {markers} markers among {vias} V0 shapes, first: {'; '.join(places)}")
        return 1
    print(f"v0_m1: PASS, no marker among {vias} V0 shapes over the whole die")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("v0_m1: FAIL, usage: v0_m1_result.py LOG REPORT")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
