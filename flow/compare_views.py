#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES_CORNERS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]


def fail(message):
    print(f"FAIL views compare: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")


# ABSTRACT
def lef_macro(path):
    text = read(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (.+?) ;", body, re.M)
    if not size:
        fail(f"{path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not pins:
        fail(f"{path} holds no PIN")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    return size.group(1), pins, " ".join(obstruction.group(1).split()) if obstruction else ""


# LIBERTY
def liberty_groups(text, path):
    """Yields (kind, argument, body) of every group at the level below the cell."""
    cell = re.search(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
    if not cell:
        fail(f"{path} holds no cell")
    return group_body(text, cell.end(), path)


def group_body(text, start, path):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            fail(f"{path} ends inside a group")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def children(body):
    """The groups directly inside a body, as (kind, argument, inner body)."""
    found = []
    position = 0
    pattern = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            break
        inner = group_body(body, match.end(), "group")
        found.append((match.group(1), match.group(2).strip().strip('"'), inner))
        position = match.end() + len(inner) + 1
    return found


def attribute(body, name):
    match = re.search(r"^\s*" + name + r"\s*:\s*\"?([^\";]+)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else ""


def liberty_arcs(path):
    text = read(path)
    pins = {}
    arcs = {}
    cell_body = liberty_groups(text, path)
    queue = children(cell_body)
    while queue:
        kind, argument, body = queue.pop(0)
        if kind == "bus":
            queue.extend(children(body))
            continue
        if kind != "pin":
            continue
        own = re.sub(r"\w+\s*\([^()]*\)\s*\{.*", "", body, flags=re.S)
        pins[argument] = {name: attribute(own, name) for name in ("direction", "capacitance", "max_transition")}
        for timing_kind, _, timing_body in children(body):
            if timing_kind != "timing":
                continue
            key = (argument, attribute(timing_body, "related_pin"), attribute(timing_body, "timing_type"),
                   attribute(timing_body, "timing_sense"))
            tables = {}
            for table, _, table_body in children(timing_body):
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    fail(f"{path}: table {table} of {key} has no values")
                numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values.group(1))]
                tables[table] = numbers
            if key in arcs:
                key = key + (str(len([other for other in arcs if other[:4] == key])),)
            arcs[key] = tables
    if not pins:
        fail(f"{path} holds no pin")
    return pins, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="views folder of the earlier release")
    parser.add_argument("--after", required=True, help="views folder of this release")
    parser.add_argument("--top", default="fethiye_et")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = []
    failures = []

    # PINS OF THE ABSTRACT
    size_before, pins_before, obstruction_before = lef_macro(os.path.join(args.before, f"{args.top}.lef"))
    size_after, pins_after, obstruction_after = lef_macro(os.path.join(args.after, f"{args.top}.lef"))
    if size_before != size_after:
        failures.append(f"size {size_before} became {size_after}")
    if list(pins_before) != list(pins_after):
        failures.append("the pins or their order differ")
    changed = [name for name in pins_before if name in pins_after and pins_before[name] != pins_after[name]]
    for name in changed:
        failures.append(f"pin {name} differs")
    lines.append(f"abstract: {len(pins_after)} pins, {len(changed)} differ, size {size_after}")
    lines.append(f"abstract: obstructions {'equal' if obstruction_before == obstruction_after else 'differ'}")

    # TIMING ARCS
    for view in MODES_CORNERS:
        name = f"{args.top}_{view}.lib"
        pins_old, arcs_old = liberty_arcs(os.path.join(args.before, name))
        pins_new, arcs_new = liberty_arcs(os.path.join(args.after, name))
        if set(pins_old) != set(pins_new):
            failures.append(f"{name}: pins differ")
        for key in sorted(set(arcs_old) - set(arcs_new)):
            failures.append(f"{name}: arc {' '.join(key)} is gone")
        for key in sorted(set(arcs_new) - set(arcs_old)):
            failures.append(f"{name}: arc {' '.join(key)} is new")
        differing = 0
        reshaped = 0
        largest = 0.0
        for key in sorted(set(arcs_old) & set(arcs_new)):
            for table in sorted(set(arcs_old[key]) | set(arcs_new[key])):
                old = arcs_old[key].get(table)
                new = arcs_new[key].get(table)
                if old is None or new is None or len(old) != len(new):
                    reshaped += 1
                    lines.append(f"{name}: {key[0]} from {key[1]} {key[2]} {table}: the table's form changed")
                    continue
                delta = max(abs(a - b) for a, b in zip(old, new))
                if delta > 0:
                    differing += 1
                    largest = max(largest, delta)
                    index = max(range(len(old)), key=lambda i: abs(old[i] - new[i]))
                    lines.append(f"{name}: {key[0]} from {key[1]} {key[2]} {table}: up to {new[index] - old[index]:+.2f} "
                                 f"({old[index]:.2f} to {new[index]:.2f})")
        for pin in sorted(set(pins_old) & set(pins_new)):
            if pins_old[pin] != pins_new[pin]:
                lines.append(f"{name}: pin {pin} {pins_old[pin]} became {pins_new[pin]}")
        lines.append(f"{name}: {len(arcs_new)} arcs, {differing} tables differ, {reshaped} changed form, "
                     f"largest change {largest:.2f}")

    with open(args.report, "w") as out:
        out.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    summary = [line for line in lines if line.startswith("abstract") or line.endswith(tuple("0123456789"))]
    print("\n".join(line for line in summary if "arcs," in line or line.startswith("abstract")))
    if failures:
        fail(f"{len(failures)} differences that must not be, first: {failures[0]} (see {args.report})")
    print(f"PASS views compare: pins, order and size equal, every arc present in both, differences in {args.report}")


if __name__ == "__main__":
    main()
