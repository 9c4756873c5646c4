#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_tests.sh
# Tests of the project checks that need no built database
# -----------------------------------------------------------------------------
# The sessions of test_flat_timing.sh and all of test_skew.sh need both
# levels' sign-off outputs and are run by hand after a sign-off run; the flat
# timing table writer's part needs none. test_stage_kill.sh needs the slice's
# synthesis and runs as a step of its own in scripts/run_tests.sh.
set -u
here=$(cd "$(dirname "$0")" && pwd)
status=0
for test in test_utilization test_channels test_slvt_share test_reset_x test_eco_wires; do
    echo "=== $test"
    "$here/$test.sh" || status=1
done
echo "=== test_flat_timing --table-only"
"$here/test_flat_timing.sh" --table-only || status=1
echo "not run here: the sessions of test_flat_timing, test_skew (they need build/signoff), test_stage_kill (it needs the slice's synthesis)"
exit $status
