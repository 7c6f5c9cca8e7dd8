#!/bin/bash
set -u -o pipefail

failures=0
fail() { echo "FAIL $1"; failures=$((failures + 1)); }
stop() { fail "$1"; echo "handoff: FAIL"; exit 1; }

for name in HANDOFF HANDOFF_STAGE HANDOFF_JOBS HANDOFF_PART_FINAL HANDOFF_TOP_FINAL HANDOFF_PART_VIEWS \
        HANDOFF_PART_SPEF HANDOFF_TOP_SPEF HANDOFF_PART_STAMPS HANDOFF_TOP_STAMPS HANDOFF_PART_OUTLINE \
        HANDOFF_TOP_OUTLINE HANDOFF_FLAT_LOG HANDOFF_POWER_LOG HANDOFF_READ HANDOFF_GDS_READ HANDOFF_SIM \
        HANDOFF_SIM_FILES HANDOFF_CELL_LEFS HANDOFF_TIMER HANDOFF_PART_REPORT HANDOFF_PART_REPORT_NAME \
        HANDOFF_TOP_REPORT HANDOFF_TOP_REPORT_NAME HANDOFF_TOLERANCE; do
    [ -n "${!name:-}" ] || stop "$name is not set"
done
[ "$HANDOFF_JOBS" -le 4 ] || stop "HANDOFF_JOBS is $HANDOFF_JOBS, more than 4"
corners="slow typ fast"
modes="func shift"
stage=$HANDOFF_STAGE
readback=$stage/readback

# CONTENTS
# One line a file: the hand-off name, the file it is copied from (or - when the hand-off writes it),
# the log of the stage that wrote it (under readback/ when that is the hand-off), and the stamps of
# the stages behind it.
part_final=$HANDOFF_PART_FINAL
top_final=$HANDOFF_TOP_FINAL
views=$HANDOFF_PART_VIEWS
contents=()
add() { contents+=("$1"$'\t'"$2"$'\t'"$3"$'\t'"$4"); }

add wfl_part/wfl_part.gds "$part_final/final.gds" "$part_final/gds.log" "$HANDOFF_PART_STAMPS $part_final/gds.sha"
add wfl_part/wfl_part.lef "$views/wfl_part.lef" "$part_final/final.log" "$HANDOFF_PART_STAMPS"
for corner in $corners; do
    add "wfl_part/wfl_part_$corner.lib" "$views/wfl_part_$corner.lib" "$views/wfl_part_$corner.log" "$HANDOFF_PART_STAMPS $views/$corner.sha"
done
add wfl_part/wfl_part.v "$part_final/final.v" "$part_final/final.log" "$HANDOFF_PART_STAMPS"
add wfl_part/wfl_part_physical.v - readback/wfl_part_physical.log "$HANDOFF_PART_STAMPS"
for corner in $corners; do
    add "wfl_part/wfl_part_$corner.spef" "$HANDOFF_PART_SPEF/wfl_part_$corner.spef" "$HANDOFF_PART_SPEF/wfl_part_$corner.log" \
        "$HANDOFF_PART_STAMPS $HANDOFF_PART_SPEF/$corner.sha"
done
add wfl_part/wfl_part_pins.tsv - readback/lef.log "$HANDOFF_PART_STAMPS"

add wfl_top/wfl_top.gds "$top_final/final.gds" "$top_final/gds.log" "$HANDOFF_TOP_STAMPS $top_final/gds.sha $part_final/gds.sha"
add wfl_top/wfl_top.v "$top_final/final.v" "$top_final/final.log" "$HANDOFF_TOP_STAMPS"
add wfl_top/wfl_top_physical.v - readback/wfl_top_physical.log "$HANDOFF_TOP_STAMPS"
for corner in $corners; do
    add "wfl_top/wfl_top_$corner.spef" "$HANDOFF_TOP_SPEF/wfl_top_$corner.spef" "$HANDOFF_TOP_SPEF/wfl_top_$corner.log" \
        "$HANDOFF_TOP_STAMPS $HANDOFF_TOP_SPEF/$corner.sha"
