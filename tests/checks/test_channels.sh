#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_channels.sh
# Channel and orientation check on made-up top databases
# -----------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"

{
    echo "module spgemm ();"
    for slice in 0 1 2 3; do
        echo "  spgemm_slice u_slice$slice ();"
    done
    echo "endmodule"
} > "$work/top.v"

# Slices of 20 um with 10 um channels, the east pair mirrored
made_up_db "$work/plan.odb" spgemm 20 "$work/top.v" \
    "u_slice0 5 5 R0 u_slice1 35 5 R0 u_slice2 65 5 MY u_slice3 95 5 MY"
made_up_db "$work/wide.odb" spgemm 20 "$work/top.v" \
    "u_slice0 5 5 R0 u_slice1 35 5 R0 u_slice2 70 5 MY u_slice3 100 5 MY"
made_up_db "$work/unmirrored.odb" spgemm 20 "$work/top.v" \
    "u_slice0 5 5 R0 u_slice1 35 5 R0 u_slice2 65 5 MY u_slice3 95 5 R0"

check() {
    CHECK_DB=$1 openroad -no_init -exit "$project/scripts/checks/channels.tcl"
}
expect "planned row passes"            0 '^pass  channel u_slice1 to u_slice2 +10.000 um' check "$work/plan.odb"
expect "15 um channel fails"           1 '^FAIL  channel u_slice1 to u_slice2 +15.000 um' check "$work/wide.odb"
expect "slice 3 placed R0 fails"       1 '^FAIL  orientation u_slice3 +R0'                check "$work/unmirrored.odb"

finish
