{
  "top": "spgemm",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_256x32.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sync_2ff.v",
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
    "rtl/slice/spgemm_slice.v",
    "rtl/top/a_reorder.v",
    "rtl/top/ahb_slave.v",
    "rtl/top/broadcaster.v",
    "rtl/top/fetch.v",
    "rtl/top/gather.v",
    "rtl/top/host_core_regs.v",
    "rtl/top/host_event_send.v",
    "rtl/top/host_if.v",
    "rtl/top/host_irq.v",
    "rtl/top/mem_ports.v",
    "rtl/top/pointer_fifo.v",
    "rtl/top/slice_repeater.v",
    "rtl/top/spgemm.v",
    "rtl/top/staging.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spgemm_tb",
    "files": [
      "tb/spgemm_tb_pkg.sv",
      "tb/spgemm_tb_memory.sv",
      "tb/spgemm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flow",
      "+test=panel",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_cdc",
      "+test=keys",
      "+test=window",
      "+test=workload",
      "+test=short_rows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spgemm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "spgemm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spgemm/config.mk",
    "sdc": [
      "constraints/spgemm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
