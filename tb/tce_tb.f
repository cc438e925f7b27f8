model/tce_engine_pkg.sv
model/tce_engine_model.sv
model/tce_lane_model.sv
tb/tce_tb_if.sv
tb/tce_tb_lane_bus.sv
tb/tce_tb_axi_memory.sv
tb/tce_tb_apb_master.sv
tb/tce_tb_task_driver.sv
tb/tce_tb_count_sink.sv
tb/tce_tb_slice_model.sv
tb/tce_tb_bench.sv
tb/tce_tb_tests.sv
tb/tce_tb.sv
