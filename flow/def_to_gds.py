# Run as: klayout -zz -r flow/def_to_gds.py -rd design=IN.def -rd gds=OUT.gds -rd tech=KIT.lyt
#         -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..." -rd allow_empty=REGEXP
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)

# the LEF files are named in full, so the DEF's folder does not matter
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(design, options)
top = layout.top_cell()

masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

library = pya.Layout()
for path in cells.split():
    library.read(path)

# every cell drawn from its LEF takes the kit's layout; only the memories, which have none, keep
# their LEF view
empty = re.compile(allow_empty)
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    if library.has_cell(cell.name):
        cell.clear()
        cell.copy_tree(library.cell(cell.name))
    elif empty.fullmatch(cell.name) is None:
        missing.append(cell.name)

if missing:
    print(f"def_to_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

layout.write(gds)
print(f"def_to_gds: {top.name} written to {gds}")
