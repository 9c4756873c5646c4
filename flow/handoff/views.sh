#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# views.sh
# Hand-off views of both levels from the final databases
# ------------------------------------------------------------------------------
# Usage: views.sh BUILD
set -euo pipefail

build=$1
top=$build/spgemm
slice=$build/spgemm_slice
out=$build/handoff
openroad=${OPENROAD:-openroad}
export FLOW_VT=${FLOW_VT:-RVT LVT}
export FLOW_CLOCK_VT=${FLOW_CLOCK_VT-SLVT}
export FLOW_REPORTS=$out/logs

for file in "$top/6_final.odb" "$top/6_final.v" "$top/6_final.spef" "$top/6_final.gds" \
            "$slice/6_final.odb" "$slice/6_final.v" "$slice/6_final.spef" \
            "$slice/spgemm_slice.lef" "$slice/spgemm_slice_ss.lib" "$slice/spgemm_slice_tt.lib" "$slice/spgemm_slice_ff.lib"; do
    test -s "$file" || { echo "views: missing $file" >&2; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/logs" "$out/readback"

# OpenROAD session: log name, script, settings
session() {
    local log=$1 script=$2
    shift 2
    env "$@" "$openroad" -no_init -exit -threads 1 "$script" < /dev/null > "$out/logs/$log.log" 2>&1 \
        || { tail -20 "$out/logs/$log.log"; echo "views: $log failed" >&2; exit 1; }
}

# ------------------------------------------------------------------------------
# Copies of the final stage's views
# ------------------------------------------------------------------------------

# The top's GDS was streamed with the slice's GDS, so it holds the slices.
cp "$top/6_final.gds" "$out/spgemm.gds"
cp "$top/6_final.v" "$out/spgemm.v"
cp "$slice/6_final.v" "$out/spgemm_slice.v"
cp "$slice/spgemm_slice.lef" "$out/spgemm_slice.lef"

# The kit has one set of extraction rules, so every corner gets the same
# extraction.
for corner in ss tt ff; do
    cp "$slice/spgemm_slice_$corner.lib" "$out/spgemm_slice_$corner.lib"
    cp "$top/6_final.spef" "$out/spgemm_$corner.spef"
    cp "$slice/6_final.spef" "$out/spgemm_slice_$corner.spef"
done

# ------------------------------------------------------------------------------
# Top abstract and timing models
# ------------------------------------------------------------------------------

session abstract flow/handoff/abstract.tcl FLOW_LEVEL=spgemm FLOW_IN="$top/6_final.odb" FLOW_OUT="$out/spgemm.lef"

declare -A process=([ss]=WC [tt]=TC [ff]=BC)
for corner in ss tt ff; do
    session "model_$corner" flow/handoff/timing_model.tcl FLOW_LEVEL=spgemm FLOW_SLICE="$slice" FLOW_CORNER="${process[$corner]}" \
        FLOW_IN="$top/6_final.odb" FLOW_OUT="$out/spgemm_$corner.lib"
done

# ------------------------------------------------------------------------------
# Constraints as signed off
# ------------------------------------------------------------------------------

# Each mode of each level with the SDC files of its sign-off configuration,
# written out at every corner, since the port references differ by corner.
for level in spgemm_slice spgemm; do
    modes=$(python3 flow/handoff/signoff_sdc.py "signoff/$level.toml")
    while read -r mode files; do
        for corner in ss tt ff; do
            session "sdc_${level}_${mode}_$corner" flow/handoff/constraints.tcl FLOW_LEVEL=$level FLOW_SLICE="$slice" \
                FLOW_CORNER="${process[$corner]}" FLOW_SDC="$files" \
                FLOW_IN="$build/$level/6_final.odb" FLOW_OUT="$out/${level}_${mode}_$corner.sdc"
        done
    done <<< "$modes"
done

# ------------------------------------------------------------------------------
# Read-back references and pin plan
# ------------------------------------------------------------------------------

for corner in ss tt ff; do
    session "reference_$corner" flow/handoff/reference.tcl FLOW_LEVEL=spgemm FLOW_SLICE="$slice" FLOW_CORNER="${process[$corner]}" \
        FLOW_IN="$top/6_final.odb" FLOW_OUT="$out/readback/reference_$corner.txt"
done

session pin_plan flow/handoff/pin_plan.tcl FLOW_LEVEL=spgemm FLOW_IN="$top/6_final.odb"
grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" "$out/logs/pin_plan.log" > "$out/pin_plan.txt"
