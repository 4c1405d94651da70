#!/usr/bin/env bash
# segment latency check: two runs of the locked bench in poppy with tests/latency/latency_checker.sv bound into the RTL
# Usage: tools/latency.sh --design DESIGN.json --out DIR [--patch FILE]
# Exit 0 on a pass, 1 on a failure, 2 where the runs could not start (arguments, tools, files, compile).
# With --patch the RTL is copied and patched. Exit 0 then needs both runs to fail the latency check on writes over the
# limit and on nothing else, exit 1 means a patched run passed, and exit 2 covers every other failure.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
    echo "usage: $0 --design DESIGN.json --out DIR [--patch FILE]" >&2
    exit 2
}

design=
out=
patch=
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --design) design=$2 ;;
        --out) out=$2 ;;
        --patch) patch=$2 ;;
        *) usage ;;
    esac
    shift 2
done
[ -n "$design" ] && [ -n "$out" ] || usage
[ -f "$design" ] || { echo "latency: no design description $design" >&2; exit 2; }
design=$(realpath "$design")
if [ -n "$patch" ]; then
    [ -f "$patch" ] || { echo "latency: no patch $patch" >&2; exit 2; }
    patch=$(realpath "$patch")
fi
for command in poppy python3 patch timeout; do
    command -v "$command" >/dev/null || { echo "latency: $command is not on PATH" >&2; exit 2; }
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/copy" "$out"/*.log "$out/files.f" "$out/summary.txt"
threads=4

report() {
    echo "latency: $*" | tee -a "$out/summary.txt"
}

# sources, runs and period from the design description; the RTL files of a patched run come from a copy
source_root=$root
if [ -n "$patch" ]; then
    source_root=$out/copy
fi
settings=$(python3 - "$design" "$root" "$source_root" "$out" <<'PYTHON'
import json, pathlib, sys

design_path, root, source_root, out = sys.argv[1:]
root = pathlib.Path(root)
design = json.loads(pathlib.Path(design_path).read_text())

def fail(message):
    sys.exit(f"latency: {message} ({design_path})")

def existing(name):
    path = root / name
    if not path.is_file():
        fail(f"no file {name}")
    return path

rtl = [existing(name) for name in design["files"]]
if source_root != str(root):
    names = [path.name for path in rtl]
    if len(set(names)) != len(names):
        fail("two RTL files share a name, so they cannot be copied into one folder")
    (pathlib.Path(source_root) / "rtl").mkdir(parents=True)
    for path in rtl:
        (pathlib.Path(source_root) / "rtl" / path.name).write_bytes(path.read_bytes())
    rtl = [pathlib.Path(source_root) / "rtl" / path.name for path in rtl]

macros = sorted((root / "macros").glob("*.sv"))
if not macros:
    fail("no macro models in macros/")
bench = design["bench"]
files = rtl + macros + [existing("tb/icg_cells.sv")] + [existing(name) for name in bench["files"]]
files.append(existing("tests/latency/latency_checker.sv"))
pathlib.Path(out, "files.f").write_text("".join(f"{path}\n" for path in files))

# the sustained workload, and the case of back-to-back segments on one bank word
runs = []
for test in ("workload", "overlap"):
    matches = [line for line in bench["plusargs"] if f"+test={test}" in line.split()]
    if len(matches) != 1:
        fail(f"{len(matches)} bench runs of test {test}")
    runs.append(matches[0])
period = float(design["clocks"][0]["period_ns"])
print(f"top={bench['top']}")
print(f"timescale={bench['timescale']}")
if not float(bench["seconds"]) > 0:
    fail("no time limit for a bench run")
print(f"seconds={bench['seconds']}")
print(f"period={period:g}")
for index, run in enumerate(runs):
    print(f"run{index}={run}")
PYTHON
) || exit 2
top=
timescale=
seconds=
period=
runs=()
while IFS='=' read -r key value; do
    case $key in
        top) top=$value ;;
        timescale) timescale=$value ;;
        seconds) seconds=$value ;;
        period) period=$value ;;
        run*) runs+=("$value") ;;
    esac
