#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_all.sh
# Project checks on built databases and sign-off outputs
# -----------------------------------------------------------------------------
# Usage: scripts/checks/run_all.sh [--stage 6_final] [--signoff DIR] [--jobs N]
#                                  [--only "utilization channels ..."] [--run TEXT] [BUILD]
set -u
checks=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$checks/../.." && pwd)

stage=6_final
jobs=1
only="utilization channels slvt_share reset_x flat_timing skew"
build=""
signoff=""
run_label=""
while [ $# -gt 0 ]; do
    case "$1" in
        --stage)   stage=$2; shift ;;
        --signoff) signoff=$2; shift ;;
        --jobs)    jobs=$2; shift ;;
        --only)    only=$2; shift ;;
        --run)     run_label=$2; shift ;;
        -*) echo "unknown option $1"; exit 2 ;;
        *)  build=$1 ;;
    esac
    shift
done
build=$(cd "${build:-$project/build}" && pwd) || exit 2
signoff=${signoff:-$build/signoff}
slice_db=$build/spgemm_slice/$stage.odb
top_db=$build/spgemm/$stage.odb
logs=$build/checks
mkdir -p "$logs"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

openroad_check() {
    openroad -no_init -exit "$checks/$1.tcl"
}

run() {
    local name=$1
    shift
    case "$name" in
        utilization) CHECK_DB=$slice_db openroad_check utilization ;;
        channels)    CHECK_DB=$top_db openroad_check channels ;;
        slvt_share)  CHECK_SLICE_DB=$slice_db CHECK_TOP_DB=$top_db openroad_check slvt_share ;;
        reset_x)     "$checks/reset_x.sh" "$project" ;;
        flat_timing) "$checks/flat_timing.sh" --signoff "$signoff" --jobs "$jobs" --out "$logs" --run "${run_label:-$build}" ;;
        skew)        "$checks/skew.sh" --signoff "$signoff" --jobs "$jobs" ;;
        *) echo "FAIL  unknown check $name"; return 2 ;;
    esac
}

declare -A outcome
for name in $only; do
    echo "=== $name"
    run "$name" > "$logs/$name.log" 2>&1
    case $? in
        0) outcome[$name]=passed ;;
        1) outcome[$name]=FAILED ;;
        *) outcome[$name]="FAILED, could not run" ;;
    esac
done

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

echo
printf "%-12s  %-4s  %-40s %14s  %s\n" Check Status Figure Value Limit
status=0
for name in $only; do
    grep -E '^(pass|FAIL|info) ' "$logs/$name.log" | sed "s/^/$(printf '%-12s' "$name")  /"
done
echo
for name in $only; do
    printf "%-12s  %s (log %s)\n" "$name" "${outcome[$name]}" "$logs/$name.log"
    [ "${outcome[$name]}" = passed ] || status=1
done
exit $status
