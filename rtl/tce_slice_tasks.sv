// ============================================================
// tce_slice_tasks.sv
// Slice task FIFO, lane assignment and result collection
// ============================================================

module tce_slice_tasks #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   task_valid,
  input  logic [127:0]           task_data,
  output logic                   task_credit,
  output logic [LANES-1:0]       lane_task_valid,
  input  logic [LANES-1:0]       lane_task_ready,
  output logic [127:0]           lane_task_data,

  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0][77:0] lane_result_data,
  output logic [LANES-1:0]       lane_result_ready,
  input  logic                   result_credit,
  output logic                   result_valid,
  output logic [77:0]            result_data,

  input  logic [LANES-1:0]       lane_busy,
  input  logic [LANES-1:0][3:0]  lane_consumed,
  input  logic                   fill_idle,
  output logic [6:0]             perf_ids,
  output logic                   lanes_busy,
  output logic                   idle
);

  // Bit i is set when any bit below i is set
  function automatic logic [LANES-1:0] prefix_below(input logic [LANES-1:0] bits);
    prefix_below = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      prefix_below[lane] = prefix_below[lane-1] | bits[lane-1];
    end
  endfunction

  // ----------------------------------------------------------
  // Task FIFO
  // ----------------------------------------------------------

  // The head register and seven stored tasks make the eight entries
  // that the task credits count.
  localparam int STORE = 7;

  logic                    head_valid;
  logic [127:0]            head_data;
  logic [STORE-1:0][127:0] store_data;
  logic [STORE-1:0]        store_write;
  logic [STORE-1:0]        store_read;
  logic [2:0]              store_count;
  logic                    store_any;
  logic                    task_pop;
  logic                    head_load;
  logic                    store_push;
  logic                    store_pop;
  logic [127:0]            store_head;
  logic                    head_clk;
  logic                    write_clk;
  logic                    read_clk;
  logic [STORE-1:0]        store_clk;

  // Head and store moves
  assign store_any  = store_count != 3'd0;
  assign task_pop   = head_valid & |lane_task_ready;
  assign head_load  = (~head_valid | task_pop) & (store_any | task_valid);
  assign store_pop  = (~head_valid | task_pop) & store_any;
  assign store_push = task_valid & (head_valid & ~task_pop | store_any);

  // Store entries
  for (genvar entry = 0; entry < STORE; entry++) begin : g_store
    tce_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (store_push & store_write[entry] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (store_clk[entry])
    );

    logic [127:0] word;

    always_ff @(posedge store_clk[entry]) begin
      word <= task_data;
    end

    assign store_data[entry] = word;
  end

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      store_head = store_head | (store_data[entry] & {128{store_read[entry]}});
    end
  end

  // Store pointers
  tce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (store_push | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      store_write <= STORE'(1);
    end else begin
      store_write <= {store_write[STORE-2:0], store_write[STORE-1]};
    end
  end

  tce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (store_pop | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      store_read <= STORE'(1);
    end else begin
      store_read <= {store_read[STORE-2:0], store_read[STORE-1]};
    end
  end

  // Head register
  tce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_any) begin
      head_data <= store_head;
    end else begin
      head_data <= task_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      store_count <= '0;
      task_credit <= 1'b0;
    end else begin
      head_valid  <= head_load | head_valid & ~task_pop;
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
      task_credit <= task_pop;
    end
  end

  // Lowest ready lane takes the head
  assign lane_task_valid = lane_task_ready & ~prefix_below(lane_task_ready) & {LANES{head_valid}};
  assign lane_task_data  = head_data;

  // ----------------------------------------------------------
  // Result collection
  // ----------------------------------------------------------

  logic [LANES-1:0] result_mask;
  logic [LANES-1:0] result_masked;
  logic [LANES-1:0] result_pick;
  logic [2:0]       result_credits;
  logic             result_send;
  logic [77:0]      result_mux;
  logic             result_clk;

  // Round robin from the lane after the last one taken
  assign result_masked = lane_result_valid & result_mask;

  always_comb begin
    if (|result_masked) begin
      result_pick = result_masked & ~prefix_below(result_masked);
    end else begin
      result_pick = lane_result_valid & ~prefix_below(lane_result_valid);
    end
  end

  assign result_send       = |lane_result_valid & (result_credits != 3'd0);
  assign lane_result_ready = result_pick & {LANES{result_send}};

  always_comb begin
    result_mux = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      result_mux = result_mux | (lane_result_data[lane] & {78{result_pick[lane]}});
    end
  end

  // Result register and mask
  tce_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_send | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_mask <= '1;
    end else begin
      result_mask <= prefix_below(result_pick);
    end
  end

  always_ff @(posedge result_clk) begin
    result_data <= result_mux;
  end

  // Result credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_credits <= 3'd4;
    end else begin
      result_valid   <= result_send;
      result_credits <= result_credits + 3'(result_credit) - 3'(result_send);
    end
  end

  // ----------------------------------------------------------
  // Status and performance
  // ----------------------------------------------------------

  // Consumed counts are registered beside each lane before the sum, and
  // the busy flag takes the same two stages, so that both outputs describe
  // one cycle.
  logic [LANES-1:0][3:0] consumed_count;
  logic                  all_busy;
  logic [6:0]            consumed_sum;

  always_comb begin
    consumed_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      consumed_sum = consumed_sum + 7'(consumed_count[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed_count <= '0;
      all_busy       <= 1'b0;
      perf_ids       <= '0;
      lanes_busy     <= 1'b0;
      idle           <= 1'b1;
    end else begin
      consumed_count <= lane_consumed;
      all_busy       <= &lane_busy;
      perf_ids       <= consumed_sum;
      lanes_busy     <= all_busy;
      idle           <= ~task_valid & ~head_valid & ~store_any & ~|lane_busy & &lane_task_ready & ~|lane_result_valid & ~result_valid & fill_idle;
    end
  end

endmodule
