{
  "top": "tce_top",
  "files": [
    "rtl/tce_clock_gate.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_sram_256x128.sv",
    "rtl/tce_sram_256x64.sv",
    "rtl/tce_sram_2048x39.sv",
    "rtl/tce_lane_offer.sv",
    "rtl/tce_lane_buffer.sv",
    "rtl/tce_lane.sv",
    "rtl/tce_bank_arb.sv",
    "rtl/tce_bank_xbar.sv",
    "rtl/tce_fill_buffer.sv",
    "rtl/tce_slice_tasks.sv",
    "rtl/tce_slice.sv",
    "rtl/tce_event_counter.sv",
    "rtl/tce_ecc_encode.sv",
    "rtl/tce_ecc_decode.sv",
    "rtl/tce_spine_stage.sv",
    "rtl/tce_apb_slave.sv",
    "rtl/tce_regs.sv",
    "rtl/tce_task_queue.sv",
    "rtl/tce_dispatch.sv",
    "rtl/tce_axi_channel.sv",
    "rtl/tce_fill.sv",
    "rtl/tce_count_acc.sv",
    "rtl/tce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "model/tce_engine_pkg.sv",
      "model/tce_engine_model.sv",
      "model/tce_lane_model.sv",
      "tb/tce_tb_if.sv",
      "tb/tce_tb_lane_bus.sv",
      "tb/tce_tb_axi_memory.sv",
      "tb/tce_tb_apb_master.sv",
      "tb/tce_tb_task_driver.sv",
      "tb/tce_tb_count_sink.sv",
      "tb/tce_tb_slice_model.sv",
      "tb/tce_tb_bench.sv",
      "tb/tce_tb_tests.sv",
      "tb/tce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=counts",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_both +seed=3",
      "+test=lanes",
      "+test=list_tails"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_engine_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "tce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tce_top/config.mk",
    "sdc": [
      "constraints/tce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_ids_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
