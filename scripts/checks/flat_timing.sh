#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing.sh
# Flat setup and hold across both levels
# -----------------------------------------------------------------------------
# Usage: scripts/checks/flat_timing.sh --signoff build/signoff [options of flat_run.sh]
exec "$(dirname "$0")/flat_run.sh" flat_timing "$@"
