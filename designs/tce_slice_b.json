{
  "top": "tce_slice",
  "files": [
    "build/stepping_b/rtl/tce_clock_gate.sv",
    "build/stepping_b/rtl/tce_sram_256x128.sv",
    "build/stepping_b/rtl/tce_lane_offer.sv",
    "build/stepping_b/rtl/tce_lane_buffer.sv",
    "build/stepping_b/rtl/tce_lane.sv",
    "build/stepping_b/rtl/tce_bank_arb.sv",
    "build/stepping_b/rtl/tce_bank_xbar.sv",
    "build/stepping_b/rtl/tce_fill_buffer.sv",
    "build/stepping_b/rtl/tce_slice_tasks.sv",
    "build/stepping_b/rtl/tce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tce_tb",
    "instance": "dut.u_slice0",
    "files": [
      "build/stepping_b/rtl/tce_sync.sv",
      "build/stepping_b/rtl/tce_reset_sync.sv",
      "build/stepping_b/rtl/tce_sram_256x64.sv",
      "build/stepping_b/rtl/tce_sram_2048x39.sv",
      "build/stepping_b/rtl/tce_event_counter.sv",
      "build/stepping_b/rtl/tce_ecc_encode.sv",
      "build/stepping_b/rtl/tce_ecc_decode.sv",
      "build/stepping_b/rtl/tce_spine_stage.sv",
      "build/stepping_b/rtl/tce_apb_slave.sv",
      "build/stepping_b/rtl/tce_regs.sv",
      "build/stepping_b/rtl/tce_task_queue.sv",
      "build/stepping_b/rtl/tce_dispatch.sv",
      "build/stepping_b/rtl/tce_axi_channel.sv",
      "build/stepping_b/rtl/tce_fill.sv",
      "build/stepping_b/rtl/tce_count_acc.sv",
      "build/stepping_b/rtl/tce_top.sv",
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
      "+test=offer_order",
      "+test=refill_bound +stepping=b"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_lane_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tce_slice/config.mk",
    "sdc": [
      "constraints/tce_slice_func.sdc"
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
