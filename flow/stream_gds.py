import pya

# KLayout passes these with -rd.
design = globals()["def_file"]
output = globals()["gds_file"]
cell_files = globals()["cell_gds"].split()
technology = pya.Technology()
technology.load(globals()["lyt_file"])
blank = globals().get("blank_cells", "").split()

# DESIGN
# The technology file names the LEF files by absolute path, so the DEF can be
# read from any folder without losing its vias.
layout = pya.Layout()
layout.read(design, technology.load_layout_options)
top = layout.top_cell()

# CELL LAYOUTS
# Each kit cell replaces the abstract that the LEF gave it.
drawn = set()
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    names = pya.Layout()
    names.read(path)
    drawn.update(cell.name for cell in names.each_cell())
    layout.read(path, options)

# Every placed cell needs its layout, but for the blank ones. Vias are cells
# of the DEF's own.
used = {layout.cell(index).name for index in top.called_cells()}
used = {name for name in used if not name.startswith("VIA")}
missing = sorted(name for name in used - drawn if name not in blank)
if missing:
    raise RuntimeError(f"stream_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Cells of the kit files that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(output)
print(f"stream_gds: {output}, {len(used)} cells, {len(used & drawn)} from the kit's layouts")
