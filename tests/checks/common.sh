# -----------------------------------------------------------------------------
# common.sh
# Expected outcomes and made-up databases for the check tests
# -----------------------------------------------------------------------------

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lef=$FLOW_HOME/platforms/asap7/lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
runs=0

# expect LABEL STATUS PATTERN COMMAND...
# The command must exit with STATUS and print a line that matches PATTERN.
expect() {
    local label=$1 status=$2 pattern=$3
    shift 3
    runs=$((runs + 1))
    local log=$work/run_$runs.log
    "$@" > "$log" 2>&1
    local actual=$?
    if [ "$actual" = "$status" ] && grep -qE "$pattern" "$log"; then
        echo "pass  $label"
    else
        echo "FAIL  $label: exit $actual, expected $status and a line matching '$pattern'"
        grep -E '^(pass|FAIL|info) ' "$log" | sed 's/^/      /'
        tail -n 5 "$log" | sed 's/^/      | /'
        failures=$((failures + 1))
    fi
}

# made_up_db OUT TOP UTILIZATION NETLIST [PLACE]
made_up_db() {
    OUT=$1 TOP=$2 UTILIZATION=$3 NETLIST=$4 PLACE=${5:-} \
    LEFS="$lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $work/spgemm_slice.lef" \
        openroad -no_init -exit "$project/tests/checks/made_up_db.tcl" > "$1.log" 2>&1 ||
        { echo "FAIL  made-up database $1 was not written"; tail -n 5 "$1.log"; exit 2; }
}

# inverters COUNT VT: a chain of inverters of one threshold voltage
inverters() {
    local index
    for ((index = 0; index < $1; index++)); do
        echo "  INVx1_ASAP7_75t_$2 u_$2_$index (.A(a), .Y());"
    done
}

# A stand-in abstract of the slice, 20 by 40 um
cat > "$work/spgemm_slice.lef" <<'LEF'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO spgemm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.9 0 10.1 0.5 ;
    END
  END clk
END spgemm_slice
END LIBRARY
LEF

finish() {
    echo "tests: $runs run, $failures failed"
    [ "$failures" = 0 ]
}
