// ============================================================
// tce_tb_if.sv
// Port bundle of the engine for the testbench
// ============================================================

interface tce_tb_if;

  // Clocks and resets
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         test_mode;
  event         reset_change;

  // Task stream
  logic         task_valid;
  logic         task_ready;
  logic [127:0] task_data;

  // Count stream
  logic         count_valid;
  logic         count_ready;
  logic [63:0]  count_data;

  // AXI4 read
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Lanes asked of the build and lanes of each slice instance, 0 unless a
  // second top fills them in
  int           requested_lanes;
  int           slice_lanes [4];

endinterface
