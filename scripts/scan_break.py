#!/usr/bin/env python3
import argparse
import re
import sys


def instance_token(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name + " "
    return "\\" + name + " "


def pin_span(text, instance, pin):
    """Span of the net on one pin of an instance statement."""
    token = " " + instance_token(instance) + " ("
    start = text.find(token)
    if start < 0 or text.find(token, start + 1) >= 0:
        sys.exit(f"scan_break: instance {instance} not found exactly once")
    end = text.find(";", start)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if match is None:
        sys.exit(f"scan_break: {instance} has no pin {pin}")
    return match.start(1), match.end(1)


def chain_flops(args):
    members = {}
    with open(args.order) as order:
        for line in order:
            chain, position, name = line.split()
            members[(int(chain), int(position))] = name
    flop = members.get((args.chain, args.position))
    after = members.get((args.chain, args.position + 1))
    if flop is None or after is None:
        sys.exit(f"scan_break: chain {args.chain} has no flops {args.position} and {args.position + 1}")
    return flop, after


def cut(text, args):
    # The next flop takes the cut flop's scan input, so the chain is one flop short.
    flop, after = chain_flops(args)
    start, end = pin_span(text, flop, "SCD")
    source = text[start:end]
    start, end = pin_span(text, after, "SCD")
    print(f"scan_break: flop {args.position} of chain {args.chain} ({flop}) cut out, "
          f"{after} shifts from {source.strip()}")
    return text[:start] + source + text[end:]


def open_def(text, args):
    # DEF escapes the brackets of a name.
    flop, after = chain_flops(args)
    connection = "( " + re.sub(r"([\[\]])", r"\\\1", after) + " SCD )"
    if text.count(connection) != 1:
        sys.exit(f"scan_break: {connection} not found exactly once")
    print(f"scan_break: chain {args.chain} open after flop {args.position}, {after} SCD unconnected")
    return text.replace(connection, "")


def tie(text, args):
    start, end = pin_span(text, args.instance, args.pin)
    print(f"scan_break: {args.instance} pin {args.pin} tied to {args.value}, was {text[start:end].strip()}")
    return text[:start] + args.value + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="netlist, or DEF for open")
    parser.add_argument("output")
    commands = parser.add_subparsers(dest="command", required=True)
    cut_command = commands.add_parser("cut", help="take one flop out of a chain")
    cut_command.add_argument("order", help="chain order written with the netlist")
    cut_command.add_argument("chain", type=int)
    cut_command.add_argument("position", type=int, help="counted from scan_in, from 1")
    cut_command.set_defaults(edit=cut)
    open_command = commands.add_parser("open", help="leave a chain open in a DEF")
    open_command.add_argument("order", help="chain order written with the netlist")
    open_command.add_argument("chain", type=int)
    open_command.add_argument("position", type=int, help="last flop before the opening")
    open_command.set_defaults(edit=open_def)
    tie_command = commands.add_parser("tie", help="tie one pin of an instance")
    tie_command.add_argument("instance")
    tie_command.add_argument("pin")
    tie_command.add_argument("value")
    tie_command.set_defaults(edit=tie)
    args = parser.parse_args()

    with open(args.source) as file:
        text = file.read()
    text = args.edit(text, args)
    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
