import argparse
import fnmatch
import os
import sys
import tkinter

import klayout.db as db

# SETTINGS
# The LEF list and the platform come from the flow's own settings, so that the layout is read
# with exactly the views it was made with.
tcl = tkinter.Tcl()
tcl.eval("source flow/settings.tcl")
platform_dir = tcl.getvar("platform_dir")
lef_files = tcl.splitlist(tcl.getvar("lef_files"))
top = tcl.getvar("top")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The kit has no layout for the SRAMs. They stay empty cells, which sign-off takes as black boxes.
empty_allowed = ["fakeram*"]
cell_gds = sorted(
    os.path.join(platform_dir, "gds", name)
    for name in os.listdir(os.path.join(platform_dir, "gds"))
    if name.endswith(".gds")
)

# CELL LAYOUTS
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# DEF
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's folder,
# so they are replaced by full paths, or the routed vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
load_options = technology.load_layout_options
config = load_options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = libraries

layout = db.Layout()
layout.read(args.def_file, load_options)

# CHECKS
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    sys.exit(f"gds: expected the single top cell {top}, found {top_cells}")

used = set()
for instance in layout.top_cell().each_inst():
    used.add(instance.cell.name)
problems = []
empty = []
for name in sorted(used):
    cell = layout.cell(name)
    if not cell.bbox().empty():
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in empty_allowed):
        empty.append(name)
    else:
        problems.append(name)
if problems:
    sys.exit(f"gds: no layout for {', '.join(problems)}")
print(f"gds: {len(used)} cell types placed, left empty: {', '.join(empty) or 'none'}")

# WRITE
save_options = technology.save_layout_options
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.gds2_libname = top
layout.write(args.out, save_options)
print(f"gds: wrote {args.out}, {layout.top_cell().dbbox()} um")