done <<< "$settings"

if [ -n "$patch" ]; then
    patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d "$out/copy" < "$patch" > "$out/patch.log" 2>&1 \
        || { cat "$out/patch.log"; echo "latency: the patch does not apply to the RTL of $design" >&2; exit 2; }
fi

# the bench reads its cases from tests/cases
cd "$root"
options=(--threads "$threads" --build-threads "$threads" --timescale "$timescale" --top "$top" -f "$out/files.f")
if ! poppy elab "${options[@]}" > "$out/elab.log" 2>&1; then
    tail -20 "$out/elab.log"
    echo "latency: the RTL, bench and checker do not compile (see $out/elab.log)" >&2
    exit 2
fi

# every run ends as pass, over (writes over the limit and no other failure) or other
summary_line='^latency: ([0-9]+) writes, largest ([0-9]+) cycles, limit ([0-9]+), ([0-9]+) over, ([0-9]+) unmatched, '
summary_line+='([0-9]+) unwritten, ([0-9]+) unknown$'
verdicts=()
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -E 's/.*\+test=([^ ]+).*/\1/')
    log=$out/$name.log
    start=${EPOCHREALTIME/./}
    status=0
    read -ra plusargs <<< "$run"
    timeout "$seconds" poppy sim "${options[@]}" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
    milliseconds=$(( (${EPOCHREALTIME/./} - start) / 1000 ))
    seconds_taken=$((milliseconds / 1000)).$(printf '%03d' $((milliseconds % 1000)))

    bench=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
    summaries=$(grep -c '^latency:' "$log" || true)
    summary=$(grep '^latency:' "$log" || true)
    other_errors=$(grep '^ERROR' "$log" | grep -vc 'latency check: segment latency' || true)
    verdict=other
    if [ "$status" -eq 124 ]; then
        reason="timed out after $seconds s"
    elif [ "$summaries" -ne 1 ] || ! [[ $summary =~ $summary_line ]]; then
        reason="no summary line of the checker could be read (exit $status)"
    else
        writes=${BASH_REMATCH[1]}
        largest=${BASH_REMATCH[2]}
        limit=${BASH_REMATCH[3]}
        over=${BASH_REMATCH[4]}
        lost=$((BASH_REMATCH[5] + BASH_REMATCH[6] + BASH_REMATCH[7]))
        reason="${bench:-no bench verdict}, exit $status"
        if [ "$writes" -eq 0 ]; then
            reason="no write checked, $reason"
        elif [ "$lost" -gt 0 ]; then
            reason="writes unmatched, segments unwritten or valids unknown, $reason"
        elif [ "$other_errors" -gt 0 ]; then
            reason="$other_errors simulator errors besides the latency check, $reason"
        elif [ "$over" -gt 0 ] && [ "$largest" -gt "$limit" ] && [ "$status" -ne 0 ]; then
            verdict=over
        elif [ "$over" -eq 0 ] && [ "$largest" -le "$limit" ] && [ "$status" -eq 0 ] && [ "$bench" = "BENCH PASS" ]; then
            verdict=pass
        fi
    fi
    if [ -n "$summary" ]; then
        report "$run: ${summary#latency: }"
    fi
    case $verdict in
        pass) outcome="pass" ;;
        over) outcome="fails on latency over the limit" ;;
        *) outcome="fails" ;;
    esac
    report "$run: $outcome ($reason), $seconds_taken s, log $log"
    verdicts+=("$verdict")
done

if [ -z "$patch" ]; then
    for verdict in "${verdicts[@]}"; do
        if [ "$verdict" != pass ]; then
            report "fail"
            exit 1
        fi
    done
    report "pass"
    exit 0
fi

case " ${verdicts[*]} " in
    *" other "*)
        report "the patched RTL failed for another reason than latency, so the check is not shown to catch it"
        exit 2 ;;
    *" pass "*)
        report "the patched RTL passed, so the latency check missed it"
        exit 1 ;;
esac
report "the latency check fails on the patched RTL as it must"
exit 0
