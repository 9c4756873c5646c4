#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Scan shift check on a good and a broken netlist
# -----------------------------------------------------------------------------
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NETLIST=${1:-$ROOT/build/signoff/spgemm_slice/layout/final.v}
LENGTHS=${2:-}
shift $(($# < 2 ? $# : 2))
OPTIONS=("$@")
WORK=${WORK:-$ROOT/build/scan_shift/test}
THREADS=${THREADS:-4}

shift_check() {
    python3 "$ROOT/scripts/scan_shift/scan_shift.py" --threads "$THREADS" "${OPTIONS[@]}" "$@"
}

fail() {
    echo "FAIL $*"
    exit 1
}

# Chains that a check log marks as failed
failed_chains() {
    awk '$1 ~ /^[0-9]+$/ && / FAIL/ { print $1 }' "$1"
}

if [ ! -f "$NETLIST" ]; then
    fail "no netlist at $NETLIST"
fi
rm -rf "$WORK"
mkdir -p "$WORK"

# -----------------------------------------------------------------------------
# Good netlist
# -----------------------------------------------------------------------------

shift_check "$NETLIST" --lengths "$LENGTHS" --work "$WORK/good" | tee "$WORK/good.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    fail "good netlist did not pass"
fi
measured=$(awk '$1 ~ /^[0-9]+$/ { print $2 }' "$WORK/good.log" | paste -sd, -)
echo "measured lengths: $measured"

# -----------------------------------------------------------------------------
# Expected length off by one
# -----------------------------------------------------------------------------

first=${measured%%,*}
altered=$((first + 1))${measured#"$first"}
shift_check "$NETLIST" --lengths "$altered" --work "$WORK/good" --recheck > "$WORK/length.log"
status=$?
cat "$WORK/length.log"
if [ "$status" -eq 0 ] || [ "$(failed_chains "$WORK/length.log")" != "0" ]; then
    fail "a wrong expected length for chain 0 was not caught on chain 0 alone"
fi

# -----------------------------------------------------------------------------
# One broken link
# -----------------------------------------------------------------------------

# The scan input of the middle scan flop in the file moves to that flop's own
# data net, so one chain loses its stream from that flop on.
broken=$WORK/broken.v
cp "$NETLIST" "$broken"
scan_inputs=$(grep -n '\.SI(' "$broken" | cut -d: -f1)
count=$(echo "$scan_inputs" | wc -l)
line=$(echo "$scan_inputs" | sed -n "$((count / 2 + 1))p")
data_net=$(head -n "$line" "$broken" | grep -o '\.D([^)]*)' | tail -n 1 | sed 's/^\.D(//; s/)$//')
if [ -z "$data_net" ]; then
    fail "no data net found near line $line"
fi
replacement=$(printf '%s' "$data_net" | sed 's/[\\&|]/\\&/g')
sed -i "${line}s|\.SI([^)]*)|.SI(${replacement})|" "$broken"
echo "broken link at line $line: $(sed -n "${line}p" "$broken")"
if cmp -s "$NETLIST" "$broken"; then
    fail "the netlist copy did not change"
fi

shift_check "$broken" --lengths "$measured" --work "$WORK/broken" > "$WORK/broken.log"
status=$?
cat "$WORK/broken.log"
if [ "$status" -eq 0 ] || [ "$(failed_chains "$WORK/broken.log" | wc -l)" -ne 1 ]; then
    fail "the broken link was not caught on exactly one chain"
fi

echo "scan shift tests passed"