done
# The constraints follow the layout, whose references they hold.
for level in wfl_part wfl_top; do
    [ $level = wfl_part ] && stamps=$HANDOFF_PART_STAMPS || stamps=$HANDOFF_TOP_STAMPS
    for mode in $modes; do
        for corner in $corners; do add "$level/$level.$mode.$corner.sdc" - readback/sdc.log "$stamps"; done
    done
done

add doc/port_budgets.rst "$(dirname "$HANDOFF_FLAT_LOG")/port_budgets.rst" "$(dirname "$HANDOFF_FLAT_LOG")/port_budgets.log" ""
add doc/pin_order.rst - readback/pin_order.log ""
add doc/flat-timing.log "$HANDOFF_FLAT_LOG" "$HANDOFF_FLAT_LOG" ""
add doc/idle-power.log "$HANDOFF_POWER_LOG" "$HANDOFF_POWER_LOG" ""

# INPUTS
# Every file is looked for before anything is written, and all that are missing are named.
missing=0
for line in "${contents[@]}"; do
    IFS=$'\t' read -r name source log stamps <<< "$line"
    if [ "$source" != - ] && [ ! -f "$source" ]; then fail "missing $source"; missing=1; fi
done
for file in "$part_final/final.def" "$top_final/final.def" $HANDOFF_CELL_LEFS "$HANDOFF_PART_REPORT" "$HANDOFF_TOP_REPORT"; do
    [ -f "$file" ] || { fail "missing $file"; missing=1; }
done
[ $missing = 0 ] || stop "the hand-off needs every input above, and makes none of them"

rm -rf "$stage"
mkdir -p "$stage/wfl_part" "$stage/wfl_top" "$stage/doc" "$readback"
echo "handoff: staging in $stage"

# COPIES
# A file that a flow rewrites while it is copied differs from its copy, and fails the hand-off.
sources=$readback/sources.tsv
: > "$sources"
for line in "${contents[@]}"; do
    IFS=$'\t' read -r name source log stamps <<< "$line"
    printf '%s\t%s\t%s\n' "$name" "$log" "$stamps" >> "$sources"
    [ "$source" = - ] && continue
    cp --preserve=timestamps "$source" "$stage/$name" || { fail "$source not copied"; continue; }
    cmp -s "$source" "$stage/$name" || fail "$source changed while it was copied, try again"
done
echo "handoff: $(grep -c . "$sources") files listed, copies made"

# PIN ORDER
# The Pins section of the floorplan chapter, as the specification gives it.
awk 'BEGIN { print ".. Taken from the floorplan chapter of the specification by scripts/handoff_views.sh.\n" }
    { line[NR] = $0 }
    END {
        for (i = 1; i < NR; i++) if (line[i] == "Pins" && line[i + 1] ~ /^~~~+$/) start = i
        if (!start) exit 1
        for (i = start; i <= NR; i++) {
            if (i > start + 1 && i < NR && line[i + 1] ~ /^(~~~+|---+|===+)$/) break
            print line[i]
        }
    }' doc/floorplan.rst > "$stage/doc/pin_order.rst" 2> "$readback/pin_order.log"
if [ $? = 0 ] && grep -q scan_en "$stage/doc/pin_order.rst"; then
    echo "ok   pin order from doc/floorplan.rst" | tee -a "$readback/pin_order.log"
else
    fail "no Pins section in doc/floorplan.rst"
fi

# SESSIONS
# Every read-back ends with its verdict line. At most HANDOFF_JOBS run at once, one thread each.
sessions=()
session() {
    local name=$1 verdict=$2
    shift 2
    while [ "$(jobs -rp | wc -l)" -ge "$HANDOFF_JOBS" ]; do wait -n; done
    { "$@" > "$readback/$name.log" 2>&1; echo $? > "$readback/$name.rc"; } &
    sessions+=("$name"$'\t'"$verdict")
}

