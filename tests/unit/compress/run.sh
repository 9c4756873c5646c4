#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh
# Build and run the compress unit testbench
# -----------------------------------------------------------------------------

set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/rtl_compress/unit_compress}
RTL=${RTL:-$ROOT/rtl/slice}

mkdir -p "$BUILD"
verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module compress_tb -Mdir "$BUILD" -o compress_tb \
    "$ROOT/tests/unit/compress/compress_tb.sv" \
    "$RTL/compress.v" "$RTL/compress_input.v" "$RTL/compress_output.v" \
    "$RTL/fp32_add.v" "$RTL/fp32_lzc28.v" "$RTL/prefix_adder.v" > "$BUILD/build.log"

cd "$ROOT"
"$BUILD/compress_tb"
