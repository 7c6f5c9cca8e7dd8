#!/bin/bash
set -u -o pipefail
if [ $# -lt 3 ]; then
    echo "usage: tools/equiv.sh DESIGN_JSON NETLIST WORK_DIR [BLACK_BOX...]"
    exit 5
fi
design_json=$1
netlist=$2
work=$3
shift 3
boxes=("$@")

threads=${EQUIV_THREADS:-3}
budget=${EQUIV_BUDGET:-900}
synth=${SYNTH:-gatesyn}
equiv_cmd=${EQUIV_CMD:-eqcheck --config}
scan_enable=scan_en
scan_outputs=scan_out

fail() {
    echo "equiv: FAIL $*"
    exit 5
}

# DESIGN
for file in "$design_json" "$netlist"; do
    [ -s "$file" ] || fail "missing $file"
done
read_design() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print({"top": design["top"], "files": " ".join(design["files"]),
       "clocks": ", ".join("'\''%s'\''" % clock["port"] for clock in design["clocks"])}[sys.argv[2]])' "$design_json" "$1"
}
top=$(read_design top) || fail "unreadable $design_json"
rtl_files=$(read_design files) || fail "no files in $design_json"
clocks=$(read_design clocks) || fail "no clocks in $design_json"
clock_count=$(echo "$clocks" | tr ',' '\n' | wc -l)
stages=${EQUIV_STAGES:-build/$top/synth/stages}   # a patched copy has a synthesis of its own
[ -d "$stages" ] || fail "missing $stages"
for file in $rtl_files; do
    [ -s "$file" ] || fail "missing $file"
done

[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
libraries=(
    "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
for file in "${libraries[@]}"; do
    [ -s "$file" ] || fail "missing $file"
done

# WORK FOLDER
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder and reads everything from in/ below it.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/equiv.log"
mkdir -p "$work/in"
cp -rL "$stages" "$work/in/stages"

# REFERENCE
# The partition's scan outputs are a wire from its scan inputs in the RTL and the end of a chain in the
# layout, so they are removed from both sides.
options=()
for file in "${libraries[@]}"; do
    options+=(--lib "$file")
done
for box in "${boxes[@]}"; do
    options+=(--blackbox "$box")
done
$synth ref --top "$top" --threads "$threads" "${options[@]}" \
    --remove-port "$scan_outputs" --findings "$work/in/reference.findings" -o "$work/in/reference.v" \
    $rtl_files > "$work/in/reference.log" 2>&1 || { tail -n 20 "$work/in/reference.log"; fail "no reference for $top"; }
[ -e "$work/in/reference.v.boxes" ] || fail "no box file beside the reference"

# NETLIST
python3 - "$netlist" "$work/in/netlist.v" "$scan_outputs" <<'EOF' || fail "cannot remove $scan_outputs from $netlist"
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
end = text.index(");") + 2
header, body = text[:end], text[end:]
header, found = re.subn(r"([(,])\s*%s\s*(?=[,)])" % re.escape(port), r"\1", header, count=1)
header = re.sub(r",\s*,", ",", header).replace("(,", "(").replace(",)", ")")
body, declared = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                         count=1, flags=re.M)
if not (found and declared):
    sys.exit("no output port %s in %s" % (port, source))

# Spare cells have tied inputs and open outputs. Their flops, which no register of the RTL partners,
# kept the checker from any answer on a netlist with one gate changed, so they are taken out here.
# A spare whose output was joined to logic would leave that net undriven in the copy.
body, spares = re.subn(r"\n\s*sg13g2_\w+\s+spare_\w+\s*\([^;]*\);", "", body)
print("equiv: %d spare cells taken out of the netlist" % spares)
open(target, "w").write(header + body)
EOF

# JOB
# Two clocks need the control rule off, and crossings are then left to the timing checks.
library_list=$(printf "'%s', " "${libraries[@]}")
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${library_list%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    [ "$clock_count" -gt 1 ] && echo "control_rule: off"
    echo "constants: {$scan_enable: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# CHECK
# Only exit 0 is a pass. Exit 2 is no answer, which a real difference can also end in.
start=$SECONDS
(cd "$work" && timeout --kill-after=30 $((budget + 600)) $equiv_cmd job.yaml) > "$work/equiv.log" 2>&1
status=$?
seconds=$((SECONDS - start))

grep -E "Verdict:|diagnosis:|Found difference|\[(error|critical)\]" "$work/equiv.log" | sed "s/^\(\[[^]]*\] \)*//"
if [ $status -eq 0 ]; then
    python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
sys.exit(not (report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0))' "$work/report.json" 2>/dev/null ||
        { echo "equiv: FAIL $top, exit 0 without a report of equivalence ($work, $seconds s)"; exit 5; }
    echo "equiv: PASS $top ($netlist, $seconds s)"
else
    [ $status -ge 124 ] && echo "equiv: time-out after $seconds s"
    echo "equiv: FAIL $top, exit $status ($work/equiv.log, $seconds s)"
fi
exit $status
