#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_utilization.sh
# Utilization check on made-up slice databases
# -----------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"

{
    echo "module spgemm_slice (input a);"
    inverters 400 R
    echo "endmodule"
} > "$work/slice.v"
made_up_db "$work/full.odb" spgemm_slice 80 "$work/slice.v"
# The floorplan rounds the core to whole rows and sites: 52% asked gives
# 53.9% on this netlist.
made_up_db "$work/target.odb" spgemm_slice 52 "$work/slice.v"
made_up_db "$work/sparse.odb" spgemm_slice 40 "$work/slice.v"

check() {
    CHECK_DB=$1 openroad -no_init -exit "$project/scripts/checks/utilization.tcl"
}
expect "core filled to 80% fails"  1 '^FAIL  utilization spgemm_slice'  check "$work/full.odb"
expect "core filled to 53 to 55% passes" 0 '^pass  utilization spgemm_slice'  check "$work/target.odb"
expect "core filled to 40% fails"  1 '^FAIL  utilization spgemm_slice'  check "$work/sparse.odb"
expect "missing database fails"    2 'names no readable file'           check "$work/none.odb"

finish
