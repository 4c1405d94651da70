#!/usr/bin/env bash
# Four-state simulation in poppy of one bench run: the bench's own check fails on an unknown control output after reset.
# Usage: tools/four_state.sh [--patch FILE] [--out DIR]
# With --patch the RTL is copied, the patch applied to the copy, and the run must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=/var/cache/render_engine/build/four_state
patch=""
while [ $# -gt 0 ]; do
    case "$1" in
        --patch) patch=$(realpath "$2"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "four_state: unknown argument $1" >&2; exit 2 ;;
    esac
done
command -v poppy >/dev/null || { echo "four_state: poppy is not installed" >&2; exit 2; }
rm -rf "$out"
mkdir -p "$out"
source_root=$root
if [ -n "$patch" ]; then
    mkdir -p "$out/copy"
    cp -r "$root/rtl" "$root/macros" "$root/tb" "$root/design.json" "$out/copy/"
    (cd "$out/copy" && patch -p1 --quiet < "$patch")
    source_root=$out/copy
fi
python3 - "$source_root" "$root" > "$out/files.f" <<'PYTHON'
import json, sys
source, root = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
files = design["files"] + ["macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv", "tb/icg_cells.sv"] + design["bench"]["files"]
print("\n".join(f"{source}/{name}" for name in files))
PYTHON
cd "$root"
status=0
poppy sim -f "$out/files.f" --top render_engine_tb --timescale 1ns/1ps +test=normal +seed=1 > "$out/sim.log" 2>&1 || status=$?
last=$(grep -E "BENCH (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
if [ -n "$patch" ]; then
    if [ "$status" -ne 0 ] || [ "$last" = "BENCH FAIL" ]; then
        echo "four_state: the patched design fails as it should ($out/sim.log)"
        exit 0
    fi
    echo "four_state: the patched design passed, so the check missed it" >&2
    exit 1
fi
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "four_state: pass"
    exit 0
fi
echo "four_state: fail (exit $status, '$last'), see $out/sim.log" >&2
exit 1
