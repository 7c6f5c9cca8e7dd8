#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

GENERATOR = "scripts/results_tables.py"
FLAT_RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
SKEW_CORNERS = ["slow", "typ", "fast"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


class Unreadable(Exception):
    pass


def read(path):
    if not path.exists():
        raise Unreadable(f"missing {path}")
    return path.read_text()


def one(pattern, text, what, flags=re.M):
    found = re.findall(pattern, text, flags)
    if len(found) != 1:
        raise Unreadable(f"{what}: {len(found)} lines match, not one")
    return found[0]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


# FLAT TIMING
# The worst slacks come from each session's log. The failing endpoints are counted in its report,
# which lists at most ten paths, one an endpoint, in each path group, so a group whose ten paths all
# fail gives a lower bound.
def failing_endpoints(report, side, wns, tns):
    groups = {}
    for path in re.split(r"^Startpoint: ", report, flags=re.M)[1:]:
        kind = re.search(r"^Path Type: (max|min)$", path, re.M)
        group = re.search(r"^Path Group: (.+)$", path, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not (kind and group and slack):
            raise Unreadable("a path of the report has no type, group or slack")
        if kind.group(1) != side:
            continue
        listed, failing = groups.get(group.group(1), (0, 0))
        groups[group.group(1)] = (listed + 1, failing + (slack.group(2) == "VIOLATED"))
    count = sum(failing for listed, failing in groups.values())
    saturated = any(failing == listed == 10 for listed, failing in groups.values())
    if not saturated:
        return str(count)
    # No failing endpoint has less slack than the worst, so the total gives a bound of its own.
    return f"at least {max(count, math.ceil(round(tns / wns, 6)))}"


def flat_section(folder):
    rows = []
    for mode, corner in FLAT_RUNS:
        log = read(folder / f"{mode}_{corner}.log")
        report = read(folder / f"{mode}_{corner}.rpt")
        verdict = one(rf"^flat-timing {mode} {corner}: (PASS|FAIL)$", log, f"{mode} {corner} verdict")
        cells = [mode, corner]
        for check, side in (("setup", "max"), ("hold", "min")):
            wns, tns = one(rf"^(?:ok  |FAIL) {check} WNS ([-+][\d.]+) ns, TNS (-?[\d.]+) ns$", log, f"{mode} {corner} {check}")
            cells += [wns, tns, failing_endpoints(report, side, float(wns), float(tns))]
        rows.append(cells + [verdict])
    header = ["Mode", "Corner", "Setup WNS", "Setup TNS", "Failing", "Hold WNS", "Hold TNS", "Failing", "Verdict"]
    return table(header, rows)


# IDLE POWER
def power_section(folder):
    log = read(folder / "idle-power.log")
    dump = read(folder / "workload" / "workload.log")
    gated = read(folder / "gated-share.log")
    corner = one(r"^ok   (\w+) corner, .+$", log, "power corner")
    rows = []
    for window in ("full", "idle"):
        start = one(rf"^FIGURE {window}_start_ns ([\d.]+)$", dump, f"{window} window start")
        end = one(rf"^FIGURE {window}_end_ns ([\d.]+)$", dump, f"{window} window end")
        total, sram, cells, clock = one(
            rf"^ok   {window} window: total ([\d.]+) mW, SRAM ([\d.]+) mW, standard cells ([\d.]+) mW, clock network ([\d.]+) mW$",
            log, f"{window} window power")
        rows.append([{"full": "full load", "idle": "idle"}[window], corner, f"{start} to {end}", cells, clock, sram, total])
    windows = table(["Window", "Corner", "Time (ns)", "Standard cells (mW)", "Clock network (mW)", "SRAM (mW)", "Total (mW)"],
                    rows)

    ratio_state, ratio, ratio_limit = one(r"^(ok  |FAIL) idle standard-cell power ([\d.]+) % of full load \(limit ([\d.]+) %\)$",
                                          log, "idle ratio")
    one(r"^idle-power: (PASS|FAIL)$", log, "idle-power verdict")
    share_state, share, flops, limit = one(
        r"^(ok  |FAIL) ([\d.]+) % of flops behind a clock gate \(([\d]+ of [\d]+), both levels, limit ([\d.]+) %\)$",
        gated, "gated share")
    one(r"^gated-share: (PASS|FAIL)$", gated, "gated-share verdict")
    verdict = lambda state: "met" if state.strip() == "ok" else "missed"
    measures = table(["Measure", "Value", "Limit", "Result"], [
        ["idle over full-load standard-cell power", f"{ratio} %", f"at most {ratio_limit} %", verdict(ratio_state)],
        ["flip-flops behind a clock gate", f"{share} % ({flops})", f"at least {limit} %", verdict(share_state)],
    ])
    return windows + [""] + measures


# SKEW AND INSERTION DELAY
GROUP = re.compile(r"^ok   (?:func \w+: )?([\w+]+) group (\S+) insertion min (-?[\d.]+), mean (-?[\d.]+), max (-?[\d.]+) ns over (\d+) pins$")


def skew_section(folder):
    groups = {}
    for corner in SKEW_CORNERS:
        log = read(folder / f"func_{corner}.log")
        one(rf"^skew func {corner}: (PASS|FAIL)$", log, f"skew {corner} verdict")
        found = {}
        for line in log.splitlines():
            match = GROUP.match(line)
            if match:
                clock, name, low, mean, high, pins = match.groups()
                found[name] = (clock, float(low), float(mean), float(high), int(pins))
            elif " group " in line and " insertion " in line:
                raise Unreadable(f"func_{corner}.log: unread group line: {line}")
        if not found:
            raise Unreadable(f"func_{corner}.log has no group lines")
        absent = [name for name in PARTITIONS if name not in found]
        if absent:
            raise Unreadable(f"func_{corner}.log has no group for {', '.join(absent)}")
        if not [name for name in found if not name.startswith("u_part")]:
            raise Unreadable(f"func_{corner}.log has no group of the top")
        groups[corner] = found
    names = list(groups[SKEW_CORNERS[0]])
    for corner in SKEW_CORNERS[1:]:
        if sorted(groups[corner]) != sorted(names):
            raise Unreadable(f"the groups of {corner} differ from those of {SKEW_CORNERS[0]}")

    lines = []
    for title, members in (("Partition instances", [name for name in names if name.startswith("u_part")]),
                           ("Top groups", [name for name in names if not name.startswith("u_part")])):
        rows = []
        for name in members:
            clock, pins = groups["slow"][name][0], groups["slow"][name][4]
            cells = []
            for corner in SKEW_CORNERS:
                _, low, mean, high, _ = groups[corner][name]
                cells.append(f"{high - low:.3f} ({low:.3f} / {mean:.3f} / {high:.3f})")
            rows.append([name, clock, pins] + cells)
        lines += [f"{title}:", ""] + table(["Group", "Clock", "Pins"] + [f"{corner} (ns)" for corner in SKEW_CORNERS], rows) + [""]
    return lines[:-1]


SECTIONS = {
    "flat": (flat_section, "build/timing/flat", "the logs and reports of the flat-timing sessions"),
    "power": (power_section, "build/power", "the idle-power and gated-share logs"),
    "skew": (skew_section, "build/timing/skew", "the logs of the skew sessions"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default="doc/results.rst")
    parser.add_argument("--out", help="write here instead of over --doc")
    parser.add_argument("--run", required=True, help="the run that made the build outputs, as the runs table names it")
    parser.add_argument("--sections", default="flat,power,skew")
    for name, (_, folder, _) in SECTIONS.items():
        parser.add_argument(f"--{name}", default=folder, help=f"folder of the {name} outputs")
    options = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    if not commit:
        print("FAIL git describe gave no commit")
        sys.exit(1)
    text = read(Path(options.doc))
    failures = 0
    for name in options.sections.split(","):
        if name not in SECTIONS:
            print(f"FAIL no section {name}")
            failures += 1
            continue
        make, _, what = SECTIONS[name]
        folder = Path(getattr(options, name))
        try:
            lines = make(folder)
        except Unreadable as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        block = [f".. Generated by {GENERATOR} from {what} in {folder}.", "",
                 f"Run ``{options.run}``, tables written at commit ``{commit}``.", ""] + lines
        pattern = re.compile(rf"(^\.\. table {name}\n)(.*?)(^\.\. end of table {name}\n)", re.M | re.S)
        if len(pattern.findall(text)) != 1:
            print(f"FAIL {name}: {options.doc} has no single pair of '.. table {name}' and '.. end of table {name}' lines")
            failures += 1
            continue
        text = pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(block) + "\n\n" + match.group(3), text)
        print(f"ok   {name}: {len(lines)} lines from {folder}")
    if failures:
        print("results: FAIL, nothing written")
        sys.exit(1)
    output = Path(options.out or options.doc)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"results: PASS, {output} written")


if __name__ == "__main__":
    main()
