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


if __name__ == "__main__":
    main()
