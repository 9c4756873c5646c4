#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# skew.sh
# Clock skew and insertion over both levels, flat
# -----------------------------------------------------------------------------
# Usage: scripts/checks/skew.sh --signoff build/signoff [options of flat_run.sh]
exec "$(dirname "$0")/flat_run.sh" skew "$@"
