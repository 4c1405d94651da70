#!/usr/bin/env bash
# scan shift simulation of a placed or routed database, or of a netlist
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

database=$root/build/flow/place/render_engine.odb
database_given=
given_netlist=
bench=$root/tb/scan_shift_tb.sv
out=$root/build/scan
threads=4
broken=
chain=3
memory=
used=
reference=
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

while [ $# -gt 0 ]; do
    case $1 in
        --db) database=$2; database_given=1; shift 2 ;;
        --netlist) given_netlist=$2; shift 2 ;;
        --tb) bench=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --broken) broken=$2; shift 2 ;;
        --chain) chain=$2; shift 2 ;;
        --memory) memory=$2; shift 2 ;;
        --used) used=$2; shift 2 ;;
        --reference) reference=$2; shift 2 ;;
        *) echo "usage: $0 [--db FILE.odb | --netlist FILE.v] [--tb FILE.sv] [--out DIR] [--threads N]" \
                "[--broken cut|swap] [--chain K] [--memory held|unheld]" \
                "[--used USED.tsv [--reference FILE.v]]" >&2; exit 2 ;;
    esac
done
case $broken in
    ''|cut|swap) ;;
    *) echo "scan shift: --broken takes cut or swap, not '$broken'" >&2; exit 2 ;;
esac
case $memory in
    ''|held|unheld) ;;
    *) echo "scan shift: --memory takes held or unheld, not '$memory'" >&2; exit 2 ;;
esac
if [ -n "$broken" ] && [ -n "$memory" ]; then
    echo "scan shift: --broken and --memory are separate runs" >&2; exit 2
fi
if [ -n "$given_netlist" ] && [ -n "$database_given" ]; then
    echo "scan shift: give --db or --netlist, not both" >&2; exit 2
fi
trace_options=()
if [ -n "$used" ]; then
    [ -f "$used" ] || { echo "scan shift: no list of used spares $used" >&2; exit 2; }
    trace_options+=(--used "$(cd "$(dirname "$used")" && pwd)/$(basename "$used")")
fi
if [ -n "$reference" ]; then
    [ -n "$used" ] || { echo "scan shift: --reference needs --used" >&2; exit 2; }
    [ -f "$reference" ] || { echo "scan shift: no reference netlist $reference" >&2; exit 2; }
    trace_options+=(--reference "$(cd "$(dirname "$reference")" && pwd)/$(basename "$reference")")
fi
commands=(gatesyn poppy "$python")
if [ -z "$given_netlist" ]; then
    commands+=(laypnr)
fi
for command in "${commands[@]}"; do
    command -v "$command" >/dev/null || { echo "scan shift: $command is not on PATH" >&2; exit 2; }
done
if [ -n "$given_netlist" ]; then
    [ -f "$given_netlist" ] || { echo "scan shift: no netlist $given_netlist" >&2; exit 2; }
    given_netlist=$(cd "$(dirname "$given_netlist")" && pwd)/$(basename "$given_netlist")
else
    [ -f "$database" ] || { echo "scan shift: no database $database" >&2; exit 2; }
    database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
fi
[ -f "$bench" ] || { echo "scan shift: no testbench $bench" >&2; exit 2; }
bench=$(cd "$(dirname "$bench")" && pwd)/$(basename "$bench")
if [ -n "$broken" ]; then
    out=$out/broken_$broken
fi
if [ -n "$memory" ]; then
    out=$out/memory_$memory
fi
mkdir -p "$out"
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

# netlist without the physical-only cells, from a copy of the database, unless one is given
if [ -n "$given_netlist" ]; then
    netlist=$given_netlist
else
    cp "$database" "$out/render_engine.odb"
    cat > "$out/netlist.tcl" <<EOF
read_db $out/render_engine.odb
source $root/scripts/physical_masters.tcl
write_verilog -remove_cells [physical_masters] $out/render_engine.v
EOF
    laypnr -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; exit 1; }
    netlist=$out/render_engine.v
    lap "netlist"
fi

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
"$python" "$root/scripts/scan_chains.py" "$netlist" --plusargs "$out/chains.f" "${trace_options[@]}" \
    | tee "$out/trace.log" || trace=1
lap "chain trace"

