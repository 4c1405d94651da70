#!/usr/bin/env bash
# standard-cell power of the idle window against the load window of the workload run
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

def=$root/build/flow/place/render_engine.def
spef=
netlist=
out=
sdc=constraints/func.sdc
design=design.json
threads=4
bad=0
gates_open=
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

while [ $# -gt 0 ]; do
    case $1 in
        --def) def=$2; shift 2 ;;
        --spef) spef=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --sdc) sdc=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --bad) bad=1; shift ;;
        --gates-open) gates_open=$2; shift 2 ;;
        *) echo "usage: $0 [--def FILE.def] [--spef FILE.spef] [--netlist FILE.v] [--out DIR] [--sdc FILE.sdc] [--design FILE.json]" \
                "[--threads N] [--gates-open 0|1] [--bad]" >&2
           exit 2 ;;
    esac
done
case $gates_open in
    ''|0|1) ;;
    *) echo "idle power: --gates-open takes 0 or 1" >&2; exit 2 ;;
esac
for command in laypnr gatesyn poppy "$python"; do
    command -v "$command" >/dev/null || { echo "idle power: $command is not on PATH" >&2; exit 2; }
done
for file in "$def" $spef $netlist; do
    [ -s "$file" ] || { echo "idle power: no file $file" >&2; exit 2; }
done

# output folder after the layout stage, such as build/power/place
if [ -z "$out" ]; then
    out=$root/build/power/$(basename "$(dirname "$(realpath "$def")")")
fi
states=(clear set)
if [ -n "$gates_open" ]; then
    out=$out/${states[$gates_open]}
fi
if [ $bad -eq 1 ]; then
    out=$out/bad
fi
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/*.status "$out"/*.saif "$out"/*_annotation.txt "$out"/*_power.json "$out/summary.txt"

# seconds to a tenth, from bash's clock in microseconds
start=${EPOCHREALTIME/./}
step_start=$start
lap() {
    local now=${EPOCHREALTIME/./}
    local tenths=$(( (now - step_start) / 100000 ))
    echo "idle power: $1 took $((tenths / 10)).$((tenths % 10)) s"
    step_start=$now
}

# copies, since the flow may rewrite its outputs meanwhile
cp "$def" "$out/render_engine.def"
def=$out/render_engine.def
if [ -n "$spef" ]; then
    cp "$spef" "$out/render_engine.spef"
    spef=$out/render_engine.spef
fi

# cell and macro views, the memories' Liberty last
source "$root/tools/cell_views.sh"
for file in $lefs "${libraries[@]}" "${macro_libraries[@]}"; do
    [ -s "$file" ] || { echo "idle power: no file $file" >&2; exit 2; }
done

# netlist of the layout, or a given one with the same cells
LEF_FILES=$lefs DEF_FILE=$def NETLIST=$out/layout.v \
    laypnr -exit "$root/scripts/write_netlist.tcl" > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; exit 2; }
if [ -n "$netlist" ]; then
    cp "$netlist" "$out/render_engine.v"
    "$python" "$root/scripts/idle_power.py" cells "$out/layout.v" "$out/render_engine.v" || exit 2
else
    cp "$out/layout.v" "$out/render_engine.v"
fi
netlist=$out/render_engine.v
if [ $bad -eq 1 ]; then
    "$python" "$root/tests/cases/idle_power_bad/open_gate.py" "$netlist" "$out/render_engine_open.v" || exit 2
    netlist=$out/render_engine_open.v
fi
lap "netlist"

# cell models (the clock gates are in tb/icg_cells.sv)
model_options=()
for library in "${libraries[@]}"; do
    model_options+=(--lib "$library")
done
gatesyn models "${model_options[@]}" -o "$out/cells.v" > "$out/models.log" 2>&1 \
    || { tail -20 "$out/models.log"; exit 2; }
lap "cell models"

# The bench reads its cases from the repository root, and runs at the core period of the design description.
cd "$root"
period=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 2

# the control bit of release 1.5, written over the ring by the bench's own tasks
bit_options=()
if [ -n "$gates_open" ]; then
    bit_options=(tests/bank_edges/control_bit.sv +gates_open="$gates_open")
fi
simulate() {
    local name=$1
    shift
    poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps --top render_engine_tb \
        tb/render_engine_tb.sv tb/icg_cells.sv "$out/cells.v" macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv \
        "$netlist" "${bit_options[@]}" +test=workload +period_ns="$period" --status "$out/$name.status" --status-ended \
        "$@" > "$out/$name.log" 2>&1
}
ended() {
    sed -n 2p "$out/$1.status" 2>/dev/null
}

# the whole run, for its windows
simulate workload || { tail -20 "$out/workload.log"; exit 2; }
[[ $(ended workload) == "finish "* ]] || { tail -20 "$out/workload.log"; exit 2; }
windows=$("$python" scripts/idle_power.py windows "$out/workload.log") || exit 2
read -r load_start load_end idle_start idle_end <<< "$windows"
lap "workload run"

# The load window's run is stopped at its end, which ends it with status 1. The idle window closes the run.
simulate load --activity "$out/load.saif" --activity-scope render_engine_tb.dut --activity-from "$load_start" \
    -timeout "$load_end" || true
if [ "$(ended load)" != "timeout $load_end" ] || grep -q -E 'ERROR|BENCH FAIL' "$out/load.log"; then
    tail -20 "$out/load.log"
    echo "idle power: the load window's run did not stop cleanly at $load_end ps" >&2
    exit 2
fi
lap "load window"

simulate idle --activity "$out/idle.saif" --activity-scope render_engine_tb.dut --activity-from "$idle_start" \
    || { tail -20 "$out/idle.log"; exit 2; }
if [ "$(ended idle)" != "finish $idle_end" ] \
    || [ "$("$python" scripts/idle_power.py windows "$out/idle.log")" != "$windows" ]; then
    echo "idle power: the idle window's run differs from the workload run" >&2
    exit 2
fi
lap "idle window"

# power of each window at the typical corner
for window in load idle; do
    LEF_FILES=$lefs LIB_FILES="${libraries[*]} ${macro_libraries[*]}" DEF_FILE=$def SPEF_FILE=$spef \
        SDC_FILE=$sdc RC_TCL=$platform/setRC.tcl ACTIVITY=$out/$window.saif SCOPE=render_engine_tb/dut \
        ANNOTATION=$out/${window}_annotation.txt POWER=$out/${window}_power.json \
        laypnr -threads "$threads" -exit scripts/idle_power.tcl > "$out/${window}_power.log" 2>&1 \
        || { tail -20 "$out/${window}_power.log"; exit 2; }
done
lap "power"

verdict=0
expect=()
if [ -n "$gates_open" ]; then
    expect=(--control-log "$out/idle.log" --state "${states[$gates_open]}")
fi
if [ $bad -eq 1 ]; then
    expect+=(--expect-over)
fi
"$python" scripts/idle_power.py judge --windows $windows --activity "$out/load.saif" "$out/idle.saif" \
    --annotation "$out/load_annotation.txt" "$out/idle_annotation.txt" \
    --power "$out/load_power.json" "$out/idle_power.json" --summary "$out/summary.txt" "${expect[@]}" || verdict=$?
step_start=$start
lap "the whole run"
exit $verdict
