# klayout -zz -r merge_gds.py -rd def_file=D -rd lefs=A,B -rd gds=A,B -rd tech_file=T -rd empty=REGEX -rd out=O
import re
import sys
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_layout_files = gds.split(",")
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells with no layout of their own stay empty, as black boxes; any other
# cell that kept only its abstract stops the merge.
allowed = re.compile(empty)
drawn = set()
for name in gds.split(","):
    other = pya.Layout()
    other.read(name)
    drawn.update(cell.name for cell in other.each_cell())
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    name = re.sub(r"\$\d+$", "", cell.name)
    if name in drawn or cell.name.startswith("VIA") or "_VIA" in cell.name or cell.name.startswith("via"):
        continue
    if allowed.fullmatch(name):
        cell.clear_shapes()
        continue
    if cell.is_library_cell() or cell.child_cells() > 0:
        continue
    missing.append(cell.name)
if missing:
    print("merge: no layout for " + " ".join(sorted(set(missing))[:20]))
    sys.exit(1)

layout.write(out)
print(f"merge: wrote {out} with {top.child_cells()} cells under {top.name}")
