#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_slvt_share.sh
# SLVT share check on made-up databases of both levels
# -----------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"

# slice_netlist FILE SLVT RVT
slice_netlist() {
    {
        echo "module spgemm_slice (input a);"
        inverters "$2" SL
        inverters "$3" R
        echo "endmodule"
    } > "$1"
}
slice_netlist "$work/slice_bad.v" 30 70
slice_netlist "$work/slice_good.v" 20 80
{
    echo "module spgemm (input a);"
    for slice in 0 1 2 3; do
        echo "  spgemm_slice u_slice$slice (.a(a));"
    done
    inverters 100 R
    echo "endmodule"
} > "$work/top.v"

made_up_db "$work/slice_bad.odb" spgemm_slice 40 "$work/slice_bad.v"
made_up_db "$work/slice_good.odb" spgemm_slice 40 "$work/slice_good.v"
made_up_db "$work/top.odb" spgemm 20 "$work/top.v"

check() {
    CHECK_SLICE_DB=$1 CHECK_TOP_DB=$2 openroad -no_init -exit "$project/scripts/checks/slvt_share.tcl"
}
expect "slice with 30% SLVT fails"  1 '^FAIL  slvt share spgemm_slice +30.00 %' check "$work/slice_bad.odb" "$work/top.odb"
expect "slice with 20% SLVT passes" 0 '^pass  slvt share both levels +16.00 %'  check "$work/slice_good.odb" "$work/top.odb"
expect "levels swapped fail"        1 '^FAIL  levels'                          check "$work/top.odb" "$work/slice_good.odb"

finish
