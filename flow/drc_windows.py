#!/usr/bin/env python3
"""Lists the die windows that each sign-off DRC folder checked, and their union."""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True)
parser.add_argument("--window", type=float, default=10.0, help="largest window edge in um")
args = parser.parse_args()

# GRID
# The die is cut into equal windows no larger than the given edge.
columns = math.ceil(args.die[0] / args.window - 1e-9)
rows = math.ceil(args.die[1] / args.window - 1e-9)
width = args.die[0] / columns
height = args.die[1] / rows
boundary = db.LayerInfo(235, 0)

# WINDOWS
# Each window's layout keeps the die boundary, the supply shapes over the whole die, the cells and
# wires that reach into the window, and the cut shapes in it and in a margin of about 0.6 um. Of
# the layers whose extent is about one window, the smallest names the window by its centre.
covered = set()
for folder in args.folders:
    layouts = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
    if not layouts:
        sys.exit(f"drc_windows: no window layouts in {folder}")
    found = []
    for name in layouts:
        log = name[:-4] + ".log"
        if not os.path.exists(log) or "DECK FINISHED" not in open(log).read():
            sys.exit(f"drc_windows: {log} does not show a finished deck")
        layout = db.Layout()
        layout.read(name)
        extent = None
        top = layout.top_cell()
        for index in layout.layer_indexes():
            if layout.get_info(index).is_equivalent(boundary):
                continue
            box = top.bbox_per_layer(index).to_dtype(layout.dbu)
            if box.empty() or not (0.5 * width < box.width() < 1.3 * width and 0.5 * height < box.height() < 1.3 * height):
                continue
            if extent is None or box.area() < extent.area():
                extent = box
        if extent is None:
            sys.exit(f"drc_windows: {name} has no layer of about one window")
        centre = extent.center()
        column = min(int(centre.x // width), columns - 1)
        row = min(int(centre.y // height), rows - 1)
        found.append((column, row))
    if len(set(found)) != len(found):
        sys.exit(f"drc_windows: {folder} maps two layouts to one window")
    covered.update(found)
    print(f"{folder}: {len(found)} windows: " + " ".join(f"{column},{row}" for column, row in sorted(found)))

print(f"union: {len(covered)} of {columns * rows} windows ({columns} x {rows} of {width:.3f} x {height:.3f} um)")
missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - covered)
print("not checked: " + (" ".join(f"{column},{row}" for column, row in missing) if missing else "none"))
