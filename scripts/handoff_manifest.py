#!/usr/bin/env python3
import hashlib
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path


def fail(text):
    print(f"FAIL {text}")
    print("manifest: FAIL")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def moment(path):
    return datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


# A stamp holds the hashes of a stage's inputs, and a stage whose inputs have changed since is stale.
def stamp_state(stamps):
    changed = []
    for stamp in stamps:
        path = Path(stamp)
        if not path.exists():
            changed.append(f"no stamp {stamp}")
            continue
        for line in path.read_text().splitlines():
            parts = line.split("  ", 1)
            if len(parts) != 2 or len(parts[0]) != 64:
                continue
            source = Path(parts[1])
            if not source.exists():
                changed.append(f"{parts[1]} missing")
            elif digest(source) != parts[0]:
                changed.append(parts[1])
    if not stamps:
        return "-"
    if not changed:
        return "current"
    changed = sorted(set(changed))
    more = f" and {len(changed) - 4} more" if len(changed) > 4 else ""
    return "stale: " + ", ".join(changed[:4]) + more


def main():
    if len(sys.argv) != 5:
        print("usage: handoff_manifest.py STAGE SOURCES OUTPUT RUN")
        sys.exit(2)
    stage, sources, output, run = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if commit.returncode != 0 or not commit.stdout.strip():
        fail(f"git describe gave no commit: {commit.stderr.strip()}")

    rows = []
    stale = 0
    for line in sources.read_text().splitlines():
        staged, log, stamps = (line.split("\t") + ["", ""])[:3]
        path = stage / staged
        if not path.exists():
            fail(f"{path} is not in the hand-off")
        log_path = stage / log if log.startswith("readback/") else Path(log)
        if not log_path.exists():
            fail(f"{staged}: no log {log}")
        state = stamp_state(stamps.split())
        stale += state.startswith("stale")
        rows.append([staged, str(path.stat().st_size), digest(path), log, moment(log_path), state])

    listed = {row[0] for row in rows}
    own = {output.name}
    found = {str(path.relative_to(stage)) for path in stage.rglob("*") if path.is_file()}
    extra = sorted(name for name in found - listed - own if not name.startswith("readback/"))
    if extra:
        fail(f"files in the hand-off that the manifest does not list: {', '.join(extra)}")

    # The read-back records travel with the views and are listed after them. The manifest's own log
    # is still being written, so it is left out.
    records = sorted(name for name in found - listed if name.startswith("readback/") and name != "readback/manifest.log")
    for name in records:
        path = stage / name
        rows.append([name, str(path.stat().st_size), digest(path), "-", moment(path), "-"])

    written = datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
    with open(stage / output.name, "w") as file:
        file.write("# Wazn-FL hand-off, written by scripts/handoff_manifest.py\n")
        file.write(f"# commit {commit.stdout.strip()} (git describe --always --dirty at hand-off)\n")
        file.write(f"# run {run or 'not named'}\n")
        file.write(f"# written {written} UTC\n")
        file.write("# made_by is the log of the stage that wrote the file, log_time its time (UTC), and stamps\n")
        file.write("# whether that stage's input hashes still match the working tree; the read-back records under\n")
        file.write("# readback/ carry their own time and no log or stamps\n")
        file.write("file\tbytes\tsha256\tmade_by\tlog_time\tstamps\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    print(f"ok   {stage / output.name}: {len(rows) - len(records)} files and {len(records)} read-back records at "
          f"{commit.stdout.strip()}, {stale} from stale stages")
    print("manifest: PASS")


if __name__ == "__main__":
    main()
