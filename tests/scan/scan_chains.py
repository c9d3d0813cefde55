#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

SCAN_ENABLE_PIN = "SE"
SCAN_IN_PIN = "SI"


class TraceError(Exception):
    pass


# LIBERTY EXPRESSIONS
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() | value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = unary() & value
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced expression {expression!r}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"unknown name {token!r} in {expression!r}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot parse {expression!r}")
    return result


# LIBERTY CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # output pin -> function, or None
        self.state = None        # (state, inverted state, next_state) of an ff group


def read_liberty(paths):
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})'
                       r'|\b(direction|function|next_state)\s*:\s*("[^"]*"|[^;]*);')
    wanted = ("{", "}", "direction", "function", "next_state")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            # Timing tables hold neither braces nor these attributes and make up most of the file.
            lines = [line for line in handle if any(word in line for word in wanted)]
        stack = []
        cell = pin = None
        direction = function = None
        for match in token.finditer("".join(lines)):
            group, argument, close, attribute, value = match.groups()
            if group:
                stack.append((group, argument.strip().strip('"')))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(stack[-1][1])
                    cells[cell.name] = cell
                elif cell and group in ("pin", "bus") and len(stack) == 3:
                    pin, direction, function = stack[-1][1], None, None
                elif cell and group == "ff" and len(stack) == 3:
                    names = [name.strip() for name in argument.split(",")]
                    cell.state = [names[0], names[1], None]
            elif close:
                group, argument = stack.pop()
                if cell and group in ("pin", "bus") and len(stack) == 2 and pin == argument:
                    if direction == "output":
                        cell.outputs[pin] = function
                    elif direction == "input":
                        cell.inputs.append(pin)
                    pin = None
                elif group == "cell":
                    cell = None
            else:
                value = value.strip().strip('"')
                if attribute == "next_state" and cell and cell.state and stack[-1][0] == "ff":
                    cell.state[2] = value
                elif pin and len(stack) == 3:
                    if attribute == "direction":
                        direction = value
                    elif attribute == "function":
                        function = value
    return cells


# True for an inverter, False for a buffer, None for anything else.
def single_input_sense(cell):
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = next(iter(cell.outputs.values()))
    if not function:
        return None
    name = cell.inputs[0]
    try:
        low, high = (evaluate(function, {name: value}) for value in (0, 1))
    except ValueError:
        return None
    if (low, high) == (0, 1):
        return False
    if (low, high) == (1, 0):
        return True
    return None


