#!/usr/bin/env python3
"""Splice the changed nets' wiring of a scratch routing into the patched DEF, and compare DEFs."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL def splice: {message}")
    sys.exit(1)


def sections(path):
    """Header lines, then each section as (name, head line, {entry name: text}, order, tail)."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    parts = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", line)
        if not match:
            parts.append(("text", line))
            index += 1
            continue
        name = match.group(1)
        entries = {}
        order = []
        index += 1
        current = None
        while index < len(lines) and not lines[index].startswith(f"END {name}"):
            text = lines[index]
            start = re.match(r"^\s*-\s+(\S+)", text)
            if start and current is None:
                current = start.group(1)
                if current in entries:
                    fail(f"{path}: {name} entry {current} twice")
                entries[current] = []
                order.append(current)
            if current is None:
                fail(f"{path}: line {index + 1} in {name} outside an entry")
            entries[current].append(text)
            if text.rstrip().endswith(";"):
                current = None
            index += 1
        if index == len(lines):
            fail(f"{path}: {name} has no end")
        if current is not None:
            fail(f"{path}: {name} entry {current} has no end")
        parts.append(("section", name, line, entries, order))
        index += 1
    return parts


def section(parts, name):
    for part in parts:
        if part[0] == "section" and part[1] == name:
            return part
    fail(f"no {name} section")


def connections(entry):
    text = " ".join(entry)
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def write(parts, path):
    with open(path, "w") as out:
        lines = []
        for part in parts:
            if part[0] == "text":
                lines.append(part[1])
            else:
                _, name, head, entries, order = part
                lines.append(head)
                for entry_name in order:
                    lines.extend(entries[entry_name])
                lines.append(f"END {name}")
        out.write("\n".join(lines))


def splice(arguments):
    changed = [name for name in open(arguments.changed).read().split() if name]
    if not changed:
        fail(f"{arguments.changed} names no net")
    patched = sections(arguments.patched)
    routed = sections(arguments.routed)
    patched_nets = section(patched, "NETS")[3]
    routed_nets = section(routed, "NETS")[3]
    for name in changed:
        key = name
        if key not in patched_nets:
            fail(f"{name} is not in {arguments.patched}")
        if key not in routed_nets:
            fail(f"{name} is not in {arguments.routed}")
        if connections(patched_nets[key]) != connections(routed_nets[key]):
            fail(f"{name} joins other pins in the two files")
        patched_nets[key] = routed_nets[key]
        routed_lines = sum(1 for line in routed_nets[key] if "ROUTED" in line or "NEW" in line)
        print(f"splice: {name} takes {routed_lines} wiring lines")
    write(patched, arguments.out)


# COMPARE
# Every section but NETS must be equal, and in NETS only the listed nets may differ.
def compare(arguments):
    changed = set(name for name in open(arguments.changed).read().split() if name)
    before = sections(arguments.before)
    after = sections(arguments.after)
    before_sections = {part[1]: part for part in before if part[0] == "section"}
    after_sections = {part[1]: part for part in after if part[0] == "section"}
    if sorted(before_sections) != sorted(after_sections):
        fail(f"sections differ: {sorted(before_sections)} and {sorted(after_sections)}")
    problems = []
    for name, part in before_sections.items():
        entries_before = part[3]
        entries_after = after_sections[name][3]
        if name != "NETS":
            if entries_before != entries_after or part[4] != after_sections[name][4]:
                differing = [key for key in set(entries_before) | set(entries_after) if entries_before.get(key) != entries_after.get(key)]
                problems.append(f"{name}: {len(differing)} entries differ ({', '.join(sorted(differing)[:5])})")
            else:
                print(f"compare: {name} {len(entries_before)} entries, equal")
            continue
        added = set(entries_after) - set(entries_before)
        removed = set(entries_before) - set(entries_after)
        differing = [key for key in set(entries_before) & set(entries_after) if entries_before[key] != entries_after[key]]
        unplanned = sorted((added | removed | set(differing)) - changed)
        print(f"compare: NETS {len(entries_before)} before, {len(entries_after)} after, {len(added)} added, "
              f"{len(removed)} removed, {len(differing)} changed")
        if unplanned:
            problems.append(f"NETS: {len(unplanned)} unlisted nets differ ({', '.join(unplanned[:5])})")
    header_before = [part[1] for part in before if part[0] == "text"]
    header_after = [part[1] for part in after if part[0] == "text"]
    if header_before != header_after:
        problems.append("lines outside the sections differ")
    for problem in problems:
        print(f"FAIL def compare: {problem}")
    if problems:
        sys.exit(1)
    print("compare: every other net, cell, pin and special net equal")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice")
    splicing.add_argument("--patched", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--changed", required=True)
    splicing.add_argument("--out", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--before", required=True)
    comparing.add_argument("--after", required=True)
    comparing.add_argument("--changed", required=True)
    arguments = parser.parse_args()
    splice(arguments) if arguments.command == "splice" else compare(arguments)


if __name__ == "__main__":
    main()
