#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# a window holds the shapes that touch it, so long rails and straps reach past it, while vias stay within
# a cut of its edge; the window is the tile that overlaps its vias most
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
WINDOW_UM = 10.0


def die_box(gds):
    layout = db.Layout()
    layout.read(gds)
    return layout.top_cell().dbbox()


def window_extent(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extent = db.DBox()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            extent += region.bbox().to_dtype(layout.dbu)
    return None if extent.empty() else extent


def best_tile(low, high, size, count):
    overlaps = [min(high, (index + 1) * size) - max(low, index * size) for index in range(count)]
    return max(range(count), key=lambda index: overlaps[index])


def main():
    parser = argparse.ArgumentParser(description="Share of a die's DRC windows drawn by sign-off runs.")
    parser.add_argument("--gds", required=True, help="the level's GDS, for its die")
    parser.add_argument("--outline", help="DEF whose DIEAREA polygon tells which windows hold layout")
    parser.add_argument("--lists", help="folder to write each run's located windows to, one file a run")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, or window lists written before")
    args = parser.parse_args()

    die = die_box(args.gds)
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    width = die.width() / columns
    height = die.height() / rows

    inside = None
    if args.outline:
        text = open(args.outline).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text).group(1)
        corners = [db.DPoint(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
        if len(corners) == 2:
            corners = [corners[0], db.DPoint(corners[1].x, corners[0].y), corners[1], db.DPoint(corners[0].x, corners[1].y)]
        polygon = db.DPolygon(corners)
        inside = set()
        for column in range(columns):
            for row in range(rows):
                centre = db.DPoint(die.left + (column + 0.5) * width, die.bottom + (row + 0.5) * height)
                if polygon.inside(centre):
                    inside.add((column, row))

    drawn = set()
    status = 0
    for folder in args.runs:
        # a list kept from an earlier count stands for a run whose window files are gone
        if os.path.isfile(folder):
            windows = set()
            for line in open(folder):
                if line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 2 or not all(field.isdigit() for field in fields):
                    print("%s: unparsed line %r" % (folder, line.rstrip()))
                    return 1
                windows.add((int(fields[0]), int(fields[1])))
            drawn |= windows
            print("%s: %d windows listed" % (folder, len(windows)))
            continue
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print("%s: no window GDS" % folder)
            status = 1
            continue
        windows = set()
        unplaced = 0
        for path in paths:
            extent = window_extent(path)
            # a window without a via cannot be located, and is not counted as drawn
            if extent is None:
                unplaced += 1
                continue
            column = best_tile(extent.left - die.left, extent.right - die.left, width, columns)
            row = best_tile(extent.bottom - die.bottom, extent.top - die.bottom, height, rows)
            windows.add((column, row))
        if len(windows) != len(paths) - unplaced:
            print("%s: %d window files fall on %d windows" % (folder, len(paths) - unplaced, len(windows)))
            status = 1
        drawn |= windows
        print("%s: %d windows located, %d without a via" % (folder, len(windows), unplaced))
        if args.lists:
            os.makedirs(args.lists, exist_ok=True)
            name = os.path.basename(os.path.dirname(os.path.normpath(folder))) + ".txt"
            with open(os.path.join(args.lists, name), "w") as listed:
                listed.write("# windows of %s located by scripts/drc_windows.py, as column and row of %.3f x %.3f um\n"
                             % (os.path.normpath(folder), width, height))
                for column, row in sorted(windows):
                    listed.write("%d %d\n" % (column, row))

    total = columns * rows
    print("die %.3f x %.3f um: %d x %d windows of %.3f x %.3f um" % (die.width(), die.height(), columns, rows, width, height))
    print("drawn %d of %d windows (%.1f%%)" % (len(drawn), total, 100.0 * len(drawn) / total))
    if inside is not None:
        covered = len(drawn & inside)
        print("drawn %d of the %d windows inside the outline (%.1f%%)" % (covered, len(inside), 100.0 * covered / len(inside)))
    return status


if __name__ == "__main__":
    sys.exit(main())