# Inversion from SI to the output in shift, or None if the cell is no scan flop.
def scan_flop_sense(cell):
    if not cell.state or SCAN_IN_PIN not in cell.inputs or SCAN_ENABLE_PIN not in cell.inputs:
        return None
    state, inverted, next_state = cell.state
    if not next_state or len(cell.outputs) != 1:
        raise TraceError(f"scan flop {cell.name} has {len(cell.outputs)} outputs or no next_state")
    captured = {}
    for scan_in in (0, 1):
        values = {pin: 0 for pin in cell.inputs}
        values[SCAN_ENABLE_PIN] = 1
        values[SCAN_IN_PIN] = scan_in
        seen = set()
        for data in (0, 1):
            for pin in cell.inputs:
                if pin not in (SCAN_ENABLE_PIN, SCAN_IN_PIN):
                    values[pin] = data
            seen.add(evaluate(next_state, values))
        if len(seen) != 1:
            raise TraceError(f"{cell.name} does not ignore its data input while {SCAN_ENABLE_PIN} is high")
        captured[scan_in] = seen.pop()
    if captured[0] == captured[1]:
        raise TraceError(f"{cell.name} does not take {SCAN_IN_PIN} while {SCAN_ENABLE_PIN} is high")
    output = next(iter(cell.outputs.values()))
    shown = {stored: evaluate(output, {state: stored, inverted: 1 - stored}) for stored in (0, 1)}
    return (captured[1] == 0) != (shown[1] == 0)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    instances = []
    aliases = {}
    ports = {}
    position = 0
    in_top = False

    def expression(end):
        nonlocal position
        parts = []
        depth = 0
        while True:
            token = tokens[position]
            if depth == 0 and token in end:
                break
            depth += token in ("(", "{", "[")
            depth -= token in (")", "}", "]")
            parts.append(token)
            position += 1
        return parts

    def net_names(parts):
        # A concatenation or a single net; a bit select stays part of the name.
        names = []
        current = []
        for token in parts:
            if token in ("{", "}"):
                continue
            if token == ",":
                names.append("".join(current))
                current = []
            else:
                current.append(token)
        if current:
            names.append("".join(current))
        return names

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            in_top = tokens[position + 1] == top
            position += 2
            expression((";",))
            position += 1
            continue
        if token == "endmodule":
            in_top = False
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            declaration = expression((";",))
            position += 1
            if token in ("input", "output"):
                width = None
                names = declaration[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in [name for name in names if name != ","]:
                    ports[name] = (token, width)
            continue
        if token == "assign":
            position += 1
            left = net_names(expression(("=",)))
            position += 1
            right = net_names(expression((";",)))
            position += 1
            if len(left) == 1 and len(right) == 1:
                aliases[left[0]] = right[0]
            continue
        master = token
        position += 1
        if tokens[position] == "#":
            position += 1
            expression(("(",))
            position += 1
            expression((")",))
            position += 1
        name = tokens[position]
        position += 1
        if tokens[position] != "(":
            raise TraceError(f"cannot parse the instance {master} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise TraceError(f"instance {name} has a connection by order, which is not read")
            pin = tokens[position + 1]
            position += 3
            pins[pin] = net_names(expression((")",)))
            position += 1
        position += 2
        instances.append((master, name.rstrip(), pins))
    return instances, aliases, ports


def bus_bits(ports, base):
    if base not in ports:
        raise TraceError(f"the netlist has no port {base}")
    _, width = ports[base]
    if width is None:
        return [base]
    high, low = width
    return [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# TRACE
def trace(netlist, cells, top):
    instances, aliases, ports = read_netlist(netlist, top)
    scan_ins = bus_bits(ports, "scan_in")
    scan_outs = bus_bits(ports, "scan_out")
    if len(scan_ins) != len(scan_outs):
        raise TraceError(f"{len(scan_ins)} scan_in bits against {len(scan_outs)} scan_out bits")

    senses = {}
    drivers = {}
    scan_flops = set()
    plain_flops = set()
    unknown = set()
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        if master not in senses:
            flop_sense = scan_flop_sense(cell)
            if flop_sense is not None:
                senses[master] = ("flop", flop_sense)
            else:
                senses[master] = ("gate", single_input_sense(cell))
        if senses[master][0] == "flop":
            scan_flops.add(name)
        elif cell.state:
            plain_flops.add(name)
        for pin, nets in pins.items():
            if pin in cell.outputs:
                for net in nets:
                    if net in drivers:
                        raise TraceError(f"net {net} has two drivers, {drivers[net][1]} and {name}")
                    drivers[net] = (master, name, pins)

    chains = []
    members = set()
    for chain, scan_out in enumerate(scan_outs):
        net = scan_out
        flops = []
        inverting = False
        buffers = inverters = 0
        visited = set()
        while True:
            if net in visited:
                raise TraceError(f"chain {chain} loops at net {net}")
            visited.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net in scan_ins:
                if net != scan_ins[chain]:
                    raise TraceError(f"chain {chain}: {scan_out} traces back to {net}, "
                                     f"not {scan_ins[chain]}")
                break
            if net not in drivers:
                raise TraceError(f"chain {chain}: net {net} has no driver, "
                                 f"{len(flops)} flops back from {scan_out}")
            master, name, pins = drivers[net]
            kind, sense = senses[master]
            if kind == "flop":
                if name in members:
                    raise TraceError(f"chain {chain}: flop {name} is already on a chain")
                members.add(name)
                flops.append(name)
                inverting ^= sense
                if len(pins.get(SCAN_IN_PIN, [])) != 1:
                    raise TraceError(f"chain {chain}: flop {name} has no {SCAN_IN_PIN} connection")
                net = pins[SCAN_IN_PIN][0]
            elif sense is not None:
                inverting ^= sense
                inverters += sense
                buffers += not sense
                data_pin = cells[master].inputs[0]
                if len(pins.get(data_pin, [])) != 1:
                    raise TraceError(f"chain {chain}: {master} {name} has no {data_pin} connection")
                net = pins[data_pin][0]
            else:
                raise TraceError(f"chain {chain}: net {net} is driven by {master} {name}, "
                                 f"neither a scan flop nor a buffer or inverter")
        flops.reverse()
        chains.append({"length": len(flops), "inverting": inverting, "buffers": buffers,
                       "inverters": inverters, "flops": flops})

    if plain_flops:
        example = sorted(plain_flops)[0]
        raise TraceError(f"{len(plain_flops)} flops have no scan input, {example} among them")
    left = scan_flops - members
    if left:
        example = sorted(left)[0]
        raise TraceError(f"{len(left)} scan flops are on no chain, {example} among them")
    return chains, len(scan_flops), sorted(unknown)


# OUTPUT
def write_outputs(chains, flop_count, unknown, netlist, include, report, members):
    generator = "tests/scan/scan_chains.py"
    with open(include, "w") as handle:
        handle.write(f"// Generated by {generator} from {netlist}. Do not edit.\n")
        handle.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverting = ", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in chains)
        handle.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{inverting}}};\n")

    with open(report, "w") as handle:
        handle.write(f"# Generated by {generator} from {netlist}\n")
        handle.write(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'buffers':>7} {'inverters':>9}  "
                     f"first flop, last flop\n")
        for index, chain in enumerate(chains):
            handle.write(f"{index:>5} {chain['length']:>6} {'yes' if chain['inverting'] else 'no':>7} "
                         f"{chain['buffers']:>7} {chain['inverters']:>9}  "
                         f"{chain['flops'][0]}, {chain['flops'][-1]}\n")
        handle.write(f"total {sum(chain['length'] for chain in chains)} flops on chains, "
                     f"{flop_count} scan flops in the netlist\n")
        if unknown:
            handle.write(f"cells without Liberty, not traced through: {' '.join(unknown)}\n")

    with open(members, "w") as handle:
        handle.write(f"# Generated by {generator} from {netlist}: chain, position from scan_in, flop\n")
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{index} {position} {flop}\n")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a netlist from scan_out back to scan_in.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fethiye_et")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--members", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        if not cells:
            raise TraceError("no cells read from the Liberty files")
        chains, flop_count, unknown = trace(arguments.netlist, cells, arguments.top)
    except (TraceError, ValueError, OSError, IndexError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    for index, chain in enumerate(chains):
        if chain["length"] == 0:
            print(f"FAIL scan chains: chain {index} holds no flop")
            return 1
    write_outputs(chains, flop_count, unknown, arguments.netlist, arguments.include, arguments.report,
                  arguments.members)
    lengths = " ".join(str(chain["length"]) for chain in chains)
    print(f"scan chains: {len(chains)} chains, {flop_count} flops, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
