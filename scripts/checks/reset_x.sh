#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_x.sh
# Four-state simulation of the top through both resets
# -----------------------------------------------------------------------------
# Usage: scripts/checks/reset_x.sh [PROJECT_ROOT]
set -u
checks=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$checks/../.." && pwd)
root=$(cd "${1:-$project}" && pwd) || exit 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Design files
# The RTL comes from the root's design list, the SRAM models from its sim/
# and the clock gate's model from the kit.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if ! python3 - "$root" > "$work/files" <<'PYTHON'
import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
design = json.loads((root / "designs/spgemm.json").read_text())
for name in design["files"]:
    print(root / name)
for model in sorted((root / "sim").glob("fakeram*.v")):
    print(model)
PYTHON
then
    echo "FAIL  design list $root/designs/spgemm.json cannot be read"
    exit 2
fi
echo "$cells" >> "$work/files"
while read -r file; do
    [ -r "$file" ] || { echo "FAIL  missing source $file"; exit 2; }
done < "$work/files"

# Simulation
if ! iverilog -g2005 -s reset_x_tb -o "$work/reset_x.vvp" \
        -c "$work/files" "$project/tests/checks/reset_x_tb.v" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 40
    echo "FAIL  the RTL and testbench do not compile"
    exit 2
fi
vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
cat "$work/run.log"

# A run that ends without its result lines has not checked anything.
grep -q '^CHECK COMPLETE' "$work/run.log" || { echo "FAIL  simulation ended without a result"; exit 2; }
grep -q '^FAIL' "$work/run.log" && exit 1
exit 0
