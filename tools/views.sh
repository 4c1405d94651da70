#!/usr/bin/env bash
# hand-off views of the routed block, each written by laypnr in a session of its own
# SLOW_LIBS and FAST_LIBS name each corner's Liberty files, as the flow's SLOW_LIB_FILES and FAST_LIB_FILES.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

final=$root/build/flow/final
out=$root/build/views
threads=4
suffix=
python=${PYTHON:-python3}
pnr=${PNR_EXE:-laypnr}
design=render_engine

while [ $# -gt 0 ]; do
    case $1 in
        --final) final=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --sdc-suffix) suffix=$2; shift 2 ;;
        *) echo "usage: $0 [--final DIR] [--out DIR] [--threads N] [--sdc-suffix SUFFIX]" >&2; exit 2 ;;
    esac
done
for command in "$pnr" "$python"; do
    command -v "$command" >/dev/null || { echo "views: $command is not on PATH" >&2; exit 2; }
done
if [ -z "${SLOW_LIBS:-}" ] || [ -z "${FAST_LIBS:-}" ]; then
    echo "views: SLOW_LIBS and FAST_LIBS must name the Liberty files of each corner" >&2
    exit 2
fi
for file in "$final/$design.odb" "$final/$design.spef" "$final/$design.gds"; do
    [ -s "$file" ] || { echo "views: no file $file" >&2; exit 2; }
done
mkdir -p "$out/work"
out=$(realpath "$out")
work=$out/work
rm -f "$out/$design".{lef,v,spef,gds} "$out/${design}"_{ss.lib,ff.lib,func.sdc,shift.sdc} "$work"/*.status

# The views are of the signed-off modes, which hold scan_en. The flow frees it for hold repair.
unset SCAN_EN_FREE

# seconds to a tenth, from bash's clock in microseconds
start=${EPOCHREALTIME/./}
step_start=$start
lap() {
    local now=${EPOCHREALTIME/./}
    local tenths=$(( (now - step_start) / 100000 ))
    echo "views: $1 took $((tenths / 10)).$((tenths % 10)) s"
    step_start=$now
}

# copies, since the flow may rewrite its outputs meanwhile
cp "$final/$design.odb" "$work/$design.odb"
cp "$final/$design.spef" "$out/$design.spef"
cp "$final/$design.gds" "$out/$design.gds"
for copy in "$work/$design.odb" "$out/$design.spef" "$out/$design.gds"; do
    if ! cmp -s "$copy" "$final/$(basename "$copy")"; then
        echo "views: the final stage rewrote $(basename "$copy") during the copy" >&2
        exit 1
    fi
done
lap "copies"

# constraints of the timing models, without the port driver
cd "$root"
"$python" scripts/model_sdc.py "constraints/func$suffix.sdc" "$work/model_func.sdc" > "$work/model_sdc.log"
cat "$work/model_sdc.log"

# one session for each view, at most $threads at once
session() {
    local name=$1 script=$2
    shift 2
    local begin=${EPOCHREALTIME/./}
    local status=0
    env "$@" "$pnr" -threads 1 -no_splash -exit "scripts/$script" > "$work/$name.log" 2>&1 || status=$?
    local tenths=$(( (${EPOCHREALTIME/./} - begin) / 100000 ))
    echo "$status" > "$work/$name.status"
    echo "views: $name took $((tenths / 10)).$((tenths % 10)) s"
}
queue() {
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n || true
    done
    session "$@" &
}

common=(VIEW_DB="$work/$design.odb" VIEW_SPEF="$out/$design.spef")
queue abstract views_abstract.tcl "${common[@]}" \
    VIEW_LEF="$out/$design.lef" VIEW_NETLIST="$out/$design.v"
queue model_ss views_model.tcl "${common[@]}" VIEW_CORNER=slow VIEW_LIBS="$SLOW_LIBS" \
    VIEW_SDC="$work/model_func.sdc" VIEW_LIBRARY=${design}_ss VIEW_CELL=$design VIEW_LIB="$out/${design}_ss.lib"
queue model_ff views_model.tcl "${common[@]}" VIEW_CORNER=fast VIEW_LIBS="$FAST_LIBS" \
    VIEW_SDC="$work/model_func.sdc" VIEW_LIBRARY=${design}_ff VIEW_CELL=$design VIEW_LIB="$out/${design}_ff.lib"
for mode in func shift; do
    queue sdc_$mode views_sdc.tcl "${common[@]}" SLOW_LIBS="$SLOW_LIBS" FAST_LIBS="$FAST_LIBS" \
        VIEW_MODE_SDC="constraints/$mode$suffix.sdc" VIEW_SDC="$out/${design}_$mode.sdc"
done
wait

failed=0
for name in abstract model_ss model_ff sdc_func sdc_shift; do
    if [ "$(cat "$work/$name.status" 2>/dev/null)" != 0 ]; then
        echo "views: the $name session failed"
        tail -20 "$work/$name.log"
        failed=1
    elif grep -E '^\[ERROR|^Error' "$work/$name.log"; then
        echo "views: the $name session reported an error"
        failed=1
    fi
done
for file in "$out/$design".{lef,v} "$out/${design}"_{ss.lib,ff.lib,func.sdc,shift.sdc}; do
    [ -s "$file" ] || { echo "views: $file was not written"; failed=1; }
done
for corner in ss ff; do
    echo "views: $corner session, $(grep -E '^worst slack' "$work/model_$corner.log" | tr '\n' ' ')"
done
step_start=$start
lap "the whole run"
exit $failed
