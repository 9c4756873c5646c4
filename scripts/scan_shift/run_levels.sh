#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_levels.sh
# Scan shift check of both levels' sign-off netlists
# -----------------------------------------------------------------------------
# Usage: run_levels.sh [BUILD]
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$(cd "${1:-$ROOT/build}" && pwd) || exit 1
SLICE_NETLIST=$BUILD/signoff/spgemm_slice/layout/final.v
TOP_NETLIST=$BUILD/signoff/spgemm/layout/final.v

# Chain lengths as the stitching stages recorded them
lengths() {
    local line
    line=$(grep -h "^flow: scan_chains " "$1" 2>/dev/null | tail -n 1)
    if [ -z "$line" ]; then
        echo "run_levels: no chain lengths in $1" >&2
        return 1
    fi
    echo "${line#flow: scan_chains }"
}

status=0
slice=$(lengths "$BUILD/spgemm_slice/logs/3_1_global.log") || status=1
top=$(lengths "$BUILD/spgemm/logs/3_2_chains.log") || status=1
if [ "$status" -ne 0 ]; then
    exit 1
fi

python3 "$ROOT/scripts/scan_shift/scan_shift.py" "$SLICE_NETLIST" \
    --lengths "$slice" --work "$BUILD/scan_shift/spgemm_slice" || status=1
python3 "$ROOT/scripts/scan_shift/scan_shift.py" "$TOP_NETLIST" --block "$SLICE_NETLIST" \
    --lengths "$top,$slice,$slice,$slice,$slice" --work "$BUILD/scan_shift/spgemm" || status=1
exit $status
