#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's sign-off configuration.

Usage: frozen_except.py CONFIG REMOVED ADDED
REMOVED and ADDED are the ECO stage's lists of removed and added cells
(name and master a line). The release's cells that the patch swept, and the
registers that it added, are written into CONFIG's except list between its
marker comments; every other line of CONFIG is kept.
"""
import re
import sys

config, removed_file, added_file = sys.argv[1:4]


def names(path, registers_only=False):
    result = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if registers_only and not re.match(r"(SDF|DFF)", fields[1]):
            continue
        result.append(fields[0])
    return sorted(set(result))


removed = names(removed_file)
added = names(added_file, registers_only=True)
if not removed or not added:
    sys.exit("frozen_except: an empty list of removed or added cells")

text = open(config).read()
begin = "# except list, written by eco/frozen_except.py from the ECO stage's cell lists\n"
end = "# end of the except list\n"
if text.count(begin) != 1 or text.count(end) != 1:
    sys.exit("frozen_except: the configuration lacks its marker comments")


# names keep the layout's escapes, so they go in literal strings
def quoted(items):
    return "".join(f"  '{name}',\n" for name in items)


block = (begin + f"# {len(removed)} release cells that the patch swept, {len(added)} registers that it added\n"
         + "except = [\n" + quoted(removed) + quoted(added) + "]\n" + end)
head, rest = text.split(begin)
_, tail = rest.split(end)
open(config, "w").write(head + block + tail)
print(f"frozen_except: {len(removed)} removed cells and {len(added)} added registers written")
