import re
import pya

# DESIGN
# The technology's own LEF paths count from the DEF's folder, so every LEF is named here
# in full; without them the routed vias drop out with only a warning.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")] + lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# Each cell drawn from its LEF is emptied and marked a ghost, so that the first layout of
# that name fills it and later ones (the lane's copies of the cells) leave it as it is.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

# EMPTY CELLS
errors = 0
allowed = re.compile(allow_empty)
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.ghost_cell:
        cell.ghost_cell = False
        if cell.is_empty():
            if allowed.match(cell.name):
                print("GDS %s has no layout, left empty" % cell.name)
            else:
                print("GDS error: %s has no layout" % cell.name)
                errors += 1

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print("GDS %s written, %d cells, %d errors" % (out, len(top.called_cells()) + 1, errors))
if errors:
    raise SystemExit(1)
