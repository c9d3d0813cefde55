#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PINS = {"CLK"}
TEST_ENABLE_PINS = {"SE"}
DRIVE = re.compile(r"x[0-9p]+f?(DC)?(_ASAP7_75t_[A-Z]+)$")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"FAIL eco patch: {message}", file=sys.stderr)
    sys.exit(1)


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}                      # port bit -> direction
        self.cells = {}                      # instance -> (master, {pin: net})
        self.driver = {}                     # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)       # net -> [(instance, pin)]
        self.aliases = {}
        self.read()

    def read(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            fail(f"cannot read {self.path} ({error})")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            fail(f"{self.path} holds no module")
        statements = split_statements(body.group(1))
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.read_ports(keyword, words[1])
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    fail(f"{self.path}: cannot read '{statement[:80]}'")
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
            else:
                self.read_cell(statement)

    def read_ports(self, direction, text):
        match = re.match(r"(\[(\d+):(\d+)\]\s*)?(.+)$", text.strip(), re.S)
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_cell(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{self.path}: cannot read '{statement[:80]}'")
        master, name, pins_text = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins_text):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first.
                bits = [bit for bit in split_concatenation(net[1:-1]) if bit]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        self.cells[name] = (master, pins)

    def link(self, directions):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get((master, pin))
                if direction is None:
                    fail(f"{self.path}: pin {pin} of {master} is not in the LEF")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return [statement for statement in statements if statement]


def split_concatenation(text):
    bits = []
    for part in re.findall(r"\\\S+\s|[^,\s][^,]*", text):
        part = part.strip()
        if re.search(r"\[\d+:\d+\]$", part):
            fail(f"a part select in a concatenation is not handled ({part})")
        bits.append(part)
    return bits


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def is_constant(net):
    return re.match(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$", net) is not None


def constant_value(net):
    value = int(re.sub(r"^\d*'([bhd])", "", net).replace("x", "0").replace("z", "0"),
                {"b": 2, "h": 16, "d": 10}[re.match(r"^\d*'([bhd])", net).group(1)])
    return "1" if value else "0"


# LEF
def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path} ({error})")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not directions:
        fail("no pin direction found in the LEF files")
    return directions


# SIGNATURES
def family(master):
    return DRIVE.sub("", master)


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.inverse = {}

    def of(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, pending = self.step(current)
            if pending:
                stack.extend(pending)
                continue
            if key[0] == "=":
                self.memo[current] = key[1]
            else:
                self.memo[current] = hashlib.sha1(repr(key).encode()).hexdigest()
                if key[0] == "N":
                    self.inverse[self.memo[current]] = key[1]
            stack.pop()
        return self.memo[net]

    def step(self, net):
        if is_constant(net):
            return ("C", constant_value(net)), []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("U", net), []
        instance, pin = driver
        if instance == "":
            return ("P", pin), []
        master, pins = self.netlist.cells[instance]
        if SEQUENTIAL.match(master):
            return ("R", instance, pin), []
        if master.startswith("TIE"):
            return ("C", "1" if master.startswith("TIEHI") else "0"), []
        inputs = sorted((name, self.netlist.resolve(value)) for name, value in pins.items() if name != pin
                        and not is_output(self.netlist, instance, name))
        pending = [value for _, value in inputs if value not in self.memo]
        if pending:
            return None, pending
        # Buffers pass their input on, and two inverters in a row cancel, so that repair buffers
        # and inverter pairs of the layout do not hide a match.
        if BUFFER.match(master) and len(inputs) == 1:
            return ("=", self.memo[inputs[0][1]]), []
        if INVERTER.match(master) and len(inputs) == 1:
            inner = self.memo[inputs[0][1]]
            if inner in self.inverse:
                return ("=", self.inverse[inner]), []
            return ("N", inner), []
        return ("G", family(master), pin, tuple((name, self.memo[value]) for name, value in inputs)), []


def is_output(netlist, instance, pin):
    net = netlist.cells[instance][1][pin]
    return netlist.driver.get(net) == (instance, pin)


# CUT NETLISTS
# The equivalence checker pairs registers by name and stops at a register without a partner. For
# the comparison, the new registers and clock gates leave the patched netlist and their outputs
# become inputs of both netlists.
def write_cut(args):
    directions = read_directions(args.lef)
    old = Netlist(args.old)
    new = Netlist(args.new)
    for netlist in (old, new):
        netlist.link(directions)
    new_cells = sorted(name for name, (master, _) in new.cells.items()
                       if SEQUENTIAL.match(master) and name not in old.cells)
    cuts = {}
    for name in new_cells:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if is_output(new, name, pin):
                cuts[new.resolve(net)] = f"eco_cut_{len(cuts)}"
    text = open(args.new).read()
    for name in new_cells:
        pattern = re.compile(r"\n  \S+ " + re.escape("\\" + name if not re.match(r"^\w+$", name) else name)
                             + r"\s*\(.*?\n  \);", re.S)
        text, count = pattern.subn("", text)
        if count != 1:
            fail(f"cannot cut {name} out of {args.new}")
    for net, port in cuts.items():
        text, count = re.subn(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", port, text)
        if not count:
            fail(f"net {net} is not in {args.new}")
    write_with_ports(text, sorted(cuts.values()), args.out_new)
    write_with_ports(open(args.old).read(), sorted(cuts.values()), args.out_old)
    print(f"eco cut: {len(new_cells)} new registers and gates, {len(cuts)} outputs made inputs")


def write_with_ports(text, ports, path):
    match = re.search(r"\bmodule\s+\S+\s*\(", text)
    if not match:
        fail("no module header")
    head = text[:match.end()] + " ".join(f"{port}," for port in ports) + " " + text[match.end():]
    declarations = "".join(f"\n  input {port};" for port in ports)
    header_end = head.index(");", match.end()) + 2
    with open(path, "w") as out:
        out.write(head[:header_end] + declarations + head[header_end:])


# COMPARE
def main():
    if len(sys.argv) > 1 and sys.argv[1] == "cut":
        parser = argparse.ArgumentParser()
        parser.add_argument("mode")
        parser.add_argument("--old", required=True)
        parser.add_argument("--new", required=True)
        parser.add_argument("--lef", nargs="+", required=True)
        parser.add_argument("--out-old", required=True)
        parser.add_argument("--out-new", required=True)
        write_cut(parser.parse_args())
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--start", required=True, help="netlist written from the start database")
    parser.add_argument("--points", required=True, help="the equivalence checker's report of the two netlists")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl edit list")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old)
    new = Netlist(args.new)
    start = Netlist(args.start)
    for netlist in (old, new, start):
        netlist.link(directions)
    if set(old.ports) != set(new.ports):
        fail("the two netlists have different ports")

    new_signatures = Signatures(new)

    # Nets of the old netlist by function, where the start layout still has a net of that name.
    # Nets of the start layout by what they compute, from the layout's own netlist: repair keeps
    # functions but not net names, which may even end up on the complement. Output ports are left
    # out, since the layout drives the scan outputs from the chains, and so are tie cells.
    start_signatures = Signatures(start)
    known = {}
    for net in sorted(start.driver):
        instance = start.driver[net][0]
        if instance == "" or net in start.ports:
            continue
        if start.cells[instance][0].startswith("TIE"):
            continue
        known.setdefault(start_signatures.of(net), net)
    for port, direction in start.ports.items():
        if direction == "input":
            known.setdefault(start_signatures.of(port), port)

    # Registers, clock gates and macros whose inputs changed, from the equivalence checker's
    # register-by-register comparison, and new ones
    changed_pins, changed_ports = read_points(args.points, new)
    new_cells = sorted(name for name, (master, _) in new.cells.items()
                       if SEQUENTIAL.match(master) and name not in old.cells)
    removed = sorted(name for name, (master, _) in old.cells.items()
                     if SEQUENTIAL.match(master) and name not in new.cells)
    if removed:
        fail(f"registers removed by the change are not handled: {' '.join(removed[:5])}")
    for name, pin in changed_pins:
        if name not in start.cells:
            fail(f"register {name} is not in the start layout")

    # COPY
    edits = []
    copied = {}
    created_nets = {}
    counter = [0]

    def start_net_of_register(instance, pin):
        pins = start.cells[instance][1]
        if pin not in pins:
            fail(f"{instance}/{pin} is not connected in the start layout")
        return pins[pin]

    def build(net):
        """Returns the start layout's net, or a new one, that carries the new netlist's net."""
        net = new.resolve(net)
        if net in created_nets:
            return created_nets[net]
        signature = new_signatures.of(net)
        driver = new.driver.get(net)
        if driver is not None and driver[0] != "" and driver[0] in new_cells:
            return register_output(net)
        if signature in known:
            return ("old", known[signature])
        if is_constant(net):
            return constant(constant_value(net))
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "":
            fail(f"input port {pin} is not in the start layout")
        master, pins = new.cells[instance]
        if SEQUENTIAL.match(master):
            if instance not in start.cells:
                fail(f"register {instance} is neither in the start layout nor new")
            return ("old", start_net_of_register(instance, pin))
        if master.startswith("TIE"):
            return constant("1" if master.startswith("TIEHI") else "0")
        counter[0] += 1
        cell = f"eco_cell_{counter[0]}"
        copied[instance] = cell
        output = ("new", f"eco_net_{counter[0]}")
        created_nets[net] = output
        edits.append(f"eco_cell {cell} {master}")
        edits.append(f"eco_net {output[1]}")
        edits.append(f"eco_connect {cell} {pin} {{{output[1]}}}")
        for name, value in sorted(pins.items()):
            if name == pin:
                continue
            source = build(value)
            edits.append(f"eco_connect {cell} {name} {{{source[1]}}}")
        return output

    constants = {}

    def constant(value):
        if value not in constants:
            counter[0] += 1
            cell = f"eco_tie_{counter[0]}"
            net = f"eco_net_{counter[0]}"
            master = "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"
            edits.append(f"eco_cell {cell} {master}")
            edits.append(f"eco_net {net}")
            edits.append(f"eco_connect {cell} {'H' if value == '1' else 'L'} {{{net}}}")
            constants[value] = ("new", net)
        return constants[value]

    def register_output(net):
        instance, pin = new.driver[net]
        output = ("new", f"eco_q_{len(created_nets)}")
        created_nets[net] = output
        edits.append(f"eco_net {output[1]}")
        edits.append(f"eco_connect {{{instance}}} {pin} {{{output[1]}}}")
        return output

    # New registers and gates first, so that their outputs exist before any cone reads them.
    for name in new_cells:
        master = new.cells[name][0]
        edits.append(f"eco_register {{{name}}} {master}")
    for name in new_cells:
        for pin, net in new.cells[name][1].items():
            if is_output(new, name, pin) and new.resolve(net) not in created_nets:
                register_output(net)
    for name in new_cells:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if is_output(new, name, pin):
                continue
            edits.extend(input_edit(new, name, pin, net, build))
    for name, pin in changed_pins:
        net = new.cells[name][1][pin]
        if pin in CLOCK_PINS or pin in TEST_ENABLE_PINS:
            fail(f"the clock or test enable of {name} changed, which the ECO does not handle")
        source = build(net)
        edits.append(f"eco_rewire {{{name}}} {pin} {{{source[1]}}}")
    for port in changed_ports:
        source = build(port)
        edits.append(f"eco_port {{{port}}} {{{source[1]}}}")

    with open(args.out, "w") as out:
        out.write("\n".join(edits) + "\n")

    masters = defaultdict(int)
    for instance in copied:
        masters[family(new.cells[instance][0])] += 1
    with open(args.summary, "w") as out:
        out.write(f"new registers and gates: {len(new_cells)}\n")
        out.write(f"changed register pins: {len(changed_pins)}\n")
        out.write(f"changed output ports: {len(changed_ports)}\n")
        out.write(f"copied gates: {len(copied)}\n")
        out.write(f"tie cells: {len(constants)}\n")
        for name in new_cells:
            out.write(f"new {name} {new.cells[name][0]}\n")
        for name, pin in changed_pins:
            out.write(f"changed {name}/{pin}\n")
        for port in changed_ports:
            out.write(f"changed port {port}\n")
    print(f"eco patch: {len(new_cells)} new registers and gates, {len(changed_pins)} changed pins, "
          f"{len(changed_ports)} changed ports, {len(copied)} gates copied")


POINT_PINS = {"data": "D", "enable": "ENA"}


def read_points(path, netlist):
    """Register pins and output ports whose function differs, as the checker lists them."""
    import json
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if report.get("verdict") == "EQUIVALENT" and not reasons:
        return [], []
    if len(reasons) != 1:
        fail(f"{path} has no single list of points left ({report.get('verdict')}: {report.get('why')})")
    reason = reasons[0]
    objects = reason.get("objects", [])
    if reason.get("objects_count") != len(objects) or not re.search(r" 0 are not decided$", reason.get("detail", "")):
        fail(f"{path}: the list of points is cut short or holds open points ({reason.get('detail')})")
    pins = []
    ports = []
    for entry in objects:
        word, _, name = entry.partition(" ")
        if word != "differs" or not name:
            fail(f"{path}: point '{entry}' is not understood")
        if ":" not in name:
            if netlist.ports.get(name) != "output":
                fail(f"{path}: point {name} is neither a register pin nor an output port")
            ports.append(name)
            continue
        instance, kind = name.rsplit(":", 1)
        if instance not in netlist.cells:
            fail(f"{path}: point {name} names no cell of the patched netlist")
        if netlist.cells[instance][0].startswith("ICG") and kind in ("data", "input"):
            kind = "enable"
        if kind not in POINT_PINS:
            fail(f"{path}: point {name} is not understood")
        pins.append((instance, POINT_PINS[kind]))
    if len(set(pins)) != len(pins):
        fail(f"{path}: a point is listed twice")
    return sorted(pins), sorted(ports)


def input_edit(netlist, name, pin, net, build):
    if pin in CLOCK_PINS:
        return [f"eco_clock {{{name}}} {pin} {{{clock_source(netlist, net)}}}"]
    if pin in TEST_ENABLE_PINS:
        return [f"eco_test_enable {{{name}}} {pin}"]
    source = build(net)
    return [f"eco_connect {{{name}}} {pin} {{{source[1]}}}"]


def clock_source(netlist, net):
    """The port or clock gate that drives a clock pin, through buffers and inverters."""
    net = netlist.resolve(net)
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "":
            return pin
        master, pins = netlist.cells[instance]
        if master.startswith("ICG"):
            return instance
        if re.match(r"^(BUF|INV|CKINV|HB)", master) and "A" in pins:
            net = netlist.resolve(pins["A"])
            continue
        fail(f"clock net {net} is driven by {master}, neither a port, a buffer nor a clock gate")


if __name__ == "__main__":
    main()
