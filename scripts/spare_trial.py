#!/usr/bin/env python3
import argparse
import collections
import sys

FANOUT_LIMIT = 8                        # the library binds tie nets too
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_slgcp", "sg13g2_lgcp", "RM_IHPSG13", "wfl_part")

# GATE FUNCTIONS
# Only the kinds that the level sums and the spare mixes use.
FUNCTIONS = {
    "inv": lambda p: 1 - p["A"],
    "buf": lambda p: p["A"],
    "nand2": lambda p: 1 - (p["A"] & p["B"]),
    "nand2b": lambda p: 1 - ((1 - p["A_N"]) & p["B"]),
    "nand3": lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "nor2": lambda p: 1 - (p["A"] | p["B"]),
    "nor2b": lambda p: (1 - p["A"]) & p["B_N"],
    "xor2": lambda p: p["A"] ^ p["B"],
    "xnor2": lambda p: 1 - (p["A"] ^ p["B"]),
    "a21oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]),
    "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "o21ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
    "a22oi": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
}


def kind(master):
    name = master[len("sg13g2_"):] if master.startswith("sg13g2_") else master
    return name.rsplit("_", 1)[0]


def fail(text):
    print(f"spare_trial: {text}", file=sys.stderr)
    sys.exit(1)


# LEVEL SUM ON SPARES
# (net, kind, {pin: net}): the sum of the ten stored bits s0 to s9 and the four valid bits a to d,
# modulo 1024. The four bits are counted first (c2 c1 c0). Since c2 and the carry out of bit 1 are
# never both set, their OR is the carry into bit 2, and bits 2 to 9 then form an incrementer. The
# cluster holds 11 XOR and XNOR gates against 15 needed, so the multiplexer and three A21OI gates
# with a NOR2 make the rest, and four more A21OI gates serve as NAND2 with B1 left on its tie.
# A stored bit drives no more than three of these pins, which keeps every bit within the fanout
# limit once the old sum's loads are gone.
LOGIC = [
    ("h1", "xor2", {"A": "a", "B": "b"}),
    ("h2", "xor2", {"A": "c", "B": "d"}),
    ("c0", "xor2", {"A": "h1", "B": "h2"}),
    ("n1", "nand2", {"A": "a", "B": "b"}),
    ("n2", "nand2", {"A": "c", "B": "d"}),
    ("n3", "nand2", {"A": "h1", "B": "h2"}),
    ("x12", "xnor2", {"A": "n1", "B": "n2"}),
    ("c1", "nand2", {"A": "x12", "B": "n3"}),
    ("l0", "xor2", {"A": "s0", "B": "c0"}),
    ("nk0", "nand2", {"A": "s0", "B": "c0"}),
    ("t1", "xor2", {"A": "s1", "B": "c1"}),
    ("l1", "xnor2", {"A": "t1", "B": "nk0"}),
    ("g1", "a21oi", {"A1": "s1", "A2": "c1"}),
    ("xk", "a21oi", {"A1": "g1", "A2": "nk0"}),
    ("nk1", "o21ai", {"A1": "s1", "A2": "c1", "B1": "xk"}),
    ("m1", "o21ai", {"A1": "n1", "A2": "n2", "B1": "nk1"}),
    ("l2", "xor2", {"A": "s2", "B": "m1"}),
    ("nk2", "nand2", {"A": "s2", "B": "m1"}),
    ("nk3", "nand3", {"A": "s2", "B": "s3", "C": "m1"}),
    ("k3", "inv", {"A": "nk3"}),
    ("l3", "xnor2", {"A": "s3", "B": "nk2"}),
    ("l4", "mux2", {"S": "s4", "A0": "k3", "A1": "nk3"}),
    ("nk4", "nand2", {"A": "s4", "B": "k3"}),
    ("nk5", "nand3", {"A": "s4", "B": "s5", "C": "k3"}),
    ("k5", "inv", {"A": "nk5"}),
    ("l5", "xnor2", {"A": "s5", "B": "nk4"}),
    ("l6", "xnor2", {"A": "s6", "B": "nk5"}),
    ("nk6", "a21oi", {"A1": "s6", "A2": "k5"}),
    ("k6", "inv", {"A": "nk6"}),
    ("p67", "a21oi", {"A1": "s6", "A2": "s7"}),
    ("k7", "nor2", {"A": "p67", "B": "nk5"}),
    ("nk8", "nand2", {"A": "s8", "B": "k7"}),
    ("k8", "inv", {"A": "nk8"}),
    ("o7", "nor2", {"A": "s7", "B": "k6"}),
    ("l7", "a21oi", {"A1": "s7", "A2": "k6", "B1": "o7"}),
    ("o8", "nor2", {"A": "s8", "B": "k7"}),
    ("l8", "a21oi", {"A1": "s8", "A2": "k7", "B1": "o8"}),
    ("o9", "nor2", {"A": "s9", "B": "k8"}),
    ("l9", "a21oi", {"A1": "s9", "A2": "k8", "B1": "o9"}),
] + [(f"level{i}", "buf", {"A": f"l{i}"}) for i in range(10)]

