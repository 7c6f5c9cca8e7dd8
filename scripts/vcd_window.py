#!/usr/bin/env python3
import argparse
import mmap
import re
import sys

UNKNOWN = re.compile(rb"^(?:[xXzZ]\S*|[bB][01xXzZ]*[xXzZ][01xXzZ]* \S+)$", re.M)


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def split(line):
    if line[:1] in (b"b", b"B", b"r", b"R"):
        value, signal = line.split(b" ", 1)
        return value, signal
    return line[:1], line[1:]


def lines_of(text, size=1 << 26):
    position = 0
    while position < len(text):
        cut = text.rfind(b"\n", position, position + size) + 1
        if cut <= position:
            cut = len(text)
        yield from text[position:cut].splitlines()
        position = cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", help="dump of the windows, switched off between them")
    parser.add_argument("output")
    parser.add_argument("start_ns", type=float)
    parser.add_argument("end_ns", type=float)
    args = parser.parse_args()

    start = round(args.start_ns * 1000)
    end = round(args.end_ns * 1000)

    with open(args.vcd, "rb") as file:
        try:
            dump = mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ)
        except ValueError:
            fail(f"{args.vcd} is empty")

    # HEADER
    header_end = dump.find(b"$enddefinitions $end\n")
    if header_end < 0:
        fail(f"{args.vcd}: no $enddefinitions")
    header_end += len(b"$enddefinitions $end\n")
    timescale = re.search(rb"\$timescale\s+(\S+\s*\S*)\s+\$end", dump[:header_end])
    if not timescale or timescale.group(1).replace(b" ", b"") != b"1ps":
        fail(f"{args.vcd}: timescale is not 1 ps")

    # WINDOW START
    # The dump is switched on at the start, where every signal is dumped once.
    marker = f"\n#{start}\n$dumpon\n".encode()
    values = dump.find(marker, header_end - 1)
    if values < 0:
        fail(f"{args.vcd}: dump not switched on at {start} ps")
    values += len(marker)
    changes = dump.find(b"\n$end\n", values)
    if changes < 0:
        fail(f"{args.vcd}: dump at {start} ps has no end")
    first = dump[values:changes + 1]
    changes += len(b"\n$end\n")

    # WINDOW END
    marker = f"\n#{end}\n$dumpoff\n".encode()
    stop = dump.find(marker, changes - 1)
    if stop < 0:
        fail(f"{args.vcd}: dump not switched off at {end} ps")
    body = dump[changes:stop + 1]
    if re.search(rb"^\$", body, re.M):
        fail(f"{args.vcd}: dump command inside the window {start} to {end} ps")
    times = [int(time) for time in re.findall(rb"^#(\d+)$", body, re.M)]
    if times and (times[0] <= start or times[-1] >= end or times != sorted(times)):
        fail(f"{args.vcd}: times out of order inside the window {start} to {end} ps")

    # DELTA GLITCHES
    # A zero-delay run can change a net several times at one time step. Only the last value of each
    # step is kept, and only where it differs from the value before the step, so that no pulse of zero
    # width is counted as two transitions.
    state = {}
    for line in first.splitlines():
        value, signal = split(line)
        state[signal] = value
    kept = 0
    dropped = 0
    with open(args.output, "wb") as output:
        output.write(dump[:header_end])
        output.write(f"#{start}\n$dumpvars\n".encode())
        output.write(first)
        output.write(b"$end\n")
        lines = []
        step = {}
        for line in lines_of(body):
            if line[:1] == b"#":
                for signal, value in step.items():
                    if state.get(signal) != value:
                        state[signal] = value
                        lines.append(value + signal if len(value) == 1 else value + b" " + signal)
                        kept += 1
                step.clear()
                lines.append(line)
                if len(lines) > 1000000:
                    output.write(b"\n".join(lines) + b"\n")
                    lines.clear()
            elif line:
                value, signal = split(line)
                step[signal] = value
                dropped += 1
        for signal, value in step.items():
            if state.get(signal) != value:
                lines.append(value + signal if len(value) == 1 else value + b" " + signal)
                kept += 1
        if lines:
            output.write(b"\n".join(lines) + b"\n")
        output.write(f"#{end}\n".encode())
    dropped -= kept

    # FIGURES
    print(f"vcd: window {args.start_ns:.3f} to {args.end_ns:.3f} ns, {len(state)} signals, "
          f"{len(times)} times, {kept} changes, {dropped} delta changes dropped")
    print(f"vcd: {len(UNKNOWN.findall(first))} signals unknown at the start, "
          f"{len(UNKNOWN.findall(body))} changes to an unknown value")


if __name__ == "__main__":
    main()
