#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_run.sh
# OpenSTA sessions of a flat check, one per mode and corner
# -----------------------------------------------------------------------------
# Usage: scripts/checks/flat_run.sh flat_timing|skew [options]
#   --signoff DIR          sign-off outputs of both levels (DIR/LEVEL/layout/final.v,
#                          DIR/LEVEL/parasitics/CORNER.spef), build/signoff by default
#   --slice-netlist FILE   --top-netlist FILE
#   --slice-spef DIR       --top-spef DIR        folders of CORNER.spef
#   --no-parasitics        placed netlists without wires, for trials only
#   --corners "SS FF"      --modes "func shift"  --sdc MODE=FILE
#   --root DIR             project root, for constraints and the slice configuration
#   --jobs N               sessions at once (each takes about 5 GB)
#   --out DIR              reports and port budget table, build/checks by default
#   --run TEXT             run that made the inputs, named in the table
set -u
checks=$(cd "$(dirname "$0")" && pwd)
check=${1:-}
shift || true
case "$check" in
    flat_timing) modes="func shift" ;;
    skew)        modes="func" ;;
    *) echo "FAIL  unknown flat check '$check'"; exit 2 ;;
esac

root=$(cd "$checks/../.." && pwd)
corners="SS FF"
jobs=1
slice_netlist=$root/build/signoff/spgemm_slice/layout/final.v
top_netlist=$root/build/signoff/spgemm/layout/final.v
slice_spef=$root/build/signoff/spgemm_slice/parasitics
top_spef=$root/build/signoff/spgemm/parasitics
parasitics=1
out=""
run=""
declare -A sdc

while [ $# -gt 0 ]; do
    case "$1" in
        --signoff)
            slice_netlist=$2/spgemm_slice/layout/final.v
            top_netlist=$2/spgemm/layout/final.v
            slice_spef=$2/spgemm_slice/parasitics
            top_spef=$2/spgemm/parasitics
            shift ;;
        --slice-netlist) slice_netlist=$2; shift ;;
        --top-netlist)   top_netlist=$2; shift ;;
        --slice-spef)    slice_spef=$2; shift ;;
        --top-spef)      top_spef=$2; shift ;;
        --no-parasitics) parasitics=0 ;;
        --corners)       corners=$2; shift ;;
        --modes)         modes=$2; shift ;;
        --sdc)           sdc[${2%%=*}]=$(realpath "${2#*=}"); shift ;;
        --root)          root=$(cd "$2" && pwd); shift ;;
        --jobs)          jobs=$2; shift ;;
        --out)           out=$2; shift ;;
        --run)           run=$2; shift ;;
        *) echo "FAIL  unknown option $1"; exit 2 ;;
    esac
    shift
done
out=${out:-$root/build/checks}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

missing=0
need() {
    if [ ! -r "$1" ]; then
        echo "FAIL  missing $1"
        missing=1
    fi
}
need "$slice_netlist"
need "$top_netlist"
need "$root/signoff/spgemm_slice.toml"
for mode in $modes; do
    need "${sdc[$mode]:-$root/constraints/spgemm_$mode.sdc}"
done
if [ "$parasitics" = 1 ]; then
    for corner in $corners; do
        need "$slice_spef/$corner.spef"
        need "$top_spef/$corner.spef"
    done
fi
command -v sta > /dev/null || { echo "FAIL  sta is not installed"; missing=1; }
[ "$missing" = 0 ] || exit 2

# Slice port groups and their budgets, from the slice's sign-off configuration.
# A group with a budget in ns is timed in func, one in percent in shift.
port_groups=$(python3 - "$root/signoff/spgemm_slice.toml" <<'PYTHON'
import sys
import tomllib

with open(sys.argv[1], "rb") as file:
    ports = tomllib.load(file).get("timing", {}).get("port", [])
for port in ports:
    for key, mode in (("input_ns", "func"), ("output_ns", "func"), ("input_pct", "shift"), ("output_pct", "shift")):
        if key in port:
            direction, unit = key.split("_")
            budget = port[key][1]
            stem = port["name"][0].rstrip("*") if len(port["name"]) == 1 else direction
            if unit == "ns":
                label = f"{stem}_{round(budget * 1000)}ps"
                text = f"{round(budget * 1000)} ps"
            else:
                label = f"{stem}_{budget:g}pct"
                text = f"{budget:g}% of the period"
            print("{%s {%s} {%s} %s %g %s}" % (label, text, " ".join(port["name"]), mode, budget, unit))
PYTHON
) || { echo "FAIL  slice port groups cannot be read"; exit 2; }
[ -n "$port_groups" ] || { echo "FAIL  no slice port group with a budget"; exit 2; }

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Flat timing keeps its reports. Those of an earlier run in the same folder
# are removed, so that none is taken for this run's.
reports=$work/reports
mkdir -p "$reports"
if [ "$check" = flat_timing ]; then
    reports=$(mkdir -p "$out/$check" && cd "$out/$check" && pwd) || { echo "FAIL  $out/$check cannot be made"; exit 2; }
    rm -f "$reports"/*.rpt "$reports"/*.log "$reports"/port_slack_*.txt "$out/port_budgets.rst"
fi

session() {
    local mode=$1 corner=$2
    local folder=$work/${mode}_$corner
    mkdir -p "$folder"
    local top_file=none slice_file=none
    if [ "$parasitics" = 1 ]; then
        top_file=$(realpath "$top_spef/$corner.spef")
        slice_file=$(realpath "$slice_spef/$corner.spef")
    fi
    (
        cd "$root" &&
        FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
        CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_WORK=$folder CHECK_REPORTS=$reports \
        CHECK_SDC=${sdc[$mode]:-constraints/spgemm_$mode.sdc} \
        CHECK_SLICE_NETLIST=$(realpath "$slice_netlist") CHECK_TOP_NETLIST=$(realpath "$top_netlist") \
        CHECK_SLICE_SPEF=$slice_file CHECK_TOP_SPEF=$top_file \
        CHECK_PORT_GROUPS=$port_groups \
        sta -no_init -exit "$checks/$check.tcl" > "$folder/session.log" 2>&1
    )
}

for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        session "$mode" "$corner" &
    done
done
wait

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

status=0
slack_files=()
if [ "$parasitics" = 0 ]; then
    echo "info  parasitics                                         none  no wires counted, not a sign-off figure"
fi
for mode in $modes; do
    for corner in $corners; do
        log=$work/${mode}_$corner/session.log
        cp "$log" "$reports/${mode}_$corner.log"
        slack_files+=("$reports/port_slack_${mode}_$corner.txt")
        grep -E '^(pass|FAIL|info) ' "$log"
        if ! grep -q '^CHECK COMPLETE' "$log"; then
            echo "FAIL  $check $mode $corner did not finish, last lines of its log:"
            grep -v 'Warning 1212' "$log" | tail -n 15 | sed 's/^/      /'
            status=2
        elif grep -q '^FAIL ' "$log" && [ "$status" = 0 ]; then
            status=1
        fi
    done
done

# Port budget table
if [ "$check" = flat_timing ]; then
    label=$run
    [ "$parasitics" = 1 ] || label="${run:-a run} without parasitics"
    "$checks/flat_table.sh" --out "$out/port_budgets.rst" --run "$label" "${slack_files[@]}" || status=2
fi
exit $status
