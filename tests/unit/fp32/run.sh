#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh
# Build and run the FP32 unit testbench
# -----------------------------------------------------------------------------

set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/rtl_compress/unit_fp32}
RTL=${RTL:-$ROOT/rtl/slice}

mkdir -p "$BUILD"
verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module fp32_tb -Mdir "$BUILD" -o fp32_tb \
    "$ROOT/tests/unit/fp32/fp32_tb.sv" \
    "$RTL/fp32_mul.v" "$RTL/fp32_add.v" "$RTL/fp32_csa.v" "$RTL/fp32_lzc28.v" "$RTL/prefix_adder.v" > "$BUILD/build.log"

cd "$ROOT"
"$BUILD/fp32_tb"
