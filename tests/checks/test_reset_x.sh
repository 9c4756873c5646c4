#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_reset_x.sh
# Four-state reset check on the RTL and on a copy without the irq reset
# -----------------------------------------------------------------------------
source "$(dirname "$0")/common.sh"

# The copy loses the reset of the interrupt register, so irq stays unknown
# until the first clock after the fabric reset is released inside the block.
copy=$work/project
mkdir -p "$copy"
cp -r "$project/rtl" "$project/sim" "$project/designs" "$copy/"
irq_file=$copy/rtl/top/host_irq.v
sed -i "/irq_out *<= 1'b0;/d" "$irq_file"
if cmp -s "$irq_file" "$project/rtl/top/host_irq.v"; then
    echo "FAIL  the irq reset line was not found in host_irq.v"
    exit 2
fi

# Each run compiles the whole top, so both run at once unless the step has
# one thread only (THREADS=1).
if [ "${THREADS:-2}" -ge 2 ]; then
    "$project/scripts/checks/reset_x.sh" "$copy" > "$work/missing_reset.log" 2>&1 &
    missing_reset=$!
    "$project/scripts/checks/reset_x.sh" > "$work/design.log" 2>&1 &
    design=$!
    wait $missing_reset
    missing_reset_status=$?
    wait $design
    design_status=$?
else
    "$project/scripts/checks/reset_x.sh" "$copy" > "$work/missing_reset.log" 2>&1
    missing_reset_status=$?
    "$project/scripts/checks/reset_x.sh" > "$work/design.log" 2>&1
    design_status=$?
fi

replay() {
    cat "$1"
    return "$2"
}
expect "irq register without reset fails" 1 '^FAIL  unknown hclk outputs' replay "$work/missing_reset.log" $missing_reset_status
expect "design RTL passes"                0 '^pass  unknown hclk outputs' replay "$work/design.log" $design_status

finish
