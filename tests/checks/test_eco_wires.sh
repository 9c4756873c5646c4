#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_eco_wires.sh
# ECO stage's wire check on a small routed case
# -----------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"

# Both cases route in one thread, so they never run beside each other.
case_run() {
    MODE=$1 WORK=$work openroad -no_init -exit -threads 1 "$project/tests/checks/eco_wires.tcl"
}
expect "trial inside the incremental mode fails" 1 '^FAIL  1 unchanged nets lost their wires, n6 first' case_run trial_inside
expect "trial before it passes"                  0 '^pass  [0-9]+ unchanged routes kept, 2 nets routed again' case_run trial_before

finish
