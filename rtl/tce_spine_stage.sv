// ============================================================
// tce_spine_stage.sv
// Spine pipeline registers between top and slices
// ============================================================

module tce_spine_stage #(
  parameter int SLICES        = 4,
  parameter int RESULT_VALIDS = 2,
  parameter int RESULT_BITS   = 156,
  parameter bit MERGE         = 1'b0,
  parameter int OUT_VALIDS    = MERGE ? 1 : RESULT_VALIDS,
  parameter int OUT_BITS      = MERGE ? 79 : RESULT_BITS
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_in_n,
  output logic                    rst_out_n,

  input  logic [3:0]              gallop_ratio_in,
  output logic [3:0]              gallop_ratio_out,
  input  logic [SLICES-1:0]       task_valid_in,
  input  logic [127:0]            task_data_in,
  output logic [SLICES-1:0]       task_valid_out,
  output logic [127:0]            task_data_out,
  input  logic [SLICES-1:0]       fill_valid_in,
  input  logic [8:0]              fill_beat_in,
  input  logic [511:0]            fill_data_in,
  output logic [SLICES-1:0]       fill_valid_out,
  output logic [8:0]              fill_beat_out,
  output logic [511:0]            fill_data_out,
  input  logic [SLICES-1:0]       result_credit_in,
  output logic [SLICES-1:0]       result_credit_out,

  input  logic [SLICES-1:0]       task_credit_in,
  output logic [SLICES-1:0]       task_credit_out,
  input  logic [SLICES-1:0]       fill_credit_in,
  output logic [SLICES-1:0]       fill_credit_out,
  input  logic [SLICES*7-1:0]     perf_ids_in,
  output logic [SLICES*7-1:0]     perf_ids_out,
  input  logic [SLICES-1:0]       lanes_busy_in,
  output logic [SLICES-1:0]       lanes_busy_out,
  input  logic [SLICES-1:0]       idle_in,
  output logic [SLICES-1:0]       idle_out,
  input  logic [RESULT_VALIDS-1:0] result_valid_in,
  input  logic [RESULT_BITS-1:0]  result_data_in,
  output logic [OUT_VALIDS-1:0]   result_valid_out,
  output logic [OUT_BITS-1:0]     result_data_out
);

  // ----------------------------------------------------------
  // Reset stage
  // ----------------------------------------------------------

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // ----------------------------------------------------------
  // Toward the slices
  // ----------------------------------------------------------

  logic task_clk;
  logic fill_clk;

  tce_clock_gate u_task_gate (
    .clk       (clk),
    .enable    ((|task_valid_in) | !rst_out_n),
    .scan_en   (scan_en),
    .gated_clk (task_clk)
  );

  tce_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    ((|fill_valid_in) | !rst_out_n),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      gallop_ratio_out  <= 4'd0;
      task_valid_out    <= '0;
      fill_valid_out    <= '0;
      result_credit_out <= '0;
    end else begin
      gallop_ratio_out  <= gallop_ratio_in;
      task_valid_out    <= task_valid_in;
      fill_valid_out    <= fill_valid_in;
      result_credit_out <= result_credit_in;
    end
  end

  always_ff @(posedge task_clk) begin
    task_data_out <= task_data_in;
  end

  always_ff @(posedge fill_clk) begin
    fill_beat_out <= fill_beat_in;
    fill_data_out <= fill_data_in;
  end

  // ----------------------------------------------------------
  // Toward the top
  // ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      task_credit_out <= '0;
      fill_credit_out <= '0;
      lanes_busy_out  <= '0;
      idle_out        <= '1;
    end else begin
      task_credit_out <= task_credit_in;
      fill_credit_out <= fill_credit_in;
      lanes_busy_out  <= lanes_busy_in;
      idle_out        <= idle_in;
    end
  end

  // Qualified by lanes_busy
  always_ff @(posedge clk) begin
    perf_ids_out <= perf_ids_in;
  end

  // ----------------------------------------------------------
  // Results
  // ----------------------------------------------------------

  if (MERGE) begin : g_merge

    // Each queue holds as many entries as its slice has result
    // credits, so a push never finds it full.
    localparam int DEPTH = 4;

    logic [77:0] entry      [2][DEPTH];
    logic [1:0]  write_index [2];
    logic [1:0]  read_index  [2];
    logic [2:0]  fill_level  [2];
    logic [1:0]  not_empty;
    logic [1:0]  pop;
    logic        last_second;
    logic        pick_second;
    logic        result_clk;

    assign not_empty[0] = fill_level[0] != 3'd0;
    assign not_empty[1] = fill_level[1] != 3'd0;

    // Alternate while both queues hold a result
    assign pick_second = not_empty[1] && (!not_empty[0] || !last_second);
    assign pop[0]      = not_empty[0] && !pick_second;
    assign pop[1]      = pick_second;

    for (genvar side = 0; side < 2; side++) begin : g_queue

      always_ff @(posedge clk) begin
        if (!rst_out_n) begin
          write_index[side] <= 2'd0;
          read_index[side]  <= 2'd0;
          fill_level[side]  <= 3'd0;
        end else begin
          write_index[side] <= write_index[side] + 2'(result_valid_in[side]);
          read_index[side]  <= read_index[side] + 2'(pop[side]);
          fill_level[side]  <= fill_level[side] + 3'(result_valid_in[side]) - 3'(pop[side]);
        end
      end

      for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic slot_clk;

        tce_clock_gate u_slot_gate (
          .clk       (clk),
          .enable    ((result_valid_in[side] && (write_index[side] == 2'(slot))) || !rst_out_n),
          .scan_en   (scan_en),
          .gated_clk (slot_clk)
        );

        logic [77:0] held;

        always_ff @(posedge slot_clk) begin
          held <= result_data_in[side*78 +: 78];
        end

        assign entry[side][slot] = held;
      end

    end

    always_ff @(posedge clk) begin
      if (!rst_out_n) begin
        last_second         <= 1'b0;
        result_valid_out[0] <= 1'b0;
      end else begin
        last_second         <= (|not_empty) ? pick_second : last_second;
        result_valid_out[0] <= |not_empty;
      end
    end

    tce_clock_gate u_result_gate (
      .clk       (clk),
      .enable    ((|not_empty) || !rst_out_n),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_data_out <= {pick_second, pick_second ? entry[1][read_index[1]] : entry[0][read_index[0]]};
    end

  end else begin : g_direct

    logic result_clk;

    tce_clock_gate u_result_gate (
      .clk       (clk),
      .enable    ((|result_valid_in) || !rst_out_n),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_out_n) begin
        result_valid_out <= '0;
      end else begin
        result_valid_out <= result_valid_in;
      end
    end

    always_ff @(posedge result_clk) begin
      result_data_out <= result_data_in;
    end

  end

endmodule
