{
  "top": "spgemm_slice",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_256x64.v",
    "rtl/slice/compress.v",
    "rtl/slice/compress_input.v",
    "rtl/slice/compress_output.v",
    "rtl/slice/fp32_add.v",
    "rtl/slice/fp32_csa.v",
    "rtl/slice/fp32_lzc28.v",
    "rtl/slice/fp32_mul.v",
    "rtl/slice/prefix_adder.v",
    "rtl/slice/slice_bank_queue.v",
    "rtl/slice/slice_broadcast_queue.v",
    "rtl/slice/slice_formation.v",
    "rtl/slice/slice_histogram.v",
    "rtl/slice/slice_reader.v",
    "rtl/slice/slice_sequencer.v",
    "rtl/slice/slice_sort.v",
    "rtl/slice/slice_sort_engine.v",
    "rtl/slice/spgemm_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spgemm_slice_tb",
    "files": [
      "tb/spgemm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=equal",
      "+test=bucket",
      "+test=conflict",
      "+test=runs",
      "+test=fp",
      "+test=sparse",
      "+test=reset",
      "+test=ready",
      "+test=pulse",
      "+test=throughput"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spgemm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spgemm_slice/config.mk",
    "sdc": [
      "constraints/spgemm_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
