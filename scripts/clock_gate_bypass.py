#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="netlist")
    parser.add_argument("output")
    parser.add_argument("instance", help="clock gate, as named in the netlist without escape")
    parser.add_argument("buffer", help="buffer master that takes the gate's place")
    parser.add_argument("--spef", nargs=2, metavar=("SOURCE", "OUTPUT"),
                        help="the netlist's SPEF, copied with the gate's wires on the buffer's pins")
    args = parser.parse_args()

    try:
        with open(args.source) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"FAIL clock_gate_bypass: {error}")

    # The gate's statement, with its pins, up to the semicolon.
    name = re.escape(args.instance)
    statement = re.compile(r"^ *(\w+) +\\?" + name + r" +\((.*?)\);", re.M | re.S)
    found = statement.findall(text)
    if len(found) != 1:
        sys.exit(f"FAIL clock_gate_bypass: instance {args.instance} found {len(found)} times")
    master, pins = found[0]
    connections = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", pins, re.S))
    if "CLK" not in connections or "GCLK" not in connections:
        sys.exit(f"FAIL clock_gate_bypass: {args.instance} ({master}) has no CLK and GCLK pins")

    escaped = args.instance if re.fullmatch(r"[A-Za-z_]\w*", args.instance) else "\\" + args.instance
    buffer = f" {args.buffer} {escaped} (.A({connections['CLK']}),\n    .X({connections['GCLK']}));"
    text = statement.sub(lambda match: buffer, text, count=1)
    with open(args.output, "w") as file:
        file.write(text)
    print(f"clock_gate_bypass: {args.instance} ({master}) is now {args.buffer}, "
          f"{connections['GCLK']} driven from {connections['CLK']}")
    if args.spef:
        bypass_spef(*args.spef, args.instance, master, args.buffer)


# SPEF
# The buffer stands where the gate stood, so its pins take the gate's wire nodes. GATE and SCE keep
# theirs, which the timer warns about and leaves out, since the buffer has no such pins.
def bypass_spef(source, output, instance, master, buffer):
    try:
        with open(source) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"FAIL clock_gate_bypass: {error}")

    escaped = re.sub(r"([^\w/])", r"\\\1", instance)
    index = re.findall(r"^(\*\d+) " + re.escape(escaped) + r"$", text, re.M)
    if len(index) > 1:
        sys.exit(f"FAIL clock_gate_bypass: {instance} is mapped {len(index)} times in {source}")
    name = re.escape(index[0] if index else escaped)

    counts = {}
    for gate_pin, buffer_pin in (("CLK", "A"), ("GCLK", "X")):
        node = re.compile(r"(?<=\s)" + name + ":" + gate_pin + r"(?=\s)")
        text, counts[gate_pin] = node.subn(lambda match: match.group(0)[:-len(gate_pin)] + buffer_pin, text)
        if not counts[gate_pin]:
            sys.exit(f"FAIL clock_gate_bypass: no node {instance}:{gate_pin} in {source}")
    connection = re.compile(r"^(\*I " + name + r":[AX] [IOB] \*D )" + re.escape(master) + r"$", re.M)
    text, masters = connection.subn(lambda match: match.group(1) + buffer, text)
    if masters != 2:
        sys.exit(f"FAIL clock_gate_bypass: {masters} connections of {instance} to {master} in {source}, not 2")

    with open(output, "w") as file:
        file.write(text)
    print(f"clock_gate_bypass: {output} has {counts['CLK']} CLK and {counts['GCLK']} GCLK nodes of "
          f"{instance} on A and X")


if __name__ == "__main__":
    main()
