#!/usr/bin/env python3
"""Functional patch of a placed netlist from a new synthesis.

Both netlists are simulated on the same random values at their registers, ports and macro outputs.
An endpoint (register or gate input, macro input, output port) whose new function differs from the
placed one is connected to a copy of its new fan-in cone. The copy stops at every net whose function
the placed netlist already has, so only the logic that the change needs is added. The cells of the
placed netlist that no longer drive anything are removed. The result is a Tcl file of database edits
and a report.
"""
import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 17
MASK = (1 << WIDTH) - 1
SEQUENTIAL_OUTPUTS = {"Q", "Q_N", "GCLK"}
DIODES = {"sg13g2_antennanp"}


def fail(text):
    print(f"eco_patch: {text}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"unbalanced function {text}")
            node = f"({inner})"
        elif token == "0":
            node = "0"
        elif token == "1":
            node = "M"
        else:
            node = f"v[{token!r}]"
        while peek() == "'":
            take()
            node = f"(M^{node})"
        return node

    def conjunction():
        node = primary()
        while peek() == "*" or (peek() is not None and peek() not in ")+^"):
            if peek() == "*":
                take()
            node = f"({node}&{primary()})"
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = f"({node}^{conjunction()})"
        return node

    def disjunction():
        node = exclusive()
        while peek() == "+":
            take()
            node = f"({node}|{exclusive()})"
        return node

    body = disjunction()
    if position != len(tokens):
        fail(f"unparsed function {text}")
    return eval(f"lambda v, M: {body}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth, index = 1, match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[match.end():index]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                depth, end = 1, pin.end()
                while depth:
                    brace = re.compile(r"[{}]").search(body, end)
                    depth += 1 if brace.group() == "{" else -1
                    end = brace.end()
                pin_body = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                depth, end = 1, bus.end()
                while depth:
                    brace = re.compile(r"[{}]").search(body, end)
                    depth += 1 if brace.group() == "{" else -1
                    end = brace.end()
                bus_body = body[bus.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", bus_body)
                bits = re.search(r"\[(\d+):(\d+)\]", bus_body)
                if bits is None and width is not None:
                    found = re.search(r"type\s*\(\s*\"?" + re.escape(width.group(1)) +
                                      r"\"?\s*\)\s*\{[^}]*bit_from\s*:\s*(\d+)[^}]*bit_to\s*:\s*(\d+)", text)
                    bits = found
                if bits is None:
                    fail(f"bus {bus.group(1)} of {name} has no width")
                high, low = sorted((int(bits.group(1)), int(bits.group(2))), reverse=True)
                for bit in range(low, high + 1):
                    pins[f"{bus.group(1)}[{bit}]"] = (direction.group(1) if direction else "input", None)
            cell = {"sequential": sequential, "pins": {}, "outputs": {}}
            for pin, (direction, function) in pins.items():
                cell["pins"][pin] = direction
                if direction == "output":
                    if sequential or function is None or pin in SEQUENTIAL_OUTPUTS:
                        cell["outputs"][pin] = None
                    else:
                        cell["outputs"][pin] = parse_function(function)
            cells.setdefault(name, cell)
    return cells


# NETLISTS
class Netlist:
    def __init__(self):
        self.cells = {}        # name -> (master, {pin: net})
        self.ports = {}        # name -> direction
        self.driver = {}       # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.location = {}
        self.port_net = {}

    def index(self, library):
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{name}: no Liberty for {master}")
            for pin, net in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail(f"{name}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.port_net.setdefault(port, port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))


def plain(name):
    return name.replace("\\", "")


def read_dump(path):
    netlist = Netlist()
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "I":
            current = plain(fields[1])
            netlist.cells[current] = (fields[2], {})
            netlist.location[current] = (int(fields[3]), int(fields[4]))
        elif fields[0] == "P":
            netlist.cells[current][1][fields[1]] = fields[2]
        elif fields[0] == "E":
            if len(netlist.cells[current][1]) == 0:
                del netlist.cells[current]
                del netlist.location[current]
        elif fields[0] == "B":
            netlist.ports[fields[1]] = fields[2]
            netlist.port_net[fields[1]] = fields[3]
        else:
            fail(f"unparsed line in {path}: {line.strip()}")
    return netlist


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    widths = {}
    statements = re.findall(r"(?:\\\S+|[^;\\])+;", text)

    def expand(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            items = re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1])
            bits = []
            for item in items:
                bits.extend(expand(item))
            return bits
        if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", expression):
            size, value = expression.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            count = int(size) if size else 1
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(count))]
        name = plain(expression.strip())
        if name in widths:
            high, low = widths[name]
            return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
        return [name]

    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*);$", statement, re.S)
        if declaration:
            for name in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", declaration.group(5)):
                name = plain(name)
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    netlist.ports[name] = declaration.group(1)
            continue
        if statement.startswith(("module", "endmodule")) or statement == ";":
            continue
        if statement.startswith("assign"):
            fail(f"assign statement in {path}: {statement[:80]}")
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", statement, re.S)
        if not instance:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
            if not expression.strip():
                continue
            bits = expand(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
        netlist.cells[plain(instance.group(2))] = (instance.group(1), pins)
    expanded = {}
    for port, direction in netlist.ports.items():
        if port in widths:
            high, low = widths[port]
            for bit in range(low, high + 1):
                expanded[f"{port}[{bit}]"] = direction
        else:
            expanded[port] = direction
    netlist.ports = expanded
    return netlist


# SIMULATION
# Each source gets values from a seed made of its name alone, so both netlists see the same values.
# The patterns come in eight groups with the chance of a one from 1/16 to 15/16, so that decodes of
# wide buses and their complements toggle too.
GROUPS = 8


def source_value(key):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    size = WIDTH // GROUPS
    value = 0
    for group in range(GROUPS):
        depth = (0, 1, 2, 3, 0, 1, 2, 3)[group]
        bits = generator.getrandbits(size)
        for _ in range(depth):
            bits = bits & generator.getrandbits(size) if group < 4 else bits | generator.getrandbits(size)
        value |= bits << (group * size)
    return value


def simulate(netlist, library):
    value = {"const0": 0, "const1": MASK}
    for net in netlist.loads:
        if net not in netlist.driver and net not in value:
            value[net] = 0   # an undriven net reads 0
    pending = defaultdict(int)
    ready = []
    for net, (cell, pin) in netlist.driver.items():
        if cell == "port":
            value[net] = source_value(f"port:{pin}")
            continue
        master, pins = netlist.cells[cell]
        function = library[master]["outputs"][pin]
        if function is None:
            key = f"cell:{cell}:{'Q' if pin == 'Q_N' else pin}"
            value[net] = source_value(key) ^ (MASK if pin == "Q_N" else 0)
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell["sequential"] or not any(cell["outputs"].values()):
            continue
        inputs = [net for pin, net in pins.items() if cell["pins"][pin] == "input"]
        missing = [net for net in inputs if net not in value]
        pending[name] = len(missing)
        if not missing:
            ready.append(name)
    waiting = defaultdict(list)
    for name in pending:
        master, pins = netlist.cells[name]
        for pin, net in pins.items():
            if library[master]["pins"][pin] == "input" and net not in value:
                waiting[net].append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        cell = library[master]
        inputs = {pin: value[net] for pin, net in pins.items() if cell["pins"][pin] == "input"}
        for pin, function in cell["outputs"].items():
            net = pins.get(pin)
            if net is None or function is None:
                continue
            value[net] = function(inputs, MASK)
            for load in waiting.pop(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    unresolved = [net for net in waiting if net not in value]
    if unresolved:
        fail(f"{len(unresolved)} nets were not evaluated (a loop or an unknown cell), first {unresolved[0]}")
    return value


def endpoints(netlist, library):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if master in COMBINATIONAL_MASTERS or master in DIODES:
            continue
        for pin, net in pins.items():
            if cell["pins"][pin] == "input":
                found[f"{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[f"port:{port}"] = netlist.port_net[port]
    return found


COMBINATIONAL_MASTERS = set()


# Cells between a net and the registers, ports and macros behind it, on the longest way.
def depths(netlist, library):
    depth = {}
    for net, (cell, pin) in netlist.driver.items():
        if cell == "port" or netlist.cells[cell][0] not in COMBINATIONAL_MASTERS:
            depth[net] = 0
    pending = {}
    readers = defaultdict(list)
    ready = []
    for name, (master, pins) in netlist.cells.items():
        if master not in COMBINATIONAL_MASTERS:
            continue
        inputs = [net for pin, net in pins.items() if library[master]["pins"][pin] == "input"]
        pending[name] = sum(1 for net in inputs if net not in depth)
        for net in inputs:
            if net not in depth:
                readers[net].append(name)
        if pending[name] == 0:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        level = 1 + max([depth.get(net, 0) for pin, net in pins.items() if library[master]["pins"][pin] == "input"],
                        default=0)
        for pin, net in pins.items():
            if library[master]["pins"][pin] == "output":
                depth[net] = level
                for reader in readers.pop(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
    return depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="connectivity of the placed netlist")
    parser.add_argument("--new", required=True, help="the new synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-pins", nargs="*", default=["SCD", "SCE"],
                        help="pins that the layout added to its flops and the new netlist lacks")
    parser.add_argument("--source-side", nargs="*", default=[],
                        help="instance patterns of the blocks beside which the logic that reads only them is placed")
    parser.add_argument("--from-copy", nargs="*", default=[],
                        help="registers whose output the new logic reads from a buffer of it beside the register")
    parser.add_argument("--max-fanout", type=int, default=8,
                        help="loads that a net may drive; a net of the layout that the new logic would take past this "
                             "drives the new loads through one buffer")
    parser.add_argument("--fanout-buffer", default="sg13g2_buf_2")
    parser.add_argument("--stage-registers", nargs="*", default=[],
                        help="registers by which the cluster of a source block stands, where the block has them")
    parser.add_argument("--depth-slack", type=int, default=1,
                        help="cells by which a net of the layout may be deeper than the new one it stands for")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="endpoints that the layout rewired on purpose (the scan outputs)")
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    for master, cell in library.items():
        if not cell["sequential"] and cell["outputs"] and all(cell["outputs"].values()):
            COMBINATIONAL_MASTERS.add(master)
    start = read_dump(options.start)
    new = read_verilog(options.new)
    start.index(library)
    new.index(library)
    start_value = simulate(start, library)
    new_value = simulate(new, library)

    # CHANGED ENDPOINTS
    start_points = endpoints(start, library)
    new_points = endpoints(new, library)
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in start_points:
            if point.rsplit("/", 1)[-1] in options.scan_pins:
                continue
            fail(f"endpoint {point} of the new netlist is not in the placed one")
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in options.ignore):
            continue
        if new_value.get(net, 0) != start_value.get(start_points[point], 0):
            changed.append(point)
    print(f"eco_patch: {len(changed)} endpoints changed")
    for point in changed:
        print(f"  {point}")

    # NETS TO REUSE
    # Only nets that toggle in at least eight patterns are matched. The final netlist is proved equal
    # to the new synthesis after the patch, which would show a net taken for another.
    by_value = {}
    for net, bits in start_value.items():
        ones = bin(bits).count("1")
        if 8 <= ones <= WIDTH - 8 and net in start.driver:
            by_value.setdefault(bits, []).append(net)
    start_depth = depths(start, library)
    new_depth = depths(new, library)
    for nets in by_value.values():
        nets.sort(key=lambda net: (start_depth.get(net, 0), net))

    def live_loads(net):
        return sum(1 for cell, pin in start.loads.get(net, []) if start.cells.get(cell, ("",))[0] not in DIODES)

    # BUFFERED COPIES
    # The buffer nearest the register among those that its output drives alone.
    def buffered_copy(cell, net):
        x, y = start.location[cell]
        copies = []
        for load, pin in start.loads.get(net, []):
            master = start.cells.get(load, ("",))[0]
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = next(pin_net for pin_name, pin_net in start.cells[load][1].items()
                              if library[master]["pins"][pin_name] == "output")
                lx, ly = start.location[load]
                copies.append((abs(lx - x) + abs(ly - y), load, output))
        if not copies:
            fail(f"{cell} drives no buffer whose output could stand for its own")
        return min(copies)[2]

    # CONE COPY
    new_memo = {}

    def new_sources(net):
        if net in new_memo:
            return new_memo[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            found = {"port"}
        else:
            master, pins = new.cells[driver[0]]
            if master not in COMBINATIONAL_MASTERS:
                found = {driver[0]}
            else:
                found = set()
                for pin, input_net in pins.items():
                    if library[master]["pins"][pin] == "input":
                        found |= new_sources(input_net)
        new_memo[net] = found
        return found

    def new_source_side(net):
        cells = new_sources(net)
        return "port" not in cells and all(any(fnmatch.fnmatchcase(cell, pattern) for pattern in options.source_side)
                                           for cell in cells)

    added = {}
    created_nets = []
    source = {}
    edits = []

    def start_net(net):
        if net in source:
            return source[net]
        driver = new.driver.get(net)
        if net.startswith("const"):
            fail(f"constant {net} in a cone; tie cells are not copied")
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell == "port":
            source[net] = ("net", start.port_net[pin])
            return source[net]
        master = new.cells[cell][0]
        if library[master]["outputs"][pin] is None:
            if cell not in start.cells:
                fail(f"{cell} of the new netlist is not in the placed one")
            if pin not in start.cells[cell][1]:
                fail(f"{cell}/{pin} is not connected in the placed netlist")
            start_net_name = start.cells[cell][1][pin]
            if cell in options.from_copy:
                start_net_name = buffered_copy(cell, start_net_name)
            source[net] = ("net", start_net_name)
            return source[net]
        # Beside the source blocks a net of the layout is taken only where it is no deeper in logic than
        # the new one, so that the level sums do not start at the end of a chain of repair buffers.
        # A net at the fanout limit takes no load, so its logic is copied.
        matches = [match for match in by_value.get(new_value.get(net, -1), [])
                   if live_loads(match) < options.max_fanout and
                   (not new_source_side(net) or
                    start_depth.get(match, 0) <= new_depth.get(net, 0) + options.depth_slack)]
        if matches:
            source[net] = ("net", matches[0])
            return source[net]
        copy = f"{options.prefix}{len(added)}"
        added[copy] = (master, cell, {})
        output = f"{options.prefix}net_{len(created_nets)}"
        created_nets.append(output)
        source[net] = ("new", output)
        for input_pin, input_net in new.cells[cell][1].items():
            if library[master]["pins"][input_pin] == "input":
                added[copy][2][input_pin] = start_net(input_net)
        added[copy][2][pin] = ("new", output)
        return source[net]

    for point in changed:
        net = new_points[point]
        edits.append((point, start_points[point], start_net(net)))

    # FANOUT
    # A net of the layout keeps the library's fanout limit: where the new loads would take it past the
    # limit, they hang on one new buffer instead.
    new_loads = defaultdict(list)
    for copy, (master, origin, pins) in added.items():
        for pin, (kind, name) in pins.items():
            if kind == "net" and library[master]["pins"][pin] == "input":
                new_loads[name].append((copy, pin))
    for point, _, (kind, name) in edits:
        if kind == "net":
            new_loads[name].append((point, None))
    for name, readers in sorted(new_loads.items()):
        existing = live_loads(name)
        if existing + len(readers) <= options.max_fanout or all(pin is None for _, pin in readers):
            continue
        if existing + 1 > options.max_fanout:
            fail(f"net {name} already drives {existing} loads, so no buffer can be added for the new ones")
        buffer = f"{options.prefix}{len(added)}"
        output = f"{options.prefix}net_{len(created_nets)}"
        created_nets.append(output)
        buffer_pins = {pin for pin, direction in library[options.fanout_buffer]["pins"].items()}
        in_pin = next(pin for pin in buffer_pins if library[options.fanout_buffer]["pins"][pin] == "input")
        out_pin = next(pin for pin in buffer_pins if library[options.fanout_buffer]["pins"][pin] == "output")
        added[buffer] = (options.fanout_buffer, None, {in_pin: ("net", name), out_pin: ("new", output)})
        for copy, pin in readers:
            if pin is not None:
                added[copy][2][pin] = ("new", output)
        print(f"eco_patch: {name} drives {existing} loads; its {len(readers)} new ones hang on {buffer}")

    # PLACES
    # A copied cell that reads only the source-side blocks goes to the middle of its inputs, so the long
    # nets start at the new cells beside those blocks. Any other copied cell goes to the middle of the
    # endpoints that it feeds.
    def source_cells(reference, seen):
        kind, name = reference
        if kind == "new":
            copy = driver_copy[name]
            if copy in seen:
                return seen[copy]
            found = set()
            for pin, input_reference in added[copy][2].items():
                if pin != added_output[copy]:
                    found |= source_cells(input_reference, seen)
            seen[copy] = found
            return found
        return start_sources(name)

    start_memo = {}

    def start_sources(net):
        if net in start_memo:
            return start_memo[net]
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            found = {"port"}
        else:
            master, pins = start.cells[driver[0]]
            if master not in COMBINATIONAL_MASTERS:
                found = {driver[0]}
            else:
                found = set()
                for pin, input_net in pins.items():
                    if library[master]["pins"][pin] == "input":
                        found |= start_sources(input_net)
        start_memo[net] = found
        return found

    driver_copy = {}
    added_output = {}
    for copy, (master, origin, pins) in added.items():
        for pin, (kind, name) in pins.items():
            if kind == "new" and library[master]["pins"][pin] == "output":
                driver_copy[name] = copy
                added_output[copy] = pin
    sources = {}
    for copy in added:
        source_cells(("new", added[copy][2][added_output[copy]][1]), sources)
    source_side = {copy for copy, cells in sources.items() if cells and "port" not in cells and
                   all(any(fnmatch.fnmatchcase(cell, pattern) for pattern in options.source_side) for cell in cells)}
    hint = {}

    feeds = defaultdict(set)
    for point, _, reference in edits:
        cell = point.rsplit("/", 1)[0]
        work = [reference]
        while work:
            kind, name = work.pop()
            if kind != "new" or cell in feeds[driver_copy[name]]:
                continue
            feeds[driver_copy[name]].add(cell)
            work.extend(added[driver_copy[name]][2][pin] for pin in added[driver_copy[name]][2]
                        if pin != added_output[driver_copy[name]])
    # The cells of one source block form one cluster, at the median place of the registers that they
    # read, so that the chain of the sum runs between neighbours.
    clusters = defaultdict(list)
    for copy in source_side:
        pattern = next(pattern for pattern in options.source_side
                       if all(fnmatch.fnmatchcase(cell, pattern) for cell in sources[copy]))
        clusters[pattern].append(copy)
    for pattern, copies in clusters.items():
        cells = sorted(set().union(*(sources[copy] for copy in copies)))
        stage = [cell for cell in cells if any(fnmatch.fnmatchcase(cell, register) for register in options.stage_registers)]
        cells = stage or cells
        xs = sorted(start.location[cell][0] for cell in cells)
        ys = sorted(start.location[cell][1] for cell in cells)
        for copy in copies:
            hint[copy] = (xs[len(xs) // 2], ys[len(ys) // 2])
    for copy in added:
        if copy not in source_side:
            cells = sorted(feeds[copy])
            hint[copy] = (sum(start.location[cell][0] for cell in cells) // len(cells),
                          sum(start.location[cell][1] for cell in cells) // len(cells))
    long_nets = []
    for copy in sorted(source_side):
        output = added[copy][2][added_output[copy]][1]
        readers = [other for other, (_, _, pins) in added.items() if other != copy and
                   any(reference == ("new", output) and pin != added_output[other] for pin, reference in pins.items())]
        endpoint_reads = any(reference == ("new", output) for _, _, reference in edits)
        if endpoint_reads or any(reader not in source_side for reader in readers):
            long_nets.append(output)

    # SWEEP
    # A cell whose outputs drive nothing but antenna diodes is removed, and so, in turn, its inputs'
    # drivers. Registers, gates, macros and ports stay.
    loads = {net: set(cells) for net, cells in start.loads.items()}
    for point, old_net, _ in edits:
        cell, pin = point.rsplit("/", 1) if not point.startswith("port:") else ("port", point[5:])
        loads[old_net].discard((cell, pin))
    for _, _, (kind, name) in edits:
        if kind == "net":
            loads.setdefault(name, set()).add(("eco", "load"))
    for copy, (master, _, pins) in added.items():
        for pin, (kind, name) in pins.items():
            if kind == "net":
                loads.setdefault(name, set()).add((copy, pin))
    removed = set()
    dead_nets = set()
    work = [old_net for _, old_net, _ in edits]
    while work:
        net = work.pop()
        live = [load for load in loads.get(net, ()) if load[0] == "eco" or load[0] == "port" or
                (load[0] not in removed and start.cells.get(load[0], ("",))[0] not in DIODES)]
        if live or net in dead_nets:
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell = driver[0]
        master, pins = start.cells[cell]
        if master not in COMBINATIONAL_MASTERS:
            continue
        outputs = [pin_net for pin, pin_net in pins.items() if library[master]["pins"][pin] == "output"]
        if any(any(load[0] == "eco" or load[0] == "port" or
                   (load[0] not in removed and start.cells.get(load[0], ("",))[0] not in DIODES)
                   for load in loads.get(output, ())) for output in outputs):
            continue
        removed.add(cell)
        for output in outputs:
            dead_nets.add(output)
            for load in loads.get(output, ()):
                if start.cells.get(load[0], ("",))[0] in DIODES:
                    removed.add(load[0])
        for pin, input_net in pins.items():
            if library[master]["pins"][pin] == "input":
                loads[input_net].discard((cell, pin))
                work.append(input_net)

    # TCL
    def net_of(reference):
        kind, name = reference
        if kind == "new":
            return f"$new_net({name})"
        if kind == "port":
            return f"[[$block findBTerm {{{name}}}] getNet]"
        return f"[$block findNet {{{name}}}]"

    lines = ["# Generated by scripts/eco_patch.py from the placed netlist and the new synthesis.",
             "set block [ord::get_db_block]", "set db [ord::get_db]", "array unset new_net",
             "set eco_added {}", "set eco_removed {}", "set eco_touched {}"]
    for net in created_nets:
        lines.append(f"set new_net({net}) [odb::dbNet_create $block {net}]")
    for copy, (master, origin, pins) in added.items():
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {copy}]")
        lines.append(f"lappend eco_added $inst")
        lines.append(f"$inst setLocation {hint[copy][0]} {hint[copy][1]}")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, reference in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect {net_of(reference)}")
            if reference[0] != "new":
                lines.append(f"lappend eco_touched [{net_of(reference)} getName]")
    for point, old_net, reference in edits:
        if point.startswith("port:"):
            fail(f"output port {point[5:]} changed; the patch does not rewire ports")
        cell, pin = point.rsplit("/", 1)
        lines.append(f"set iterm [[$block findInst {{{cell}}}] findITerm {pin}]")
        lines.append("lappend eco_touched [[$iterm getNet] getName]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {net_of(reference)}")
        if reference[0] != "new":
            lines.append(f"lappend eco_touched [{net_of(reference)} getName]")
    lines.append("set eco_long_nets {}")
    for net in long_nets:
        lines.append(f"lappend eco_long_nets $new_net({net})")
    for cell in sorted(removed):
        lines.append(f"lappend eco_removed {{{cell}}}")
        lines.append(f"set inst [$block findInst {{{cell}}}]")
        lines.append("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} "
                     "{ lappend eco_touched [[$iterm getNet] getName] } }")
        lines.append("odb::dbInst_destroy $inst")
    for net in sorted(dead_nets):
        lines.append(f"set net [$block findNet {{{net}}}]")
        lines.append("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} "
                     "{ odb::dbNet_destroy $net }")
    open(options.tcl, "w").write("\n".join(lines) + "\n")

    # REPORT
    report = [f"changed endpoints {len(changed)}"]
    report += [f"  {point}" for point in changed]
    report.append(f"cells added {len(added)}")
    counts = defaultdict(int)
    for master, _, _ in added.values():
        counts[master] += 1
    report += [f"  {master} {count}" for master, count in sorted(counts.items())]
    report.append(f"cells removed {len(removed)}")
    report += [f"  {cell} {start.cells[cell][0]}" for cell in sorted(removed)]
    report.append(f"cells beside the source blocks {len(source_side)}")
    report.append(f"long nets from them {len(long_nets)}")
    report.append(f"nets created {len(created_nets)}")
    report.append(f"nets removed {len(dead_nets)}")
    open(options.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:1] + [f"cells added {len(added)}", f"cells removed {len(removed)}"]))


if __name__ == "__main__":
    main()
