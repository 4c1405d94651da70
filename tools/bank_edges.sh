#!/usr/bin/env bash
# edges at the regfile clock pins against their ports' accesses, in poppy runs of the sustained workload
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
    echo "usage: $0 --design DESIGN.json --out DIR (--def FILE.def | --netlist FILE.v | --rtl) [--bad]" \
        "[--gates-open 0|1] [--threads N]" >&2
    exit 2
}

design=
out=
def=
netlist=
rtl=0
bad=0
pins=()
gates_open=
threads=4
# a hung run only, since a gate-level run of the workload takes seconds
seconds=600
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
while [ $# -gt 0 ]; do
    case $1 in
        --design) [ $# -ge 2 ] || usage; design=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        --def) [ $# -ge 2 ] || usage; def=$2; shift 2 ;;
        --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
        --threads) [ $# -ge 2 ] || usage; threads=$2; shift 2 ;;
        --rtl) rtl=1; shift ;;
        --bad) bad=1; shift ;;
        --gates-open) [ $# -ge 2 ] || usage; gates_open=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$design" ] && [ -n "$out" ] || usage
if [ $rtl -eq 1 ]; then
    [ -z "$def$netlist" ] && [ $bad -eq 0 ] || usage
else
    [ -n "$def$netlist" ] || usage
fi
case $gates_open in
    ''|0|1) ;;
    *) usage ;;
esac
[ "$threads" -le 4 ] 2>/dev/null || { echo "bank edges: at most 4 threads" >&2; exit 2; }
commands=(poppy "$python" timeout)
if [ $rtl -eq 0 ]; then
    commands+=(gatesyn)
fi
if [ -n "$def" ]; then
    commands+=(laypnr)
fi
for command in "${commands[@]}"; do
    command -v "$command" >/dev/null || { echo "bank edges: $command is not on PATH" >&2; exit 2; }
done
for file in "$design" $def $netlist; do
    [ -s "$file" ] || { echo "bank edges: no file $file" >&2; exit 2; }
done
design=$(realpath "$design")

# runs with the control bit clear and set go apart
states=(clear set)
if [ -n "$gates_open" ]; then
    out=$out/${states[$gates_open]}
fi
if [ $bad -eq 1 ]; then
    out=$out/bad