# shift
simulation=0
poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps --top scan_shift_tb \
    "$bench" "$root/tb/icg_cells.sv" "$out/cells.v" \
    "$root/macros/fakeram_256x128.sv" "$root/macros/fakeregfile_128x64.sv" "$netlist" \
    -f "$out/chains.f" > "$out/sim.log" 2>&1 || simulation=1
grep -E '^(scan shift|FATAL|ERROR|Error)' "$out/sim.log" || tail -20 "$out/sim.log"
lap "simulation"

# every chain shifted at the length that the trace gave it
if [ -n "$used" ] && [ -z "$broken" ]; then
    for chain in $(seq 0 15); do
        traced=$(sed -n "s/^+chain_length_$chain=//p" "$out/chains.f")
        shifted=$(sed -nE "s/^scan shift: chain +$chain +([0-9]+) flops .*/\1/p" "$out/sim.log")
        if [ -z "$traced" ] || [ "$shifted" != "$traced" ]; then
            echo "scan shift: chain $chain shifted at '${shifted:-no report}' flops, not the traced '${traced:-none}'"
            simulation=1
        fi
    done
fi
step_start=$start
lap "the whole run"

if [ -n "$memory" ]; then
    # memory figures, from lines that must all parse
    enable_line='^scan shift: enables in (shift|reset|release)  table ce_in ([0-9]+) high ([0-9]+) unknown'
    enable_line+='(, bank reads ([0-9]+) high ([0-9]+) unknown, bank writes ([0-9]+) high ([0-9]+) unknown)?$'
    table_line='^scan shift: table words  ([0-9]+) of 256 changed, ([0-9]+) unknown$'
    chain_line='^scan shift: (chain +[0-9]+  .*|all 16 chains pass)$'
    phases=
    enables=0
    changed=
    unknown=
    verdict=
    while IFS= read -r line; do
        if [[ $line =~ $enable_line ]]; then
            phase=${BASH_REMATCH[1]}
            banks=${BASH_REMATCH[4]}
            if { [ "$phase" = release ] && [ -n "$banks" ]; } || { [ "$phase" != release ] && [ -z "$banks" ]; }; then
                echo "scan shift: unparsed line in the log: $line"
                exit 1
            fi
            phases+="$phase "
            for field in 2 3 5 6 7 8; do
                enables=$((enables + ${BASH_REMATCH[field]:-0}))
            done
        elif [[ $line =~ $table_line ]]; then
            changed=${BASH_REMATCH[1]}
            unknown=${BASH_REMATCH[2]}
        elif [ "$line" = "scan shift: memory check pass" ]; then
            verdict=pass
        elif [[ $line == FATAL:*"scan shift: memory check fails, "* ]]; then
            verdict=fail
        elif [[ $line == "scan shift:"* ]] && ! [[ $line =~ $chain_line ]]; then
            echo "scan shift: unparsed line in the log: $line"
            exit 1
        fi
    done < "$out/sim.log"
    if [ "$phases" != "shift reset release " ] || [ -z "$changed" ] || [ -z "$verdict" ]; then
        echo "scan shift: the memory check did not report (phases '${phases% }', table '${changed:-none}', verdict '${verdict:-none}')"
        exit 1
    fi
    echo "scan shift: memory check $verdict, $enables macro enables high or unknown, $changed table words changed ($unknown unknown)"
    chains_pass=0
    if grep -q '^scan shift: all 16 chains pass$' "$out/sim.log"; then
        chains_pass=1
    fi

    if [ "$memory" = held ]; then
        if [ $trace -eq 0 ] && [ $simulation -eq 0 ] && [ $chains_pass -eq 1 ] && [ "$verdict" = pass ] \
                && [ "$enables" -eq 0 ] && [ "$changed" -eq 0 ]; then
            echo "scan shift: pass"
            exit 0
        fi
        echo "scan shift: fail"
        exit 1
    fi

    # without the hold every chain still shifts, but the memories are disturbed
    if [ $trace -eq 0 ] && [ $simulation -ne 0 ] && [ $chains_pass -eq 1 ] && [ "$verdict" = fail ] \
            && [ "$enables" -gt 0 ] && [ "$changed" -gt 0 ]; then
        echo "scan shift: the memory check fails on the unheld netlist as it must"
        exit 0
    fi
    echo "scan shift: the unheld netlist was not caught by the memory check"
    exit 1
fi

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
