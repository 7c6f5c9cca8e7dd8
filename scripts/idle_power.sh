#!/bin/bash
set -u -o pipefail
[ $# -ge 5 ] || { echo "usage: idle_power.sh DIR PARTITION_NETLIST TOP_NETLIST RTL_LOG SIMULATION_COMMAND..."; exit 2; }
dir=$1
part_netlist=$2
top_netlist=$3
rtl_log=$4
shift 4

failed() {
    echo "FAIL $1"
    echo "idle-power: FAIL"
    exit 1
}

for name in POWER_STA_CMD POWER_CORNER POWER_PARASITICS POWER_THREADS; do
    [ -n "${!name:-}" ] || failed "$name is not set"
done
for file in "$part_netlist" "$top_netlist" "$rtl_log"; do
    [ -f "$file" ] || failed "missing $file"
done
mkdir -p "$dir"
rm -f "$dir"/*.vcd "$dir"/*.log

# WINDOWS
# Taken from the RTL run of the same test, since the dump must know them before the netlist run starts.
figures() { grep -E '^FIGURE (full|idle)_(start|end)_ns [0-9.]+$' "$1"; }
windows=$(figures "$rtl_log" | awk '{ printf " +%s=%s", $2, $3 }')
[ "$(figures "$rtl_log" | wc -l)" -eq 4 ] || failed "no four window times in $rtl_log"

# NETLIST RUN
start=$SECONDS
CHECK_TIMEOUT=900 scripts/check_sim.sh "$dir/workload.log" "BENCH PASS" "$@" "$part_netlist" "$top_netlist" \
    +test=workload +power_vcd="$dir/workload.vcd" $windows > "$dir/check_sim.log" 2>&1
status=$?
tail -n 1 "$dir/check_sim.log"
[ $status -eq 0 ] || failed "netlist run of the workload ($dir/workload.log)"
diff <(figures "$rtl_log") <(figures "$dir/workload.log") || failed "the netlist run has other windows than the RTL run"
[ "$(grep -c '^power_tb: dump o[nf]* at' "$dir/workload.log")" -eq 4 ] || failed "the dump was not switched at the four window times"
echo "idle-power: netlist run $((SECONDS - start)) s"

# SLICES
start=$SECONDS
read -r full_start full_end idle_start idle_end <<< "$(figures "$rtl_log" | awk '{ printf "%s ", $3 }')"
python3 scripts/vcd_window.py "$dir/workload.vcd" "$dir/full.vcd" "$full_start" "$full_end" > "$dir/full_vcd.log" 2>&1 &
full=$!
python3 scripts/vcd_window.py "$dir/workload.vcd" "$dir/idle.vcd" "$idle_start" "$idle_end" > "$dir/idle_vcd.log" 2>&1
idle_status=$?
wait $full
full_status=$?
cat "$dir/full_vcd.log" "$dir/idle_vcd.log"
[ $full_status -eq 0 ] || failed "full window not cut from the dump"
[ $idle_status -eq 0 ] || failed "idle window not cut from the dump"
rm -f "$dir/workload.vcd"
echo "idle-power: windows cut in $((SECONDS - start)) s"

# POWER
start=$SECONDS
POWER_TOP_NETLIST=$top_netlist POWER_PART_NETLIST=$part_netlist POWER_FULL_VCD=$dir/full.vcd \
    POWER_IDLE_VCD=$dir/idle.vcd THREADS=$POWER_THREADS timeout --kill-after=10 1800 $POWER_STA_CMD \
    scripts/idle_power.tcl > "$dir/power.log" 2>&1
status=$?
grep -E '^(ok|FAIL) |^idle-power: (PASS|FAIL)$' "$dir/power.log"
echo "idle-power: power session $((SECONDS - start)) s"
verdict=$(tail -n 1 "$dir/power.log")
if [ $status -eq 0 ] && [ "$verdict" = "idle-power: PASS" ]; then
    exit 0
fi
grep -q '^idle-power: FAIL$' "$dir/power.log" || failed "power session ended with status $status and no verdict ($dir/power.log)"
exit 1
