// ============================================================
// tce_dispatch.sv
// Task checks, slice routing and task credits
// ============================================================

module tce_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [31:0]  window_base,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         pop,

  output logic [3:0]   bus_valid,
  output logic [127:0] bus_data,
  input  logic [3:0]   task_credit,
  input  logic [1:0]   results_arrived,

  output logic         reject_reserved,
  output logic         reject_range,
  output logic         reject_slice,
  output logic         reject_window,
  output logic         idle
);

  localparam logic [3:0] TASK_CREDITS = 4'd8;

  // ----------------------------------------------------------
  // Checks on the queue head
  // ----------------------------------------------------------

  logic [31:0] descriptor_a;
  logic [31:0] descriptor_b;
  logic [13:0] end_a;
  logic [13:0] end_b;
  logic        has_reserved;
  logic        out_of_range;
  logic        two_slices;
  logic        outside_window;
  logic [3:0]  cause;

  assign descriptor_a = head_data[95:64];
  assign descriptor_b = head_data[127:96];
  assign end_a        = {1'b0, descriptor_a[12:0]} + {1'b0, descriptor_a[25:13]};
  assign end_b        = {1'b0, descriptor_b[12:0]} + {1'b0, descriptor_b[25:13]};

  assign has_reserved   = (descriptor_a[31:28] != 4'd0) || (descriptor_b[31:28] != 4'd0);
  assign out_of_range   = (end_a > 14'd8192) || (end_b > 14'd8192);
  assign two_slices     = descriptor_a[27:26] != descriptor_b[27:26];
  assign outside_window = (head_data[31:0] - window_base >= 32'd8192) && (head_data[63:32] - window_base >= 32'd8192);

  // First failing cause only
  assign cause[0] = has_reserved;
  assign cause[1] = !has_reserved && out_of_range;
  assign cause[2] = !has_reserved && !out_of_range && two_slices;
  assign cause[3] = !has_reserved && !out_of_range && !two_slices && outside_window;

  // ----------------------------------------------------------
  // Check stage
  // ----------------------------------------------------------

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [3:0]   stage_cause;
  logic [1:0]   stage_slice;
  logic         stage_reject;
  logic [3:0]   credit [4];
  logic         credit_ok;
  logic         send;
  logic         stage_clk;

  assign stage_slice  = stage_data[91:90];
  assign stage_reject = stage_cause != 4'd0;
  assign credit_ok    = credit[stage_slice] != 4'd0;
  assign send         = stage_valid && !stage_reject && credit_ok;
  assign pop          = head_valid && enable && (!stage_valid || stage_reject || credit_ok);

  tce_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data  <= head_data;
    stage_cause <= cause;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pop || (stage_valid && !stage_reject && !credit_ok);
    end
  end

  assign reject_reserved = stage_valid && stage_cause[0];
  assign reject_range    = stage_valid && stage_cause[1];
  assign reject_slice    = stage_valid && stage_cause[2];
  assign reject_window   = stage_valid && stage_cause[3];

  // ----------------------------------------------------------
  // Task credits
  // ----------------------------------------------------------

  for (genvar slice = 0; slice < 4; slice++) begin : g_credit
    logic       spend;
    logic [3:0] held;
    logic       credit_clk;

    assign spend = send && (stage_slice == 2'(slice));

    tce_clock_gate u_credit_gate (
      .clk       (clk),
      .enable    (spend || task_credit[slice] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (!rst_n) begin
        held <= TASK_CREDITS;
      end else begin
        held <= held + 4'(task_credit[slice]) - 4'(spend);
      end
    end

    assign credit[slice] = held;
  end

  // ----------------------------------------------------------
  // Task bus
  // ----------------------------------------------------------

  logic bus_clk;

  tce_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (send || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 4'd0;
    end else begin
      bus_valid <= send ? 4'(1 << stage_slice) : 4'd0;
    end
  end

  always_ff @(posedge bus_clk) begin
    bus_data <= stage_data;
  end

  // ----------------------------------------------------------
  // Tasks without a result
  // ----------------------------------------------------------

  logic [8:0] outstanding;
  logic       outstanding_clk;

  tce_clock_gate u_outstanding_gate (
    .clk       (clk),
    .enable    (send || (results_arrived != 2'd0) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (outstanding_clk)
  );

  always_ff @(posedge outstanding_clk) begin
    if (!rst_n) begin
      outstanding <= 9'd0;
    end else begin
      outstanding <= outstanding + 9'(send) - 9'(results_arrived);
    end
  end

  assign idle = !stage_valid && (outstanding == 9'd0);

endmodule
