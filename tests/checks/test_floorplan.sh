#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_floorplan.sh
# Floorplan check on a placed slice and on the same slice with two SRAMs
# abutting
# -----------------------------------------------------------------------------
# Usage: tests/checks/test_floorplan.sh PLACED_SLICE_DB
# It needs the slice flow's database, so CI runs it after the slice flow.
source "$(dirname "$0")/common.sh"
database=${1:?placed slice database}
[ -f "$database" ] || { echo "FAIL  no database $database"; exit 1; }

export FLOW_VT=${FLOW_VT:-RVT LVT}
cd "$project" || exit 1
CHECK_DB=$database ALTERED_DB=$work/abutting.odb \
    openroad -no_init -exit tests/checks/abut_sram.tcl > "$work/alter.log" 2>&1 ||
    { echo "FAIL  altered database was not written"; tail -n 5 "$work/alter.log"; exit 1; }

check() {
    CHECK_DB=$1 openroad -no_init -exit scripts/check_floorplan.tcl
}
expect "placed slice passes the SRAM columns" 0 '^pass: SRAM column \*u_ram_a\*'            check "$database"
expect "abutting SRAMs fail"                   1 '^FAIL: .*does not stand one gap below'    check "$work/abutting.odb"

finish
