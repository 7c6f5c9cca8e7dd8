#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# The project's own constraint files are written in place. A file sourced from outside the
# project (the sign-off command's budget procedures) stays a source line, and is listed.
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


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_sdc.py SDC OUTPUT")
        sys.exit(2)
    source, output = Path(sys.argv[1]), Path(sys.argv[2])
    outside = []
    lines = inline(source, frozenset(), outside)
    header = [f"# {source} with its constraint files written in, by scripts/handoff_sdc.py"]
    output.write_text("\n".join(header + lines) + "\n")
    count = sum(1 for line in lines if line.endswith(" begins"))
    print(f"ok   {output}: {source} with {count} sourced file{'' if count == 1 else 's'} written in")
    for name in outside:
        print(f"ok   {output}: still sources {name}")


if __name__ == "__main__":
    main()
