#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import sys
from collections import Counter, defaultdict

spec = importlib.util.spec_from_file_location("eco_patch", os.path.join(os.path.dirname(__file__), "eco_patch.py"))
eco_patch = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_patch)

UNITS = [("correlator", r"^u_align\.u_correlator\."), ("capture and alignment", r"^u_align\."),
         ("command", r"^u_command\."), ("APB registers", r"^u_apb_regs\."), ("main path", r"^u_main_path\."),
         ("reset bridge", r"^u_reset_bridge\.")]
FILL = re.compile(r"^(FILLER|TAPCELL)")


def unit_of_register(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def fanout_unit(netlist, instance, cache):
    """The unit of the registers that a gate feeds, found breadth first."""
    if instance in cache:
        return cache[instance]
    seen = {instance}
    queue = [instance]
    found = Counter()
    while queue and not found:
        following = []
        for name in queue:
            master, pins = netlist.cells[name]
            for pin, net in pins.items():
                if netlist.driver.get(net) != (name, pin):
                    continue
                for load, _ in netlist.loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if eco_patch.SEQUENTIAL.match(netlist.cells[load][0]):
                        found[unit_of_register(load)] += 1
                    else:
                        following.append(load)
                for port, direction in netlist.ports.items():
                    if port == net and direction == "output":
                        found["top"] += 1
        queue = following
    unit = found.most_common(1)[0][0] if found else "none"
    cache[instance] = unit
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = eco_patch.read_directions(args.lef)
    start = eco_patch.Netlist(args.start)
    final = eco_patch.Netlist(args.final)
    for netlist in (start, final):
        netlist.link(directions)
    start_cells = {name for name, (master, _) in start.cells.items() if not FILL.match(master)}
    final_cells = {name for name, (master, _) in final.cells.items() if not FILL.match(master)}
    added = sorted(final_cells - start_cells)
    removed = sorted(start_cells - final_cells)
    resized = sorted(name for name in start_cells & final_cells if start.cells[name][0] != final.cells[name][0])
    if not added:
        eco_patch.fail("no cell was added")

    table = defaultdict(Counter)
    cache_final = {}
    cache_start = {}
    for name in added:
        master = final.cells[name][0]
        if eco_patch.SEQUENTIAL.match(master):
            kind = "clock gates added" if master.startswith("ICG") else "flops added"
            table[unit_of_register(name)][kind] += 1
        else:
            table[fanout_unit(final, name, cache_final)]["gates and buffers added"] += 1
    for name in removed:
        table[fanout_unit(start, name, cache_start)]["gates removed"] += 1
    for name in resized:
        table[fanout_unit(final, name, cache_final)]["start cells resized"] += 1

    def pins_of(netlist):
        pins = defaultdict(set)
        for name, (master, cell_pins) in netlist.cells.items():
            for pin, net in cell_pins.items():
                pins[net].add(f"{name}/{pin}")
        return pins

    start_pins = pins_of(start)
    final_pins = pins_of(final)
    changed_nets = [net for net in final_pins if start_pins.get(net) != final_pins[net]]
    for net in changed_nets:
        driver = final.driver.get(net)
        if driver is None or driver[0] == "":
            unit = "top"
        elif eco_patch.SEQUENTIAL.match(final.cells[driver[0]][0]):
            unit = unit_of_register(driver[0])
        else:
            unit = fanout_unit(final, driver[0], cache_final)
        table[unit]["nets with new pins"] += 1

    columns = ["flops added", "clock gates added", "gates and buffers added", "gates removed", "start cells resized",
               "nets with new pins"]
    lines = ["unit\t" + "\t".join(columns)]
    for unit in sorted(table):
        lines.append(unit + "\t" + "\t".join(str(table[unit][column]) for column in columns))
    lines.append("total\t" + "\t".join(str(sum(table[unit][column] for unit in table)) for column in columns))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
