#!/usr/bin/env bash
# poppy runs of one bench on one RTL copy for scripts/patch_mutants.py, one verdict line a run
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
    echo "usage: $0 --files FILES.f --top TOP --out DIR [--seconds N] [--threads N] [--period NS]" \
        "--run PLUSARGS [--run PLUSARGS ...]" >&2
    exit 2
}

files=
top=
out=
seconds=60
threads=4
period=0.68
runs=()
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --files) files=$2 ;;
        --top) top=$2 ;;
        --out) out=$2 ;;
        --seconds) seconds=$2 ;;
        --threads) threads=$2 ;;
        --period) period=$2 ;;
        --run) runs+=("$2") ;;
        *) usage ;;
    esac
    shift 2
done
[ -n "$files" ] && [ -n "$top" ] && [ -n "$out" ] && [ ${#runs[@]} -gt 0 ] || usage
[ "$threads" -le 4 ] 2>/dev/null || { echo "patch mutants: at most 4 threads" >&2; exit 2; }
[ -s "$files" ] || { echo "patch mutants: no file list $files" >&2; exit 2; }
for command in poppy timeout; do
    command -v "$command" >/dev/null || { echo "patch mutants: $command is not on PATH" >&2; exit 2; }
done
while read -r file; do
    [ -z "$file" ] || [ -s "$file" ] || { echo "patch mutants: no file $file" >&2; exit 2; }
done < "$files"
files=$(realpath "$files")
mkdir -p "$out"
out=$(realpath "$out")

# the benches read their cases from the repository root
cd "$root"
options=(--threads "$threads" --build-threads "$threads" --timescale 1ns/1ps --top "$top" -f "$files")
if ! poppy elab "${options[@]}" > "$out/elab.log" 2>&1; then
    tail -20 "$out/elab.log" >&2
    echo "patch mutants: the RTL and bench do not compile (see $out/elab.log)" >&2
    exit 2
fi

# A run passes when it ends with BENCH PASS and exit 0, with no BENCH FAIL and no error or fatal message of the
# simulator. A hang is a failure, as sign-off counts it.
for run in "${runs[@]}"; do
    read -ra plusargs <<< "$run"
    name=$(IFS=,; echo "${plusargs[*]#+}")
    log=$out/$name.log
    status=0
    timeout "$seconds" poppy sim "${options[@]}" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
    messages=$(grep -cE '^(ERROR|FATAL):' "$log" || true)
    if [ "$status" -eq 124 ]; then
        echo "run $name fail timed out after $seconds s"
    elif grep -q '^BENCH FAIL$' "$log"; then
        echo "run $name fail BENCH FAIL: $(grep -m1 -E '\] ERROR |^(ERROR|FATAL):' "$log" | cut -c1-200 || true)"
    elif [ "$messages" -gt 0 ]; then
        echo "run $name fail $messages simulator error messages: $(grep -m1 -E '^(ERROR|FATAL):' "$log" | cut -c1-200)"
    elif [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "run $name fail exit $status, last verdict '${last:-none}'"
    else
        echo "run $name pass"
    fi
done
