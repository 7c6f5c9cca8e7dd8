#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
HELPERS = ("at_mean_arrival", "mean_clock_arrival")
CALL = re.compile(r"\[\s*(" + "|".join(HELPERS) + r")((?:\s+[^\s\[\]]+)*)\s*\]")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# The project's own constraint files are written in place. A file sourced from outside the
# project (the sign-off command's budget procedures) stays a source line in the draft.
def inline(path, seen, outside):
    if path in seen:
        fail(f"{path} sources itself")
    if not path.exists():
        fail(f"missing {path}")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and match.group(1).startswith("constraints/"):
            inner = Path(match.group(1))
            lines.append(f"# {inner} begins")
            lines.extend(inline(inner, seen | {path}, outside))
            lines.append(f"# {inner} ends")
            continue
        if match:
            outside.append(match.group(1))
        lines.append(line)
    return lines


def draft(source, output):
    outside = []
    lines = inline(source, frozenset(), outside)
    output.write_text("\n".join(lines) + "\n")
    count = sum(1 for line in lines if line.endswith(" begins"))
    calls = sum(len(CALL.findall(line)) for line in lines if not line.lstrip().startswith("#"))
    print(f"ok   {output}: draft of {source} with {count} sourced file{'' if count == 1 else 's'} written in, "
          f"{calls} helper calls, sourcing {' '.join(outside) or 'nothing else'}")


def resolved(path):
    if not path.exists():
        fail(f"missing {path}, the timer session did not resolve the helper's calls")
    record = {"sourced": [], "propagated": [], "calls": []}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        kind = words[0]
        if kind in ("corner", "netlist", "parasitics"):
            record[kind] = words[1:]
        elif kind == "sourced":
            record["sourced"].append(words[1])
        elif kind == "propagated":
            record["propagated"] = words[1:]
        elif kind == "reference" and len(words) == 6:
            record["calls"].append({"command": "at_mean_arrival", "arguments": words[1], "clock": words[2],
                                    "pin": words[3], "arrival": words[4], "mean": words[5]})
        elif kind == "mean" and len(words) == 3:
            record["calls"].append({"command": "mean_clock_arrival", "arguments": words[1], "value": words[2]})
        else:
            fail(f"{path}: cannot read the line '{line}'")
    for key in ("corner", "netlist", "parasitics"):
        if not record.get(key):
            fail(f"{path} has no {key} line")
    return record


def literal(call, where):
    if call["command"] == "mean_clock_arrival":
        return call["value"]
    if re.search(r"[{}\\]", call["pin"]):
        fail(f"{where}: the reference pin {call['pin']} cannot be written in braces")
    return f"[list -clock {call['clock']} -reference_pin [get_pins {{{call['pin']}}}]]"


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# Sign-off times every mode and corner in a session of its own, and the helper picks the register
# nearest the mean clock arrival of that session. That register differs by corner on this design,
# and an SDC holds one reference pin for each delay, so one file is written for each mode and corner,
# with the references of its corner.
def write(source, draft_path, record_path, layout, output):
    outside = []
    lines = inline(source, frozenset(), outside)
    if draft_path.read_text() != "\n".join(lines) + "\n":
        fail(f"{draft_path} is not the draft of {source} as it stands")
    record = resolved(record_path)
    corner, libraries = record["corner"][0], record["corner"][1:]
    calls = record["calls"]

    body = []
    used = 0
    propagated = False
    for number, line in enumerate(lines, 1):
        match = SOURCE.match(line)
        if match:
            path = match.group(1)
            if path not in record["sourced"]:
                fail(f"{source}: {path} is sourced, and the timer session did not read it")
            # The helper propagates every clock when it is first called on a layout with a tree, so
            # its source line gives way to that command.
            body.append(f"# {path} left out, its references are written below")
            if record["propagated"] and not propagated:
                body.append(f"set_propagated_clock [get_clocks {{{' '.join(record['propagated'])}}}]")
                propagated = True
            continue
        if line.lstrip().startswith("#"):
            body.append(line)
            continue

        def replace(found):
            nonlocal used
            if used >= len(calls):
                fail(f"{source} line {number}: {found.group(0)} was not called in the timer session")
            call = calls[used]
            words = found.group(2).split()
            if call["command"] != found.group(1) or call["arguments"].split() != words:
                fail(f"{source} line {number}: {found.group(0)} was called as {call['command']} {call['arguments']}, "
                     "and a call with variable arguments, or inside a loop or procedure, has no single answer")
            used += 1
            return literal(call, f"{source} line {number}")

        body.append(CALL.sub(replace, line))
    if used != len(calls):
        fail(f"{source}: the timer session made {len(calls)} helper calls, and the file holds {used}")

    for number, line in enumerate(body, 1):
        if line.lstrip().startswith("#"):
            continue
        for word in HELPERS + ("clock_arrival", "/opt/signoff", "SIGNOFF_", "clock_tree_built"):
            if word in line:
                fail(f"{output} line {number} still needs the sign-off helper: {line.strip()}")

    # Files of the hand-off are named as the hand-off holds them.
    handoff = output.parent.parent.resolve()

    def named(path):
        path = Path(path).resolve()
        return str(path.relative_to(handoff)) if path.is_relative_to(handoff) else str(path)

    inner = [line[2:-7] for line in lines if line.startswith("# ") and line.endswith(" begins")]
    header = [f"# Written by scripts/handoff_sdc.py from {source}"
              f"{', with ' + ', '.join(inner) + ' written in,' if inner else ''}"
              f" for the layout {layout} (sha256 {digest(layout)})",
              f"# Resolved at the {corner} corner on {named(record['netlist'][0])} with {named(record['parasitics'][0])}"
              f" and {', '.join(Path(library).name for library in libraries)}"]
    for call in calls:
        if call["command"] == "at_mean_arrival":
            header.append(f"# [at_mean_arrival {call['arguments']}] resolves to -clock {call['clock']}"
                          f" -reference_pin {call['pin']} at {corner}, whose clock arrives at {call['arrival']} ns"
                          f" against the register mean of {call['mean']} ns")
        else:
            header.append(f"# [mean_clock_arrival {call['arguments']}] resolves to {call['value']} ns at {corner}")
    output.write_text("\n".join(header + body) + "\n")
    print(f"ok   {output}: {source} for {corner}, {len(calls)} helper calls resolved, "
          f"{len(outside)} outside source{'' if len(outside) == 1 else 's'} left out")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "draft":
        draft(Path(sys.argv[2]), Path(sys.argv[3]))
    elif len(sys.argv) == 7 and sys.argv[1] == "write":
        write(*(Path(argument) for argument in sys.argv[2:]))
    else:
        print("usage: handoff_sdc.py draft SDC DRAFT")
        print("       handoff_sdc.py write SDC DRAFT RESOLVED LAYOUT OUTPUT")
        sys.exit(2)


if __name__ == "__main__":
    main()
