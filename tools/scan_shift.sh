#!/usr/bin/env bash
# scan shift simulation of a placed or routed database
# With --broken, one link of chain K (3 unless given) is broken in a copy of the netlist, and the run
# passes only if the chain trace fails and the testbench fails that chain and no other.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

database=$root/build/flow/place/render_engine.odb
out=$root/build/scan
threads=4
broken=
chain=3
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

while [ $# -gt 0 ]; do
    case $1 in
        --db) database=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --broken) broken=$2; shift 2 ;;
        --chain) chain=$2; shift 2 ;;
        *) echo "usage: $0 [--db FILE.odb] [--out DIR] [--threads N] [--broken cut|swap] [--chain K]" >&2; exit 2 ;;
    esac
done
case $broken in
    ''|cut|swap) ;;
    *) echo "scan shift: --broken takes cut or swap, not '$broken'" >&2; exit 2 ;;
esac
for command in laypnr gatesyn poppy "$python"; do
    command -v "$command" >/dev/null || { echo "scan shift: $command is not on PATH" >&2; exit 2; }
done
[ -f "$database" ] || { echo "scan shift: no database $database" >&2; exit 2; }
if [ -n "$broken" ]; then
    out=$out/broken_$broken
fi
mkdir -p "$out"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
out=$(cd "$out" && pwd)

# seconds to a tenth, from bash's clock in microseconds
start=${EPOCHREALTIME/./}
step_start=$start
lap() {
    local now=${EPOCHREALTIME/./}
    local tenths=$(( (now - step_start) / 100000 ))
    echo "scan shift: $1 took $((tenths / 10)).$((tenths % 10)) s"
    step_start=$now
}

# netlist without the physical-only cells, from a copy of the database
cp "$database" "$out/render_engine.odb"
cat > "$out/netlist.tcl" <<EOF
read_db $out/render_engine.odb
source $root/scripts/physical_masters.tcl
write_verilog -remove_cells [physical_masters] $out/render_engine.v
EOF
laypnr -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; exit 1; }
netlist=$out/render_engine.v
lap "netlist"

if [ -n "$broken" ]; then
    "$python" "$root/tests/cases/scan_broken/break_chain.py" "$netlist" "$out/render_engine_broken.v" \
        --chain "$chain" --mode "$broken"
    netlist=$out/render_engine_broken.v
    lap "broken link"
fi

# cell models of every threshold (the clock gates are in tb/icg_cells.sv)
libraries=()
for threshold in LVT SLVT RVT; do
    for group in INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
        libraries+=(--lib "$platform/lib/NLDM/asap7sc7p5t_$(printf "$group" "$threshold")")
    done
done
gatesyn models "${libraries[@]}" -o "$out/cells.v" > "$out/models.log" 2>&1 || { tail -20 "$out/models.log"; exit 1; }
lap "cell models"

# chain lengths and parities for the testbench
trace=0
"$python" "$root/scripts/scan_chains.py" "$netlist" --plusargs "$out/chains.f" | tee "$out/trace.log" || trace=1
lap "chain trace"

# shift
simulation=0
poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps --top scan_shift_tb \
    "$root/tb/scan_shift_tb.sv" "$root/tb/icg_cells.sv" "$out/cells.v" \
    "$root/macros/fakeram_256x128.sv" "$root/macros/fakeregfile_128x64.sv" "$netlist" \
    -f "$out/chains.f" > "$out/sim.log" 2>&1 || simulation=1
grep -E '^(scan shift|FATAL|ERROR|Error)' "$out/sim.log" || tail -20 "$out/sim.log"
lap "simulation"
step_start=$start
lap "the whole run"

if [ -z "$broken" ]; then
    if [ $trace -ne 0 ] || [ $simulation -ne 0 ]; then
        echo "scan shift: fail"
        exit 1
    fi
    echo "scan shift: pass"
    exit 0
fi

# the broken chain must fail in the testbench, and it alone
failing=$(grep -E '^scan shift: chain +[0-9]+ .* FAIL' "$out/sim.log" | awk '{print $4}' | tr '\n' ' ')
if [ $simulation -ne 0 ] && [ "$failing" = "$chain " ] && [ $trace -ne 0 ]; then
    echo "scan shift: the broken chain $chain fails as it must"
    exit 0
fi
echo "scan shift: the broken chain $chain was not caught (failing chains: ${failing:-none})"
exit 1
