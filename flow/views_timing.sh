#!/usr/bin/env bash
# ==============================================================================
# views_timing.sh
# Timing views of tgen: late and early models and a hand-off SDC for each mode
# and corner
# ==============================================================================

# views_timing.sh ROOT VIEWS_OUT JOBS
#
# Every session reads the final netlist and one corner's SPEF from VIEWS_OUT
# and runs on one thread; JOBS sessions run side by side. In order:
#   1. views_reference.tcl, each mode and corner: sign-off's budget reference
#      and clock insertion (tgen_MODE_CORNER_clocks.txt), port capacitances
#   2. views_sdc.tcl: the hand-off SDC of each mode and corner
#   3. views_drive.tcl, each corner: sign-off's drivers into the pin
#      capacitances
#   4. views_liberty.tcl with VIEWS_LOAD, each mode, corner and table load:
#      the outputs at that load
#   5. views_liberty.tcl, each mode and corner: the late and early models

set -euo pipefail
root=$1
out=$2
jobs=${3:-4}
modes="func shift"
corners="slow fast"
loads="0.001 0.010 0.025 0.050 0.100 0.200 0.300"
logs=$out/logs/timing
mkdir -p "$out/work" "$logs"
export VIEWS_OUT=$out VIEWS_ROOT=$root

# Runs "NAME ENV..." lines from stdin as sta sessions of SCRIPT; fails if any
# session fails, and shows the end of its log.
sessions() {
    local script=$1
    xargs -P "$jobs" -L 1 sh -c '
        name=$0
        if ! env "$@" sta -threads 1 -no_splash -exit "'"$script"'" > "'"$logs"'/$name.log" 2>&1 ||
           grep -q "^Error" "'"$logs"'/$name.log"; then
            tail -n 5 "'"$logs"'/$name.log"; echo "views-timing: $name failed, log in '"$logs"'/$name.log"; exit 255
        fi'
}

for mode in $modes; do for corner in $corners; do
    echo "reference_${mode}_$corner VIEWS_MODE=$mode VIEWS_CORNER=$corner"
done; done | sessions "$root/flow/views_reference.tcl"

for mode in $modes; do for corner in $corners; do
    tclsh "$root/flow/views_sdc.tcl" "$root/constraints/tgen_$mode.sdc" "$out/tgen_${mode}_${corner}_clocks.txt" \
        "$out/tgen_handoff_${mode}_$corner.sdc"
done; done

for corner in $corners; do
    echo "drive_$corner VIEWS_CORNER=$corner"
done | sessions "$root/flow/views_drive.tcl"

rm -f "$out"/work/drive_func_* "$out"/work/drive_shift_*
for mode in $modes; do for corner in $corners; do for load in $loads; do
    echo "load_${mode}_${corner}_$load VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_LOAD=$load"
done; done; done | sessions "$root/flow/views_liberty.tcl"

for mode in $modes; do for corner in $corners; do
    echo "model_${mode}_$corner VIEWS_MODE=$mode VIEWS_CORNER=$corner"
done; done | sessions "$root/flow/views_liberty.tcl"

for mode in $modes; do for corner in $corners; do
    tail -n 3 "$logs/model_${mode}_$corner.log"
done; done
