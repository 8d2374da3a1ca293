import fnmatch
import os
import sys

import pya

settings = {key: globals().get(key, "") for key in ("def_file", "out", "lyt", "lefs", "gds", "black_boxes")}
missing = [key for key in ("def_file", "out", "lyt", "lefs", "gds") if not settings[key]]
if missing:
    sys.exit("merge_gds: missing " + ", ".join(missing))

tech = pya.Technology()
tech.load(settings["lyt"])
options = tech.load_layout_options
config = options.lefdef_config

# absolute LEF paths, because the technology's own are taken from the DEF's folder and a miss drops the vias quietly
config.lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
for path in config.lef_files:
    if not os.path.isfile(path):
        sys.exit("merge_gds: no LEF " + path)

# every macro becomes an empty cell, to be filled from the cell GDS below
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.top_cell()

# an empty cell stands for the layout that a file below brings, and a cell that is filled keeps its first
# layout, so the kit's cells inside a hardened block are not laid twice
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in settings["gds"].split():
    for cell in layout.each_cell():
        if cell.is_empty():
            cell.ghost_cell = True
    layout.read(path, gds_options)

black_boxes = settings["black_boxes"].split()
for cell in layout.each_cell():
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
        cell.clear()
        cell.ghost_cell = False

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.is_empty() and not cell.is_ghost_cell():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
        continue
    empty.append(cell.name)
if empty:
    sys.exit("merge_gds: no layout for " + " ".join(sorted(empty)))

# cells of the kit's files that the block does not use
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(settings["out"])
print("merge_gds: wrote %s with top cell %s" % (settings["out"], top.name))