verdicts() {
    wait
    local item name verdict log code
    for item in "${sessions[@]}"; do
        IFS=$'\t' read -r name verdict <<< "$item"
        log=$readback/$name.log
        code=$(cat "$readback/$name.rc" 2>/dev/null || echo none)
        grep -E '^(ok   |FAIL )' "$log" | sed -E "s/^(ok  |FAIL) /\1 $name: /"
        if [ "$code" = 0 ] && tail -n 1 "$log" | grep -qE "^$verdict: PASS( |$)"; then
            grep -qE '^(ok   |FAIL )' "$log" || echo "ok   $name: $(tail -n 1 "$log")"
        elif tail -n 1 "$log" | grep -qE "^$verdict: FAIL( |$)"; then
            fail "$name: $(tail -n 1 "$log")"
        else
            fail "$name ended with code $code and no verdict, see $log"
        fi
    done
    sessions=()
}

read_with() { env THREADS=1 "$@"; }

# CONSTRAINT DRAFTS
# Each mode's constraint files are written into one draft, which still calls the sign-off helper.
for level in wfl_part wfl_top; do
    for mode in $modes; do
        python3 scripts/handoff_sdc.py draft "constraints/$level.$mode.sdc" "$readback/$level.$mode.draft.sdc" \
            || fail "constraints/$level.$mode.sdc gives no draft"
    done
done > "$readback/sdc.log" 2>&1
cat "$readback/sdc.log"

# REFERENCES
# A timer session for each mode and corner reads the draft with the helper on the level's copies, as
# sign-off reads it on the layout, and records what every helper call resolved to.
for level in wfl_part wfl_top; do
    for mode in $modes; do
        for corner in $corners; do
            blocks=()
            [ $level = wfl_top ] && blocks=(REFERENCE_BLOCK_LIBS="$stage/wfl_part/wfl_part_$corner.lib" \
                REFERENCE_BLOCK_LEFS="$stage/wfl_part/wfl_part.lef")
            session "reference_${level}_${mode}_$corner" "reference $level $mode $corner" read_with REFERENCE_LEVEL=$level \
                REFERENCE_MODE=$mode REFERENCE_CORNER=$corner REFERENCE_DRAFT="$readback/$level.$mode.draft.sdc" \
                REFERENCE_NETLIST="$stage/$level/$level.v" REFERENCE_SPEF="$stage/$level/${level}_$corner.spef" \
                REFERENCE_OUT="$readback/reference_${level}_${mode}_$corner.tsv" "${blocks[@]}" \
                $HANDOFF_TIMER scripts/handoff_reference.tcl
        done
    done
done

# PHYSICAL NETLISTS
session wfl_part_physical "netlist wfl_part_physical.v" read_with NETLIST_DEF="$part_final/final.def" \
    NETLIST_OUT="$stage/wfl_part/wfl_part_physical.v" $HANDOFF_READ scripts/handoff_netlist.tcl
session wfl_top_physical "netlist wfl_top_physical.v" read_with NETLIST_DEF="$top_final/final.def" \
    NETLIST_BLOCK_LEFS="$stage/wfl_part/wfl_part.lef" NETLIST_OUT="$stage/wfl_top/wfl_top_physical.v" \
    $HANDOFF_READ scripts/handoff_netlist.tcl
verdicts

# CONSTRAINTS
# One file for each mode and corner, with the helper's calls written as their answers at that corner.
for level in wfl_part wfl_top; do
    [ $level = wfl_part ] && final=$part_final || final=$top_final
    for mode in $modes; do
        for corner in $corners; do
            python3 scripts/handoff_sdc.py write "constraints/$level.$mode.sdc" "$readback/$level.$mode.draft.sdc" \
                "$readback/reference_${level}_${mode}_$corner.tsv" "$final/final.def" "$stage/$level/$level.$mode.$corner.sdc" \
                || fail "constraints/$level.$mode.sdc not written out for $corner"
        done
    done
done > "$readback/sdc_write.log" 2>&1
tee -a "$readback/sdc.log" < "$readback/sdc_write.log"