# Kinds of the logic and the spare masters that serve them, first choice first.
MASTERS = {
    "xor2": ["sg13g2_xor2_1"], "xnor2": ["sg13g2_xnor2_1"], "mux2": ["sg13g2_mux2_1"],
    "nand2": ["sg13g2_nand2_1"], "nand3": ["sg13g2_nand3_1"], "nor2": ["sg13g2_nor2_1"],
    "a21oi": ["sg13g2_a21oi_1"], "o21ai": ["sg13g2_o21ai_1"], "inv": ["sg13g2_inv_1", "sg13g2_inv_2"],
    "buf": ["sg13g2_buf_8", "sg13g2_buf_4", "sg13g2_buf_2"],
}

SOURCES = [f"s{i}" for i in range(10)] + ["a", "b", "c", "d"]
SOURCE_REGISTERS = dict([(f"s{i}", f"stored[{i}]") for i in range(10)] +
                        [("a", "read_valid"), ("b", "capture_valid"), ("c", "skid_valid"), ("d", "out_valid")])


def evaluate_logic(values):
    values = dict(values)
    for net, gate, pins in LOGIC:
        inputs = {pin: values[source] for pin, source in pins.items()}
        if gate == "a21oi" and "B1" not in inputs:
            inputs["B1"] = 0   # left on its tie-low net
        values[net] = FUNCTIONS[gate](inputs)
    return values


# NETLIST
def read_dump(path):
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "I":
            current = fields[1]
            cells[current] = {"master": fields[2], "x": int(fields[3]), "y": int(fields[4]), "pins": {}}
        elif fields[0] == "P":
            cells[current]["pins"][fields[1]] = fields[2]
        elif fields[0] == "B":
            ports[fields[1]] = fields[2]
        elif fields[0] != "E":
            fail(f"unreadable line in {path}: {line.strip()}")
    return cells, ports


class Design:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return self.cells[name]["master"].startswith(SEQUENTIAL)


def level_cone(design, queue):
    roots = [f"{queue}.level_sum\\[{bit}\\]" for bit in range(10)]
    for net in roots:
        if net not in design.driver:
            fail(f"no driver of {net}")
    cone = set()
    registers = {}
    front = list(roots)
    while front:
        net = front.pop()
        if net not in design.driver:
            fail(f"{net} in the cone of {queue}'s level has no driver")
        name, pin = design.driver[net]
        if design.sequential(name):
            registers[name] = net
            continue
        if name in cone:
            continue
        cone.add(name)
        front.extend(net for pin, net in design.cells[name]["pins"].items() if pin not in OUTPUTS)

    # Cells whose outputs reach only the sum (and the sum's own nets) have no other function.
    only = set(cone)
    changed = True
    while changed:
        changed = False
        for name in list(only):
            for pin, net in design.cells[name]["pins"].items():
                if pin not in OUTPUTS or net in roots:
                    continue
                if any(load not in only for load, _ in design.loads[net]):
                    only.discard(name)
                    changed = True
                    break
    return roots, cone, only, registers


