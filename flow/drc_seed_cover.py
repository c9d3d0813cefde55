#!/usr/bin/env python3
"""Chooses seeds whose DRC draws together cover every window, from the probes' window lists."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lists", nargs="+", help="probe output files with lines 'seed N: 40 windows: C,R ...'")
parser.add_argument("--columns", type=int, default=20)
parser.add_argument("--rows", type=int, default=10)
parser.add_argument("--done", nargs="*", default=[], help="windows already drawn on this layout, as C,R")
args = parser.parse_args()

line_form = re.compile(r"^seed (\d+): (\d+) windows: (.*)$")
draws = {}
for name in args.lists:
    for line in open(name):
        line = line.strip()
        if not line or line.startswith("FAIL"):
            continue
        match = line_form.match(line)
        if not match:
            sys.exit(f"drc_seed_cover: unreadable line in {name}: {line}")
        windows = set(match.group(3).split())
        if len(windows) != int(match.group(2)):
            sys.exit(f"drc_seed_cover: seed {match.group(1)} lists {len(windows)} windows, not {match.group(2)}")
        draws[int(match.group(1))] = windows

every = {f"{column},{row}" for column in range(args.columns) for row in range(args.rows)}
left = every - set(args.done)
chosen = []
while left:
    seed = max(sorted(draws), key=lambda key: len(draws[key] & left), default=None)
    if seed is None or not draws[seed] & left:
        break
    chosen.append(seed)
    print(f"seed {seed}: {len(draws[seed] & left)} new windows")
    left -= draws[seed]
print(f"seeds: {' '.join(str(seed) for seed in chosen)}")
print(f"windows left: {len(left)}" + (": " + " ".join(sorted(left)) if left else ""))
sys.exit(1 if left else 0)