# READ-BACKS
# Every view is read from its copy in the hand-off.
lefs="$HANDOFF_CELL_LEFS $stage/wfl_part/wfl_part.lef"
session gds_wfl_part "gds wfl_part" $HANDOFF_GDS_READ scripts/handoff_gds.py -rd gds="$stage/wfl_part/wfl_part.gds" \
    -rd design_def="$part_final/final.def" -rd top=wfl_part -rd outline="$HANDOFF_PART_OUTLINE" -rd lef_files="$lefs" \
    -rd sram=RM_IHPSG13_2P_512x32_c2_bm_bist -rd srams=4
session gds_wfl_top "gds wfl_top" $HANDOFF_GDS_READ scripts/handoff_gds.py -rd gds="$stage/wfl_top/wfl_top.gds" \
    -rd design_def="$top_final/final.def" -rd top=wfl_top -rd outline="$HANDOFF_TOP_OUTLINE" -rd lef_files="$lefs" \
    -rd sram=RM_IHPSG13_2P_512x32_c2_bm_bist -rd srams=20 -rd block_outlines="wfl_part:${HANDOFF_PART_OUTLINE/ /:}"
session lef lef read_with LEF_FILE="$stage/wfl_part/wfl_part.lef" LEF_OUTLINE="$HANDOFF_PART_OUTLINE" \
    LEF_PINS="$stage/wfl_part/wfl_part_pins.tsv" $HANDOFF_READ scripts/handoff_lef.tcl
for corner in $corners; do
    session "lib_$corner" "lib $corner" read_with LIB_CORNER=$corner LIB_FILE="$stage/wfl_part/wfl_part_$corner.lib" \
        LEF_FILE="$stage/wfl_part/wfl_part.lef" $HANDOFF_READ scripts/handoff_lib.tcl
done

# The constraints of each mode are read once, func with the slow parasitics and shift with the fast.
sdc_of() { case $1 in slow) echo "$2.func.slow.sdc" ;; fast) echo "$2.shift.fast.sdc" ;; esac; }
for corner in $corners; do
    sdc=$(sdc_of $corner "$stage/wfl_part/wfl_part")
    session "spef_wfl_part_$corner" "spef wfl_part $corner" read_with SPEF_LEVEL=wfl_part SPEF_CORNER=$corner \
        SPEF_FILE="$stage/wfl_part/wfl_part_$corner.spef" SPEF_NETLIST="$stage/wfl_part/wfl_part.v" SPEF_SDC="$sdc" \
        $HANDOFF_READ scripts/handoff_spef.tcl
    sdc=$(sdc_of $corner "$stage/wfl_top/wfl_top")
    session "spef_wfl_top_$corner" "spef wfl_top $corner" read_with SPEF_LEVEL=wfl_top SPEF_CORNER=$corner \
        SPEF_FILE="$stage/wfl_top/wfl_top_$corner.spef" SPEF_NETLIST="$stage/wfl_top/wfl_top.v" SPEF_SDC="$sdc" \
        SPEF_BLOCK_LIBS="$stage/wfl_part/wfl_part_$corner.lib" SPEF_BLOCK_LEFS="$stage/wfl_part/wfl_part.lef" \
        $HANDOFF_READ scripts/handoff_spef.tcl
done

