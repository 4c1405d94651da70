#!/usr/bin/env bash
# the executables that the flow and the checks call, each of which must be on PATH
set -euo pipefail

status=0
for command in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout yosys yosys-abc; do
    if ! command -v "$command" >/dev/null 2>&1; then
        echo "the machine lacks $command, which the flow needs" >&2
        status=1
    fi
done
exit $status
