#!/usr/bin/env bash
# Four-state simulation in poppy of one bench run on the RTL that a design file lists: the bench's own check
# fails on an unknown control output after reset.
# Usage: tools/four_state.sh [--design FILE] [--patch FILE] [--out DIR]
# --design names release 1.0's design.json or a level's, whose RTL is a patched copy under build/.
# With --patch that RTL is copied, the patch applied to the copy, and the run must fail on the bench's
# four-state check; any other failure, a failed compile among them, fails the bad case.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=design.json
out=build/four_state
patch=""
while [ $# -gt 0 ]; do
    case "$1" in
        --design) design=$2; shift 2 ;;
        --patch) patch=$(realpath "$2"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "four_state: unknown argument $1" >&2; exit 2 ;;
    esac
done
command -v poppy >/dev/null || { echo "four_state: poppy is not installed" >&2; exit 2; }
cd "$root"
[ -f "$design" ] || { echo "four_state: no design file $design" >&2; exit 2; }
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
# the folder that holds the listed rtl/ folder, the project's root or a level's copy
rtl_root=$(python3 - "$design" <<'PYTHON'
import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
roots = {os.path.dirname(os.path.dirname(name)) or "." for name in files}
if len(roots) != 1 or any(os.path.basename(os.path.dirname(name)) != "rtl" for name in files):
    sys.exit("four_state: the design's files are not in one rtl/ folder: %s" % sorted(roots))
print(roots.pop())
PYTHON
)
[ -d "$rtl_root/rtl" ] || { echo "four_state: $rtl_root/rtl is not built" >&2; exit 2; }
copy=""
if [ -n "$patch" ]; then
    copy=$out/copy
    mkdir -p "$copy"
    cp -r "$rtl_root/rtl" "$copy/"
    (cd "$copy" && patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch < "$patch")
fi
python3 - "$design" "$rtl_root" "$copy" > "$out/files.f" <<'PYTHON'
import json, os, sys
design, rtl_root, copy = sys.argv[1:]
spec = json.load(open(design))
rtl = [os.path.join(copy, os.path.relpath(name, rtl_root)) if copy else name for name in spec["files"]]
files = rtl + ["macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv", "tb/icg_cells.sv"] + spec["bench"]["files"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("four_state: missing %s" % ", ".join(missing))
print("\n".join(os.path.abspath(name) for name in files))
PYTHON
status=0
poppy sim -f "$out/files.f" --top render_engine_tb --timescale 1ns/1ps +test=normal +seed=1 > "$out/sim.log" 2>&1 || status=$?
last=$(grep -E "BENCH (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
unknown=$(grep -c -E "ERROR (unknown control output|ring_out_valid is unknown)" "$out/sim.log" || true)
if [ -n "$patch" ]; then
    if [ "$status" -ne 0 ] && [ "$last" = "BENCH FAIL" ] && [ "$unknown" -gt 0 ]; then
        echo "four_state: the patched $design fails on an unknown control output as it should ($out/sim.log)"
        exit 0
    fi
    echo "four_state: the patched $design gave exit $status, '$last' and $unknown unknown control outputs," \
        "so the check missed it ($out/sim.log)" >&2
    exit 1
fi
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$unknown" -eq 0 ]; then
    echo "four_state: $design passes ($(grep -c . "$out/files.f") files)"
    exit 0
fi
echo "four_state: $design fails (exit $status, '$last', $unknown unknown control outputs), see $out/sim.log" >&2
exit 1
