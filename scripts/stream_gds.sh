#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# stream_gds.sh
# GDS of a routed DEF with the platform's layer map
# ------------------------------------------------------------------------------
# Usage: stream_gds.sh DESIGN DEF OUT.gds [MACRO.lef MACRO.gds ...]
set -euo pipefail

design=$1
def=$(realpath "$2")
out=$3
shift 3

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
# The clock trim's flavours (FLOW_CLOCK_VT) stream with the rest
vts="${FLOW_VT:-RVT LVT} ${FLOW_CLOCK_VT-SLVT}"

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in $vts; do
    tag=${vt%VT}
    lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
    gds+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
lefs+=("$platform/lef/fakeram_256x64.lef" "$platform/lef/fakeram7_256x32.lef")
for file in "$@"; do
    case $file in
        *.lef) lefs+=("$(realpath "$file")") ;;
        *.gds) gds+=("$(realpath "$file")") ;;
        *) echo "stream_gds: unknown file $file" >&2; exit 1 ;;
    esac
done

# The technology's LEF paths count from the DEF's folder, or the vias are lost.
tech=$(dirname "$def")/$design.lyt
python3 "${FLOW_HOME:-/opt/orfs/flow}/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" --output "$tech" \
    --lef-files "${lefs[@]}" --reference-dir "$(dirname "$def")"

# The SRAM models have an abstract only, and no layout.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name="$design" -rd in_def="$def" -rd in_files="${gds[*]}" \
    -rd seal_file="" -rd out_file="$out" -rd tech_file="$tech" -rd layer_map="" \
    -r "${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py"
