#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_flat_timing.sh
# Port budget table and flat timing with a 300 ps clock
# -----------------------------------------------------------------------------
# Usage: tests/checks/test_flat_timing.sh [--table-only | --signoff DIR | options of flat_run.sh]
# The sessions need both levels' netlists and parasitics, so they fail where
# none are built. --table-only runs the table writer tests alone, in seconds.
source "$(dirname "$0")/common.sh"

# ------------------------------------------------------------------------------
# Table writer
# ------------------------------------------------------------------------------

cases=$project/tests/cases
table=$work/port_budgets.rst
write_table() {
    "$project/scripts/checks/flat_table.sh" --out "$table" --run "test inputs" "$@"
}
no_table() {
    [ ! -e "$table" ] && echo "no table"
}

expect "table from func at SS and FF" 0 '^info  port_budget_table +4 groups' \
    write_table "$cases/flat_table_func_SS.txt" "$cases/flat_table_func_FF.txt"
expect "table row with setup at SS and hold at FF" 0 '^top +memory_read_in +265 +650 +\+12\.0 +-5\.0 +no ' cat "$table"
expect "group with no pins fails" 2 'scan_in_40pct has no pins in func FF' \
    write_table "$cases/flat_table_func_SS.txt" "$cases/flat_table_no_pins.txt"
expect "no table after a failure" 0 'no table' no_table
expect "unparsed line fails" 2 'line 6 not understood' \
    write_table "$cases/flat_table_func_SS.txt" "$cases/flat_table_unparsed.txt"
expect "session without its file fails" 2 'cannot be read' \
    write_table "$cases/flat_table_func_SS.txt" "$work/none.txt"

if [ "${1:-}" = --table-only ]; then
    finish
    exit
fi
[ $# -gt 0 ] || set -- --signoff "$project/build/signoff"

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

sed 's/-name clk  -period 1000 /-name clk  -period 300 /' "$project/constraints/spgemm_func.sdc" > "$work/tight_func.sdc"
if cmp -s "$work/tight_func.sdc" "$project/constraints/spgemm_func.sdc"; then
    echo "FAIL  the clk period was not found in spgemm_func.sdc"
    exit 2
fi

# A shift mode that holds the scan enable leaves the slices' scan_en pins
# without a path
sed 's/^set_case_analysis 1 \[get_ports test_mode\]$/set_case_analysis 1 [get_ports {scan_en test_mode}]/' \
    "$project/constraints/spgemm_shift.sdc" > "$work/held_shift.sdc"
if cmp -s "$work/held_shift.sdc" "$project/constraints/spgemm_shift.sdc"; then
    echo "FAIL  the case analysis of test_mode was not found in spgemm_shift.sdc"
    exit 2
fi

# One session each at SS in func, both at once
flat() {
    "$project/scripts/checks/flat_timing.sh" --modes func --corners SS "$@"
}
flat "$@" --out "$work/tight" --sdc "func=$work/tight_func.sdc" > "$work/tight.log" 2>&1 &
tight=$!
flat "$@" --out "$work/design" > "$work/design.log" 2>&1 &
design=$!
"$project/scripts/checks/flat_timing.sh" --modes shift --corners SS "$@" --out "$work/held" \
    --sdc "shift=$work/held_shift.sdc" > "$work/held.log" 2>&1 &
held=$!
wait $tight
tight_status=$?
wait $design
design_status=$?
wait $held
held_status=$?

replay() {
    cat "$1"
    return "$2"
}
figure() {
    awk -v name="$2" '$2 == name && $3 == "func" && $4 == "SS" { print $5 }' "$1"
}
expect "300 ps clock fails" 1 '^FAIL  setup_wns func SS' replay "$work/tight.log" $tight_status
expect "scan enable held in shift fails" 1 '^FAIL  port scan_en_40pct setup shift SS' replay "$work/held.log" $held_status

# The cut of 700 ps must show in the worst slack, whatever the design's own.
tight_wns=$(figure "$work/tight.log" setup_wns)
design_wns=$(figure "$work/design.log" setup_wns)
expect "300 ps clock costs at least 500 ps of slack" 0 'worse' \
    awk -v tight="$tight_wns" -v design="$design_wns" \
    'BEGIN { print design " ps to " tight " ps"; if (tight == "" || design == "" || design - tight < 500) exit 1; print "worse" }'
echo "info  setup_wns func SS: $design_wns ps in the design, $tight_wns ps with the 300 ps clock"
echo "info  design at SS in func: exit $design_status"
grep -E '^(pass|FAIL) ' "$work/design.log" | sed 's/^/      /'

finish