# SLACK
# Each hand-off SDC is read alone in the timer on its level's copies. Its worst setup and hold slacks
# must be those of sign-off's report for the same mode and corner, which must name the same layout,
# constraints and partition views.
hash() { sha256sum "$1" | cut -d ' ' -f 1; }
for level in wfl_part wfl_top; do
    if [ $level = wfl_part ]; then
        final=$part_final report=$HANDOFF_PART_REPORT report_name=$HANDOFF_PART_REPORT_NAME
    else
        final=$top_final report=$HANDOFF_TOP_REPORT report_name=$HANDOFF_TOP_REPORT_NAME
    fi
    for mode in $modes; do
        for corner in $corners; do
            signed="$(hash "$final/final.def") $final/final.def $(hash "constraints/$level.$mode.sdc") constraints/$level.$mode.sdc"
            blocks=()
            if [ $level = wfl_top ]; then
                signed="$signed $(hash "$stage/wfl_part/wfl_part_$corner.lib") $views/wfl_part_$corner.lib"
                blocks=(TIMING_BLOCK_LIBS="$stage/wfl_part/wfl_part_$corner.lib" TIMING_BLOCK_LEFS="$stage/wfl_part/wfl_part.lef")
            fi
            session "timing_${level}_${mode}_$corner" "timing $level $mode $corner" read_with TIMING_LEVEL=$level \
                TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_SDC="$stage/$level/$level.$mode.$corner.sdc" \
                TIMING_NETLIST="$stage/$level/$level.v" TIMING_SPEF="$stage/$level/${level}_$corner.spef" \
                TIMING_REPORT="$report" TIMING_REPORT_NAME="$report_name" TIMING_SIGNED="$signed" \
                TIMING_TOLERANCE="$HANDOFF_TOLERANCE" "${blocks[@]}" $HANDOFF_TIMER scripts/handoff_timing.tcl
        done
    done
done
verdicts

# SIMULATION
# The testbench's workload on both levels' netlists, once as signed off and once with every physical
# cell. Each run takes the whole thread budget, so they run one after the other.
HANDOFF_JOBS=1
session sim_final check env CHECK_TIMEOUT=600 scripts/check_sim.sh "$readback/sim_final.sim.log" "BENCH PASS" \
    $HANDOFF_SIM --top wfl_tb "$stage/wfl_part/wfl_part.v" "$stage/wfl_top/wfl_top.v" $HANDOFF_SIM_FILES +test=workload
verdicts
session sim_physical check env CHECK_TIMEOUT=600 scripts/check_sim.sh "$readback/sim_physical.sim.log" "BENCH PASS" \
    $HANDOFF_SIM --top wfl_tb "$stage/wfl_part/wfl_part_physical.v" "$stage/wfl_top/wfl_top_physical.v" \
    $HANDOFF_SIM_FILES +test=workload
verdicts

# RESULTS
# Taken as the checks left them, whatever their verdict. A result older than the netlists or parasitics
# it was made from, or one without its verdict line, fails.
result() {
    local log=$1 verdict=$2 target=$3
    shift 3
    local input
    if [ "$(grep -cxE "$verdict: (PASS|FAIL)" "$log")" != 1 ]; then
        fail "$log holds no verdict of its own"
        return
    fi
    for input in "$@"; do
        [ "$log" -nt "$input" ] || { fail "$log is older than $input, make $target again"; return; }
    done
    echo "ok   $log: $(grep -xE "$verdict: (PASS|FAIL)" "$log"), newer than its $# inputs"
}
result "$HANDOFF_FLAT_LOG" flat-timing flat-timing "$part_final/final.v" "$top_final/final.v" \
    "$HANDOFF_PART_SPEF"/wfl_part_{slow,fast}.spef "$HANDOFF_TOP_SPEF"/wfl_top_{slow,fast}.spef
result "$HANDOFF_POWER_LOG" idle-power idle-power "$part_final/final.v" "$top_final/final.v" \
    "$HANDOFF_PART_SPEF/wfl_part_slow.spef" "$HANDOFF_TOP_SPEF/wfl_top_slow.spef"

# MANIFEST
python3 scripts/handoff_manifest.py "$stage" "$sources" MANIFEST.tsv "${HANDOFF_RUN:-}" > "$readback/manifest.log" 2>&1
cat "$readback/manifest.log"
tail -n 1 "$readback/manifest.log" | grep -qx "manifest: PASS" || fail "no manifest"

# VERDICT
# The hand-off replaces the last one only when every read-back has passed.
if [ $failures -gt 0 ]; then
    echo "handoff: $failures failures, $stage is left for inspection and $HANDOFF is unchanged"
    echo "handoff: FAIL"
    exit 1
fi
rm -rf "$HANDOFF"
mv "$stage" "$HANDOFF"
echo "handoff: $HANDOFF written"
echo "handoff: PASS"
