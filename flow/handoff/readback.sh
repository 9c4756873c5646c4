#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# readback.sh
# Hand-off views read back by their consumers
# ------------------------------------------------------------------------------
# Usage: readback.sh HANDOFF TOP_DEF [files] [timing] [netlists] [gds]
set -uo pipefail

handoff=$(realpath "$1")
def=$2
shift 2
parts=("$@")
[ ${#parts[@]} -gt 0 ] || parts=(files timing netlists gds)
openroad=${OPENROAD:-openroad}
python=${PYTHON_EXE:-python3}
export FLOW_VT=${FLOW_VT:-RVT LVT}
export FLOW_CLOCK_VT=${FLOW_CLOCK_VT-SLVT}
export FLOW_REPORTS=$handoff/logs
export HANDOFF=$handoff
mkdir -p "$handoff/logs"

status=0
result() {
    local name=$1 code=$2 log=$3
    if [ "$code" -eq 0 ]; then
        echo "pass  $name"
    else
        echo "FAIL  $name (exit $code, $log)"
        status=1
    fi
}

for part in "${parts[@]}"; do
    case $part in
        files)
            code=0
            for view in spgemm.gds spgemm.lef spgemm_slice.lef spgemm.v spgemm_slice.v; do
                test -s "$handoff/$view" || { echo "missing $view"; code=1; }
            done
            for corner in ss tt ff; do
                for level in spgemm spgemm_slice; do
                    for view in ${level}_$corner.lib ${level}_$corner.spef ${level}_func_$corner.sdc ${level}_shift_$corner.sdc; do
                        test -s "$handoff/$view" || { echo "missing $view"; code=1; }
                    done
                done
            done
            result "files: every view present" $code "$handoff"
            ;;
        timing)
            for corner in ss tt ff; do
                log=$handoff/logs/readback_timing_$corner.log
                READBACK_CORNER=$corner "$openroad" -no_init -exit -threads 1 flow/handoff/chip.tcl \
                    < /dev/null > "$log" 2>&1
                code=$?
                sed -n '/^group/,/timing failures/p' "$log"
                result "timing $corner: abstract and model in a wrapper against the routed netlist" $code "$log"
            done
            ;;
        netlists)
            for level in spgemm_slice spgemm; do
                log=$handoff/logs/readback_netlist_$level.log
                FLOW_LEVEL=$level FLOW_SLICE=$handoff "$openroad" -no_init -exit -threads 1 flow/handoff/netlists.tcl \
                    < /dev/null > "$log" 2>&1
                code=$?
                grep "^readback" "$log"
                result "netlist $level: linked to the hand-off views, SPEF and SDC at TT" $code "$log"
            done
            # The other corners' SPEF files are copies of the same extraction.
            for level in spgemm_slice spgemm; do
                code=0
                for corner in ss ff; do
                    cmp -s "$handoff/${level}_tt.spef" "$handoff/${level}_$corner.spef" || code=1
                done
                result "spef $level: SS and FF equal to TT" $code "$handoff"
            done
            ;;
        gds)
            log=$handoff/logs/readback_gds.log
            "$python" flow/handoff/gds_check.py "$handoff/spgemm.gds" "$def" "$handoff/spgemm_slice.lef" > "$log" 2>&1
            code=$?
            grep "^readback" "$log"
            result "gds: top with the four slice cells at their placements" $code "$log"
            ;;
        *)
            echo "readback: unknown part $part" >&2
            exit 1
            ;;
    esac
done

exit $status