fi
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/*.log "$out"/*.status "$out/files.f" "$out/summary.txt" "$out"/render_engine*.v "$out/cells.v"

report() {
    echo "bank edges: $*" | tee -a "$out/bank_edges.log"
}

# bench, period and, for the RTL, the files of the design description
settings=$("$python" - "$design" "$root" "$out" "$rtl" <<'PYTHON'
import json, pathlib, sys

design_path, root, out, rtl = sys.argv[1:]
root = pathlib.Path(root)
design = json.loads(pathlib.Path(design_path).read_text())

def fail(message):
    sys.exit(f"bank edges: {message} ({design_path})")

def existing(name):
    path = root / name
    if not path.is_file():
        fail(f"no file {name}")
    return path

bench = design["bench"]
files = [existing(name) for name in design["files"]] if rtl == "1" else []
files += sorted((root / "macros").glob("*.sv"))
files += [existing("tb/icg_cells.sv")] + [existing(name) for name in bench["files"]]
pathlib.Path(out, "files.f").write_text("".join(f"{path}\n" for path in files))

runs = [line for line in bench["plusargs"] if "+test=workload" in line.split()]
if len(runs) != 1:
    fail(f"{len(runs)} bench runs of the workload")
print(f"top={bench['top']}")
print(f"timescale={bench['timescale']}")
print(f"period={float(design['clocks'][0]['period_ns']):g}")
print(f"run={runs[0]}")
PYTHON
) || exit 2
while IFS='=' read -r key value; do
    case $key in
        top) top=$value ;;
        timescale) timescale=$value ;;
        period) period=$value ;;
        run) read -ra plusargs <<< "$value" ;;
    esac
done <<< "$settings"

# netlist of the layout, or a given one with the same cells
if [ $rtl -eq 0 ]; then
    source "$root/tools/cell_views.sh"
    for file in $lefs "${libraries[@]}"; do
        [ -s "$file" ] || { echo "bank edges: no file $file" >&2; exit 2; }
    done

    if [ -n "$def" ]; then
        cp "$def" "$out/render_engine.def"
        LEF_FILES=$lefs DEF_FILE=$out/render_engine.def NETLIST=$out/render_engine_layout.v \
            laypnr -exit "$root/scripts/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
            || { tail -20 "$out/netlist.log"; exit 2; }
        rm "$out/render_engine.def"
        if [ -n "$netlist" ]; then
            cp "$netlist" "$out/render_engine.v"
            "$python" "$root/scripts/idle_power.py" cells "$out/render_engine_layout.v" "$out/render_engine.v" || exit 2
        else
            cp "$out/render_engine_layout.v" "$out/render_engine.v"
        fi
    else
        cp "$netlist" "$out/render_engine.v"
    fi
    netlist=$out/render_engine.v

    # With the bit set, the bad copy leaves one channel's OR out, so its four gates keep to their enables.
    if [ $bad -eq 1 ] && [ "$gates_open" = 1 ]; then
        dropped=$("$python" "$root/tests/cases/bank_edges_bad/drop_or.py" "$netlist" "$out/render_engine_dropped.v") \
            || exit 2
        report "$dropped"
        read -ra pins <<< "${dropped##* drops }"
        netlist=$out/render_engine_dropped.v
    elif [ $bad -eq 1 ]; then
        opened=$("$python" "$root/tests/cases/bank_edges_bad/open_gate.py" "$netlist" "$out/render_engine_open.v") \
            || exit 2
        report "$opened"
        pins=("${opened##* opens }")
        netlist=$out/render_engine_open.v
    fi
    hold=$("$python" "$root/scripts/bank_edges.py" hold "$netlist" 2>> "$out/bank_edges.log") \
        || { tail -1 "$out/bank_edges.log"; exit 2; }
    if [ -n "$gates_open" ]; then
        root_gate=$("$python" "$root/scripts/bank_edges.py" root "$netlist" 2>> "$out/bank_edges.log") \
            || { tail -1 "$out/bank_edges.log"; exit 2; }
    fi

    # cell models (the clock gates are in tb/icg_cells.sv)
    model_options=()
    for library in "${libraries[@]}"; do
        model_options+=(--lib "$library")
    done
    gatesyn models "${model_options[@]}" -o "$out/cells.v" > "$out/models.log" 2>&1 \
        || { tail -20 "$out/models.log"; exit 2; }
    echo "$out/cells.v" >> "$out/files.f"
    echo "$netlist" >> "$out/files.f"
else
    hold="render_engine.scan_en || !render_engine.core_reset_n"
    root_gate=render_engine.gated_clk
    echo "bank edges: hold from net core_reset_n" >> "$out/bank_edges.log"
fi

# the bit is written over the ring by tests/bank_edges/control_bit.sv, and the pins count against the root gate
bit_options=()
if [ -n "$gates_open" ]; then
    echo "$root/tests/bank_edges/control_bit.sv" >> "$out/files.f"
    bit_options=(-D "BANK_EDGES_ROOT=($root_gate)" -D "BANK_EDGES_STATE=(render_engine_tb.u_control_bit.state)"
        +gates_open="$gates_open")
    report "control bit ${states[$gates_open]}, root gate output $root_gate"
fi
echo "$root/tests/bank_edges/edge_checker.sv" >> "$out/files.f"
report "hold is ($hold)"

# the bench reads its cases from the repository root
cd "$root"
simulate() {
    local name=$1
    shift
    timeout "$seconds" poppy sim --threads "$threads" --build-threads "$threads" --timescale "$timescale" --top "$top" \
        -f "$out/files.f" -D "BANK_EDGES_HOLD=($hold)" "${bit_options[@]}" "${plusargs[@]}" +period_ns="$period" \
        --status "$out/$name.status" --status-ended "$@" > "$out/$name.log" 2>&1 || true
}

# the whole run for its load window, then the same run with the checker counting in that window
simulate workload
runs=(--workload "$out/workload.log" --workload-status "$out/workload.status")
started=$(sed -n 1p "$out/workload.status" 2>/dev/null || true)
if [[ $started != "ran "* ]]; then
    tail -20 "$out/workload.log"
    echo "bank edges: the workload run did not start (status ${started:-missing})" >&2
    exit 2
fi
if window=$("$python" scripts/bank_edges.py windows "$out/workload.log" "$out/workload.status" \
    2>> "$out/bank_edges.log"); then
    read -r load_start load_end <<< "$window"
    report "load window from $load_start ps to $load_end ps"
    simulate window +bank_edges_from_ps="$load_start" +bank_edges_to_ps="$load_end"
    runs+=(--window "$out/window.log" --window-status "$out/window.status")
fi

expect=()
if [ -n "$gates_open" ]; then
    expect=(--state "${states[$gates_open]}")
fi
for pin in "${pins[@]}"; do
    expect+=(--expect-pin "$pin")
done
if [ $bad -eq 1 ] && [ "$gates_open" = 1 ]; then
    expect+=(--expect-kind blocked)
fi
verdict=0
"$python" scripts/bank_edges.py judge "${runs[@]}" --summary "$out/summary.txt" "${expect[@]}" || verdict=$?
exit $verdict
