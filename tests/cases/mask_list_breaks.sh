#!/usr/bin/env bash
set -u -o pipefail

# The before GDS, a scratch folder, then the layer options of flow/mask_list.py.
before=$1
out=$2
shift 2
layer_options=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
threads=${THREADS:-4}
allowed=M1,M2,M3,M4,V1,V2,V3
status=0
rm -rf "$out" && mkdir -p "$out"

if [ ! -f "$before" ]; then
  echo "FAIL mask list breaks: no before GDS $before"
  exit 1
fi

# BROKEN COPIES
"$python" - "$before" "$out" << 'PY' > "$out/build.log" 2>&1 || { echo "FAIL mask list breaks: the broken copies were not built"; tail -5 "$out/build.log"; exit 1; }
import sys

import klayout.db as db

before, out = sys.argv[1:]
layout = db.Layout()
layout.read(before)
top_name = "fethiye_et"


def copy():
    changed = layout.dup()
    return changed, changed.cell(top_name)


def add_box(name, layer, datatype, box):
    changed, top = copy()
    top.shapes(changed.layer(layer, datatype)).insert(box)
    changed.write(f"{out}/{name}.gds")


add_box("m2_added", 20, 0, db.DBox(60.0, 30.0, 60.5, 30.024))
add_box("m5_added", 50, 0, db.DBox(100.0, 50.0, 100.2, 50.024))
add_box("die_grown", 19, 0, db.DBox(194.0, 10.0, 194.5, 10.018))
add_box("layer_unnamed", 4, 0, db.DBox(80.0, 40.0, 80.5, 40.5))

# One gate shape taken out of the first placed cell that has any.
changed, top = copy()
gate = changed.layer(7, 0)
cell = next(changed.cell(index) for index in sorted(top.each_child_cell(), key=lambda index: changed.cell(index).name)
            if not changed.cell(index).shapes(gate).is_empty())
shape = next(iter(cell.shapes(gate).each()))
print(f"gate_removed: {cell.name} loses {shape}")
cell.shapes(gate).erase(shape)
changed.write(f"{out}/gate_removed.gds")

# The VDD label on M9 moved by 1 um.
changed, top = copy()
labels = top.shapes(changed.layer(90, 2))
text = next(shape for shape in labels.each() if shape.is_text() and shape.text_string == "VDD")
print(f"label_moved: {text}")
text.text_dpos = text.text_dpos + db.DVector(1.0, 0.0)
changed.write(f"{out}/label_moved.gds")

changed, top = copy()
top.name = top_name + "_r13"
changed.write(f"{out}/top_renamed.gds")
PY
head -c 1000000 "$before" > "$out/truncated.gds"

# CASES
run_case() {
  local name=$1 after=$2 expected_status=$3 expected=$4
  local started=$SECONDS
  "$python" "$root/flow/mask_list.py" --before "$before" --after "$after" "${layer_options[@]}" --top fethiye_et \
    --report "$out/$name.rpt" --allowed "$allowed" --threads "$threads" > "$out/$name.log" 2>&1
  local result=$?
  local seconds=$((SECONDS - started))
  if [ "$result" -eq "$expected_status" ] && [ -f "$out/$name.rpt" ] && grep -q -- "$expected" "$out/$name.log"; then
    echo "PASS $name: exit $result, '$expected' ($seconds s)"
  else
    echo "FAIL $name: exit $result, expected exit $expected_status with '$expected' (see $out/$name.log)"
    status=1
  fi
}

run_case same "$before" 0 "masks: differ none"
run_case m2_added "$out/m2_added.gds" 0 "masks: differ M2$"
run_case m5_added "$out/m5_added.gds" 1 "outside the allowed list differ: M5$"
run_case gate_removed "$out/gate_removed.gds" 1 "outside the allowed list differ: Gate$"
run_case label_moved "$out/label_moved.gds" 1 "differs: M9 label 90/2, labels only"
run_case die_grown "$out/die_grown.gds" 1 "the die of fethiye_et differs"
run_case layer_unnamed "$out/layer_unnamed.gds" 1 "no name for layer 4/0"
run_case top_renamed "$out/top_renamed.gds" 1 "after has no cell fethiye_et"
run_case truncated "$out/truncated.gds" 1 "cannot read after"

exit "$status"
