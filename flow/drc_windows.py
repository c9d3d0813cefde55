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
parser.add_argument("--def", dest="def_file", help="placed DEF, to tell which windows lie over a macro")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes")
parser.add_argument("--changed", help="mask list report; every window that holds a changed shape must be checked")
parser.add_argument("--cut-only", action="store_true",
                    help="list the windows a draw has cut, finished or not, to choose seeds; never a DRC result")
args = parser.parse_args()

# GRID
# The die is cut into equal windows no larger than the given edge.
columns = math.ceil(args.die[0] / args.window - 1e-9)
rows = math.ceil(args.die[1] / args.window - 1e-9)
width_of_window = args.die[0] / columns
height_of_window = args.die[1] / rows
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
        if not args.cut_only and (not os.path.exists(log) or "DECK FINISHED" not in open(log).read()):
            sys.exit(f"drc_windows: {log} does not show a finished deck")
        layout = db.Layout()
        layout.read(name)
        extent = None
        top = layout.top_cell()
        for index in layout.layer_indexes():
            if layout.get_info(index).is_equivalent(boundary):
                continue
            box = top.bbox_per_layer(index).to_dtype(layout.dbu)
            if box.empty() or not (0.5 * width_of_window < box.width() < 1.3 * width_of_window and 0.5 * height_of_window < box.height() < 1.3 * height_of_window):
                continue
            if extent is None or box.area() < extent.area():
                extent = box
        if extent is None:
            sys.exit(f"drc_windows: {name} has no layer of about one window")
        centre = extent.center()
        column = min(int(centre.x // width_of_window), columns - 1)
        row = min(int(centre.y // height_of_window), rows - 1)
        found.append((column, row))
    if len(set(found)) != len(found):
        sys.exit(f"drc_windows: {folder} maps two layouts to one window")
    covered.update(found)
    print(f"{folder}: {len(found)} windows: " + " ".join(f"{column},{row}" for column, row in sorted(found)))

print(f"union: {len(covered)} of {columns * rows} windows ({columns} x {rows} of {width_of_window:.3f} x {height_of_window:.3f} um)")
missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - covered)
print("not checked: " + (" ".join(f"{column},{row}" for column, row in missing) if missing else "none"))

# MACROS
# A window that lies mostly over a macro holds only the upper metal over a black box.
if args.def_file and missing:
    sizes = {}
    for name in args.lef:
        macro = None
        for line in open(name):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    dbu = None
    boxes = []
    place = re.compile(r"^\s*-\s+\S+\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        match = place.match(line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"drc_windows: no macro of {', '.join(sorted(sizes))} placed in {args.def_file}")
    over = []
    for column, row in missing:
        x0, y0 = column * width_of_window, row * height_of_window
        x1, y1 = x0 + width_of_window, y0 + height_of_window
        area = sum(max(0.0, min(x1, b[2]) - max(x0, b[0])) * max(0.0, min(y1, b[3]) - max(y0, b[1])) for b in boxes)
        if area >= 0.5 * width_of_window * height_of_window:
            over.append((column, row))
    print(f"not checked, half or more over a macro: {len(over)}: " + " ".join(f"{column},{row}" for column, row in over))
    rest = [window for window in missing if window not in over]
    print(f"not checked, mostly cells: {len(rest)}: " + " ".join(f"{column},{row}" for column, row in rest))

# CHANGED SHAPES
# Every shape that the mask list names as added, removed or changed marks each window it touches,
# and each such window must be among the checked ones. A layer whose shapes the report lists only
# in part fails, since its other shapes could lie anywhere.
if args.changed:
    text = open(args.changed).read()
    changed = set()
    for block in re.split(r"\n(?=\S.*: differs)", text):
        counted = re.search(r"XOR: (\d+) polygons", block)
        if not counted:
            continue
        shapes = re.findall(r"^\s+(?:added|removed|changed)\s+\((-?[\d.]+),(-?[\d.]+);(-?[\d.]+),(-?[\d.]+)\) um", block, re.M)
        if len(shapes) < int(counted.group(1)):
            sys.exit(f"drc_windows: {block.splitlines()[0]} lists {len(shapes)} of {counted.group(1)} changed shapes")
        for x0, y0, x1, y1 in (tuple(map(float, shape)) for shape in shapes):
            for column in range(int(x0 // width_of_window), min(int(x1 // width_of_window), columns - 1) + 1):
                for row in range(int(y0 // height_of_window), min(int(y1 // height_of_window), rows - 1) + 1):
                    changed.add((column, row))
    if not changed and "masks: differ none" not in text:
        sys.exit(f"drc_windows: no changed shape read from {args.changed}")
    print(f"changed: {len(changed)} windows hold changed shapes: " + " ".join(f"{column},{row}" for column, row in sorted(changed)))
    unchecked = sorted(changed - covered)
    print("changed, not checked: " + (" ".join(f"{column},{row}" for column, row in unchecked) if unchecked else "none"))
    if unchecked:
        sys.exit(1)