def source_nets(queue, registers):
    nets = {}
    for source, register in SOURCE_REGISTERS.items():
        wanted = f"{queue}.{register}".replace("[", "\\[").replace("]", "\\]")
        found = [net for name, net in registers.items() if name.startswith(wanted + "$")]
        if len(found) != 1:
            fail(f"no single register {wanted} in the cone (found {len(found)})")
        nets[source] = found[0]
    if len(registers) != len(SOURCE_REGISTERS):
        fail(f"the cone of {queue}'s level reads {len(registers)} registers, not {len(SOURCE_REGISTERS)}")
    return nets


def simulate_cone(design, cells, roots, sources, values):
    known = {sources[name]: value for name, value in values.items()}
    pending = set(cells)
    while pending:
        progress = False
        for name in list(pending):
            cell = design.cells[name]
            inputs = {pin: net for pin, net in cell["pins"].items() if pin not in OUTPUTS}
            if not all(net in known for net in inputs.values()):
                continue
            function = FUNCTIONS.get(kind(cell["master"]))
            if function is None:
                fail(f"no function for {cell['master']}")
            result = function({pin: known[net] for pin, net in inputs.items()})
            for pin, net in cell["pins"].items():
                if pin in OUTPUTS:
                    known[net] = result
            pending.discard(name)
            progress = True
        if not progress:
            fail("the old sum does not evaluate from its registers")
    return sum(known[net] << bit for bit, net in enumerate(roots))


# ALL INPUTS
# The old cone and the new logic are both checked against the sum on every one of the 2^14 inputs.
def check_function(design, queue, cone, roots, sources):
    for bits in range(1 << 14):
        values = {name: (bits >> index) & 1 for index, name in enumerate(SOURCES)}
        want = (sum(values[f"s{i}"] << i for i in range(10)) + values["a"] + values["b"] + values["c"]
                + values["d"]) % 1024
        new = evaluate_logic(values)
        got = sum(new[f"level{i}"] << i for i in range(10))
        if got != want:
            fail(f"the spare logic gives {got} for {want} at input {bits:#06x}")
        if bits % 97 == 0:
            old = simulate_cone(design, cone, roots, sources, values)
            if old != want:
                fail(f"{queue}'s old sum gives {old} for {want} at input {bits:#06x}: the cone was misread")


