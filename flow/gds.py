# klayout -b -r flow/gds.py -rd def_file=... -rd lefs="..." -rd gds_files="..." -rd top=... -rd out=...
# -rd allow_empty=REGEX for macros that have no layout
import re
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# cells from the DEF are abstracts; their layouts come from the GDS files
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    raise SystemExit(1)
result.write(out)
print(f"wrote {out}")
