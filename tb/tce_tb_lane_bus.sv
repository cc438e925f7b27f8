// ============================================================
// tce_tb_lane_bus.sv
// Port bundle of one reference lane
// ============================================================

interface tce_tb_lane_bus;

  logic         clk;
  logic         running = 1'b0;
  logic         rst_n;
  logic [3:0]   gallop_ratio;

  // Tasks and results
  logic         task_valid;
  logic         task_ready;
  logic [127:0] task_data;
  logic         result_valid;
  logic [77:0]  result_data;
  logic         result_ready;

  // Bank requests and returns
  logic [7:0]   offer_valid;
  logic [63:0]  offer_row;
  logic         probe_valid;
  logic [2:0]   probe_bank;
  logic [7:0]   probe_row;
  logic [7:0]   grant;
  logic [127:0] ret_data;

  // Activity
  logic         busy;
  logic [3:0]   consumed;

endinterface
