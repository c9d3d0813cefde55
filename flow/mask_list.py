#!/usr/bin/env python3
import argparse
import collections
import filecmp
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The flat XOR runs in tiles of this size. Of 10, 20, 40 and 60 um, 20 um was the fastest on
# the block with four threads.
TILE_UM = 20.0
LISTED = 20
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
LEFDEF_PURPOSES = {"": "drawing", "PIN": "pin", "LABEL": "label"}

report_lines = []


def say(line=""):
    report_lines.append(line)


def write_report():
    with open(args.report, "w") as report:
        report.write("\n".join(report_lines) + "\n")


def fail(message):
    say(f"FAIL mask_list: {message}")
    write_report()
    print(f"FAIL mask_list: {message}")
    sys.exit(1)


# LAYER NAMES
def lyp_names(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read layer properties {path} ({error})")
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").split()
        if not source or not text:
            continue
        if len(text) > 1 and text[-1].lower() in PURPOSES:
            name = ("_".join(text[:-1]), text[-1].lower())
        else:
            name = ("_".join(text), "")
        names.setdefault((int(source.group(1)), int(source.group(2))), name)


def lyt_names(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read technology {path} ({error})")

    # The technology names its layer properties file next to itself.
    properties = root.findtext("layer-properties_file")
    if properties:
        lyp_names(os.path.join(os.path.dirname(path), properties), names)

    for layer_map in root.iter("layer-map"):
        for match in re.finditer(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            base, _, suffix = match.group(1).partition(".")
            purpose = LEFDEF_PURPOSES.get(suffix, suffix.lower())
            names.setdefault((int(match.group(2)), int(match.group(3))), (base, purpose))


def read_names():
    names = {}
    for path in args.layers:
        if path.endswith(".lyt"):
            lyt_names(path, names)
        elif path.endswith(".lyp"):
            lyp_names(path, names)
        else:
            fail(f"{path} is neither a .lyt nor a .lyp file")
    for item in args.name:
        match = re.fullmatch(r"(\d+)/(\d+)=(\w+)", item)
        if not match:
            fail(f"--name {item} is not LAYER/DATATYPE=NAME")
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), "")
    if not names:
        fail("the layer files name no layer")
    return names


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def label(key):
    name, purpose = names[key]
    return f"{name} {purpose} {key[0]}/{key[1]}" if purpose else f"{name} {key[0]}/{key[1]}"


# READING
def read_layout(path, side):
    if not os.path.isfile(path):
        fail(f"cannot read {side} {path} (no such file)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {side} {path} ({str(error).splitlines()[0]})")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{side} has no cell {args.top}, its top cells are {', '.join(c.name for c in layout.top_cells()) or 'none'}")
    others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
    if not top.is_top() or others:
        fail(f"{side} has top cells other than {args.top}: {', '.join(others) or 'none'}")
    return layout, top


# Every cell placed under the top, with the number of its flat placements.
def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.cell_inst.size()
    return counts


def drawn(layout, counts, index):
    polygons = 0
    texts = 0
    area = 0
    if index is None:
        return polygons, texts, area
    for cell_index, count in counts.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        region.merged_semantics = False
        polygons += count * region.count()
        area += count * region.area()
        texts += count * db.Texts(shapes).count()
    return polygons, texts, area * layout.dbu ** 2


# Texts are compared as klayout prints them, which is twice as fast as hashing Text objects on
# the M1 pin layer. A label holding ';' splits alike on both sides, so it is still compared.
def texts_of(layout, top, index):
    if index is None:
        return collections.Counter()
    texts = db.Texts(db.RecursiveShapeIterator(layout, top, index))
    if texts.is_empty():
        return collections.Counter()
    return collections.Counter(texts.to_s(texts.count() + 1).split(";"))


def text_place(text):
    match = re.match(r"\('(.*)',(\w+) (-?\d+),(-?\d+)\)", text)
    if not match:
        return text
    return f"'{match.group(1)}' {match.group(2)} at {int(match.group(3)) * dbu:.4f},{int(match.group(4)) * dbu:.4f} um"


def input_of(side, index):
    layout, top = side
    if index is None:
        return db.Region()
    return db.RecursiveShapeIterator(layout, top, index)


def um_box(box):
    return str(box.to_dtype(dbu))


# Tells whether an XOR polygon was on the before side, the after side or both.
def change_kind(polygon, key):
    piece = db.Region(polygon)
    found = []
    for side, indexes in ((before, before_index), (after, after_index)):
        layout, top = side
        index = indexes.get(key)
        local = db.Region()
        if index is not None:
            local = db.Region(db.RecursiveShapeIterator(layout, top, index, polygon.bbox(), True))
        found.append(not (piece & local).is_empty())
    return {(True, False): "removed", (False, True): "added"}.get(tuple(found), "changed")


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--layers", required=True, nargs="+", help=".lyt or .lyp files that name the layers")
parser.add_argument("--name", action="append", default=[], help="LAYER/DATATYPE=NAME for a layer the files do not name")
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--allowed", default="")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

start = time.time()
if os.path.exists(args.report):
    os.remove(args.report)
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
say(f"before: {args.before}")
say(f"after: {args.after}")
say(f"top: {args.top}")
if args.threads < 1:
    fail(f"--threads {args.threads} is below 1")

names = read_names()
known = {name.upper() for name, _ in names.values()}
allowed = [name for name in args.allowed.split(",") if name]
unknown = [name for name in allowed if name.upper() not in known]
if unknown:
    fail(f"--allowed names {', '.join(unknown)}, which the layer files do not have")
say(f"allowed: {', '.join(allowed) if allowed else 'not checked'}")

# INPUTS
identical = os.path.isfile(args.before) and os.path.isfile(args.after) and filecmp.cmp(args.before, args.after, shallow=False)
before = read_layout(args.before, "before")
after = read_layout(args.after, "after")
say(f"files: {'byte-identical' if identical else 'not byte-identical'}")

dbu = before[0].dbu
if abs(after[0].dbu - dbu) > 1e-12:
    fail(f"the database units differ, before {dbu} um, after {after[0].dbu} um")

# DIE
die_before = before[1].dbbox()
die_after = after[1].dbbox()
say(f"die: before {die_before} um, after {die_after} um")
problems = []
if die_before != die_after:
    problems.append(f"the die of {args.top} differs, before {die_before} um, after {die_after} um")

# LAYERS
before_index = {(info.layer, info.datatype): index for index, info in ((i, before[0].get_info(i)) for i in before[0].layer_indexes())}
after_index = {(info.layer, info.datatype): index for index, info in ((i, after[0].get_info(i)) for i in after[0].layer_indexes())}
keys = sorted(set(before_index) | set(after_index))
unnamed = [f"{key[0]}/{key[1]}" for key in keys if key not in names]
if unnamed:
    fail(f"no name for layer {', '.join(unnamed)}")
say(f"layers: {len(keys)} layer/datatype pairs, {len(set(before_index) - set(after_index))} only before, "
    f"{len(set(after_index) - set(before_index))} only after")

# COUNTS
before_counts = placements(*before)
after_counts = placements(*after)
say(f"placements: before {sum(before_counts.values()) - 1}, after {sum(after_counts.values()) - 1}")
stats = {}
for key in keys:
    stats[key] = (drawn(before[0], before_counts, before_index.get(key)),
                  drawn(after[0], after_counts, after_index.get(key)))

# XOR
# Every layer goes through one tiling run, so the threads share all layers' tiles.
processor = db.TilingProcessor()
processor.dbu = dbu
processor.threads = args.threads
processor.tile_size(TILE_UM, TILE_UM)
xors = {}
for number, key in enumerate(keys):
    processor.input(f"a{number}", input_of(before, before_index.get(key)))
    processor.input(f"b{number}", input_of(after, after_index.get(key)))
    xors[key] = db.Region()
    processor.output(f"x{number}", xors[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
xor_start = time.time()
processor.execute("mask XOR")
xor_seconds = time.time() - xor_start

# REPORT
say()
say(f"{'layer':<24} {'polygons before':>15} {'polygons after':>15} {'texts before':>12} {'texts after':>12} "
    f"{'drawn um2 before':>16} {'drawn um2 after':>16}  result")
differing = []
details = []
for key in keys:
    (polygons_before, texts_before, area_before), (polygons_after, texts_after, area_after) = stats[key]
    xor = xors[key]
    xor.merge()
    text_added = text_removed = collections.Counter()
    if texts_before or texts_after:
        before_texts = texts_of(*before, before_index.get(key))
        after_texts = texts_of(*after, after_index.get(key))
        text_added = after_texts - before_texts
        text_removed = before_texts - after_texts
    changed_texts = sum(text_added.values()) + sum(text_removed.values())

    if xor.is_empty() and not changed_texts:
        change = ""
    elif xor.is_empty():
        change = f"labels only, {counted(changed_texts, 'text')}"
    else:
        change = counted(xor.count(), "polygon")
        if changed_texts:
            change += f" and {counted(changed_texts, 'text')}"
    result = f"differs, {change}" if change else "same"
    if not change and polygons_before != polygons_after:
        result = "same geometry, shape count differs"
    say(f"{label(key):<24} {polygons_before:>15} {polygons_after:>15} {texts_before:>12} {texts_after:>12} "
        f"{area_before:>16.3f} {area_after:>16.3f}  {result}")
    if not change:
        continue
    differing.append((key, change))

    details.append("")
    details.append(f"{label(key)}: differs, {change}")
    if not xor.is_empty():
        details.append(f"  XOR: {counted(xor.count(), 'polygon')}, {xor.area() * dbu ** 2:.4f} um2, within {um_box(xor.bbox())} um")
        polygons = sorted(xor.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
        for polygon in polygons[:LISTED]:
            details.append(f"  {change_kind(polygon, key):<8} {um_box(polygon.bbox())} um")
        if len(polygons) > LISTED:
            details.append(f"  and {len(polygons) - LISTED} more polygons")
    listed = 0
    for kind, texts in (("removed", text_removed), ("added", text_added)):
        for text in sorted(texts):
            if listed < LISTED:
                details.append(f"  {kind} text {text_place(text)} ({texts[text]}x)")
            listed += 1
    if listed > LISTED:
        details.append(f"  and {listed - LISTED} more texts")

for line in details:
    say(line)

# SUMMARY
say()
for key, change in differing:
    say(f"differs: {label(key)}, {change}")
masks = []
for key, _ in differing:
    if names[key][0] not in masks:
        masks.append(names[key][0])
if allowed:
    outside = [mask for mask in masks if mask.upper() not in {name.upper() for name in allowed}]
    if outside:
        problems.append(f"layers outside the allowed list differ: {' '.join(outside)}")
say(f"run: XOR {xor_seconds:.0f} s on {args.threads} threads in {TILE_UM:.0f} um tiles, {time.time() - start:.0f} s in all")
for problem in problems:
    say(f"FAIL mask_list: {problem}")
say(f"masks: differ {' '.join(masks) if masks else 'none'}")
write_report()

tail = [line for line in report_lines if line.startswith(("differs:", "run:", "FAIL", "masks:", "die:", "files:"))]
print("\n".join(tail))
sys.exit(1 if problems else 0)