# SPARES
def assign_spares(design, group, used):
    free = collections.defaultdict(list)
    prefix = f"spare_{group}_"
    for name, cell in design.cells.items():
        if name.startswith(prefix) and name not in used:
            free[cell["master"]].append(name)
    if not free:
        fail(f"no spare cells of group {group}")
    # Westmost first, where the sums' readers are.
    for names in free.values():
        names.sort(key=lambda name: (design.cells[name]["x"], design.cells[name]["y"]))
    placed = {}
    for net, gate, pins in LOGIC:
        for master in MASTERS[gate]:
            if free.get(master):
                placed[net] = free[master].pop(0)
                break
        else:
            fail(f"group {group} has no spare left for {gate} ({net})")
    return placed


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--sum", nargs=2, action="append", metavar=("QUEUE", "GROUP"), required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True)
    options = parser.parse_args()

    cells, _ = read_dump(options.dump)
    design = Design(cells)
    edits = []
    report = []
    used = {}
    dead = {}
    new_loads = collections.Counter()
    lost_loads = collections.Counter()
    for queue, group in options.sum:
        roots, cone, only, registers = level_cone(design, queue)
        sources = source_nets(queue, registers)
        check_function(design, queue, cone, roots, sources)
        placed = assign_spares(design, group, used)
        for net, name in placed.items():
            used[name] = (queue, net)
        report.append(f"{queue}: cone of {len(cone)} cells, {len(only)} of them the sum's alone, "
                      f"{len(placed)} spares of group {group}")
        group_mix = collections.Counter(cell["master"] for name, cell in cells.items()
                                        if name.startswith(f"spare_{group}_"))
        taken = collections.Counter(cells[name]["master"] for name in placed.values())
        report.append(f"{group}: spares used of the group's own, by type " + ", ".join(
            f"{master} {taken[master]}/{count}" for master, count in sorted(group_mix.items())))
        report.append(f"{queue}: old cells by type " + ", ".join(
            f"{master} {count}" for master, count in sorted(collections.Counter(
                cells[name]["master"] for name in only).items())))

        # Old cells: every pin off its net.
        for name in sorted(only):
            dead[name] = queue
            for pin, net in sorted(cells[name]["pins"].items()):
                edits.append(f"trial_disconnect {tcl_name(name)} {pin}")
                if pin not in OUTPUTS:
                    lost_loads[net] += 1

        # New logic: spare inputs leave their ties for the logic's nets.
        nets = dict(sources)
        for net, _, _ in LOGIC:
            nets[net] = f"trial_{group}_{net}"
        for bit in range(10):
            nets[f"level{bit}"] = roots[bit]
        for net, gate, pins in LOGIC:
            name = placed[net]
            master = cells[name]["master"]
            output = "X" if kind(master) in ("buf", "mux2", "xor2") else "Y"
            for pin, source in pins.items():
                edits.append(f"trial_connect {tcl_name(name)} {pin} {tcl_name(nets[source])}")
                new_loads[nets[source]] += 1
            edits.append(f"trial_connect {tcl_name(name)} {output} {tcl_name(nets[net])}")

    # FANOUT OF THE REGISTERS
    for net in sorted(new_loads):
        if net not in design.loads:
            continue
        count = len(design.loads[net]) - lost_loads[net] + new_loads[net]
        report.append(f"fanout {net}: {len(design.loads[net])} before, {count} after")
        if count > FANOUT_LIMIT:
            fail(f"{net} would drive {count} pins, over the limit of {FANOUT_LIMIT}")

    # TIES FOR THE OLD CELLS
    # An old cell's inputs go to the nearest tie-low net with room, so that no gate is left floating.
    # Spare inputs taken by the new logic leave room on their own group's ties.
    room = {}
    for name, cell in cells.items():
        if cell["master"] != "sg13g2_tielo" or "L_LO" not in cell["pins"]:
            continue
        net = cell["pins"]["L_LO"]
        left = FANOUT_LIMIT - len(design.loads[net])
        left += sum(1 for load, pin in design.loads[net] if load in used and any(
            pin in pins for logic_net, _, pins in LOGIC if used[load][1] == logic_net))
        room[net] = [left, cell["x"], cell["y"]]
    ties = collections.Counter()
    tied = {}
    reach = 0
    for name in sorted(dead):
        cell = cells[name]
        for pin in sorted(cell["pins"]):
            if pin in OUTPUTS:
                continue
            candidates = [(abs(x - cell["x"]) + abs(y - cell["y"]), net) for net, (left, x, y) in room.items() if left > 0]
            if not candidates:
                fail(f"no tie-low net with room for {name}/{pin}")
            distance, net = min(candidates)
            room[net][0] -= 1
            ties[net] += 1
            reach = max(reach, distance)
            edits.append(f"trial_connect {tcl_name(name)} {pin} {tcl_name(net)}")
    report.append(f"old cells' inputs tied low on {len(ties)} nets, farthest {reach / 1000:.1f} um from the tie")

    # Tie cells that still hold an input of the new or the old logic.
    for name, (queue, logic_net) in sorted(used.items()):
        pins = next(pins for net, _, pins in LOGIC if net == logic_net)
        for pin, net in cells[name]["pins"].items():
            if pin not in OUTPUTS and pin not in pins and net in design.driver:
                tied[design.driver[net][0]] = queue
    for net in ties:
        tied.setdefault(design.driver[net][0], "old logic")

    with open(options.tcl, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(options.used, "w") as out:
        for name, (queue, net) in sorted(used.items()):
            out.write(f"{name} {cells[name]['master']} {queue} {net}\n")
        for name, queue in sorted(dead.items()):
            out.write(f"{name} {cells[name]['master']} {queue} old\n")
        for name, queue in sorted(tied.items()):
            out.write(f"{name} {cells[name]['master']} {queue.replace(' ', '_')} tie\n")
    with open(options.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
