"""Power split of a sign-off run, from its report and its power report by instance."""

import argparse
import csv
import json
import math
import os
import sys
import tomllib

FIGURES = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Sequential cells"),
    ("combinational_power_mw", "Combinational cells"),
    ("macro_power_mw", "SRAMs (Liberty and stated figures)"),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"FAIL power split: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="output folder of a sign-off run with power")
parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
parser.add_argument("--label", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

report_path = os.path.join(args.run, "report.json")
table_path = os.path.join(args.run, "power", "instances.tsv")
for path in (report_path, table_path, args.limits):
    if not os.path.isfile(path):
        fail(f"missing {path}")

# FIGURES
figures = json.load(open(report_path)).get("figures", {})
missing = [name for name, _ in FIGURES if name not in figures]
if missing:
    fail(f"{report_path} has no {', '.join(missing)}")
for name in ("workload_ns",):
    if name not in figures:
        fail(f"{report_path} has no {name}")

stated = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
if not stated:
    fail(f"{args.limits} states no macro power")

# SRAMS BY INSTANCE
srams = []
with open(table_path, newline="") as handle:
    reader = csv.reader(handle, delimiter="\t")
    header = next(reader, None)
    if header != COLUMNS:
        fail(f"{table_path} header is {header}, expected {COLUMNS}")
    for number, row in enumerate(reader, start=2):
        if len(row) != len(COLUMNS):
            fail(f"{table_path} line {number} has {len(row)} fields")
        try:
            internal, switching, leakage, total = (1000.0 * float(value) for value in row[2:])
        except ValueError:
            fail(f"{table_path} line {number} does not parse")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{table_path} line {number} holds a value that is not a number")
        if row[1] in stated:
            srams.append((row[0], row[1], internal, switching, leakage, total, float(stated[row[1]])))
if len(srams) != 6:
    fail(f"{table_path} holds {len(srams)} SRAMs, expected 6")

# REPORT
lines = [f"power split of {args.label}, from {report_path} and {table_path}",
         f"window {figures['workload_ns']:.0f} ns"]
for name, text in FIGURES:
    lines.append(f"split {name} {figures[name]:.3f} mW  {text}")
liberty_sum = 0.0
for name, cell, internal, switching, leakage, total, extra in sorted(srams):
    liberty_sum += total
    lines.append(f"sram {name} {cell} internal {internal:.3f} switching {switching:.4f} leakage {leakage:.3f} "
                 f"liberty {total:.3f} stated {extra:.1f} mW")
stated_sum = sum(sram[6] for sram in srams)
lines.append(f"srams liberty {liberty_sum:.3f} mW, stated {stated_sum:.1f} mW, together {liberty_sum + stated_sum:.3f} mW")
gap = figures["macro_power_mw"] - (liberty_sum + stated_sum)
if abs(gap) > 0.01:
    fail(f"the SRAMs by instance and the stated figures give {liberty_sum + stated_sum:.3f} mW, "
         f"the report's macro power {figures['macro_power_mw']:.3f} mW")
lines.append(f"standard cells {figures['power_mw'] - figures['macro_power_mw']:.3f} mW, "
             f"leakage {figures['leakage_power_mw'] - sum(sram[4] for sram in srams):.3f} mW")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
