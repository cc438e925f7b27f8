// ============================================================
// tce_task_queue.sv
// 256-entry task FIFO in two single-port macros
// ============================================================

module tce_task_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init,

  input  logic         task_valid,
  input  logic [127:0] task_data,
  input  logic         task_ready_port,
  output logic         task_ready,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop,
  output logic         empty
);

  // ----------------------------------------------------------
  // Port register
  // ----------------------------------------------------------

  logic         port_valid;
  logic         port_taken;
  logic [127:0] port_data;
  logic         port_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= task_valid;
      port_taken <= task_ready_port;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= task_data;
  end

  assign port_word = port_valid && port_taken;

  // ----------------------------------------------------------
  // Input skid buffer
  // ----------------------------------------------------------

  logic [127:0] input_entry [2];
  logic         input_write;
  logic         input_read;
  logic [1:0]   input_level;
  logic [1:0]   input_level_next;
  logic         input_push;
  logic         input_take;
  logic         input_valid;
  logic [127:0] input_head;

  assign input_valid = (input_level != 2'd0) || port_word;
  assign input_head  = (input_level != 2'd0) ? input_entry[input_read] : port_data;

  // The port word waits in the skid unless it leaves at once
  assign input_push       = port_word && !(input_level == 2'd0 && input_take);
  assign input_level_next = input_level + 2'(input_push) - 2'(input_take && input_level != 2'd0);

  for (genvar slot = 0; slot < 2; slot++) begin : g_input_slot
    logic slot_clk;

    tce_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((input_push && input_write == 1'(slot)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [127:0] held;

    always_ff @(posedge slot_clk) begin
      held <= port_data;
    end

    assign input_entry[slot] = held;
  end

  // Ready assumes a word arrives in every cycle it was offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write <= 1'b0;
      input_read  <= 1'b0;
      input_level <= 2'd0;
      task_ready  <= 1'b0;
    end else begin
      input_write <= input_write ^ input_push;
      input_read  <= input_read ^ (input_take && input_level != 2'd0);
      input_level <= input_level_next;
      task_ready  <= !init && (input_level_next + 2'(task_ready) <= 2'd1);
    end
  end

  // ----------------------------------------------------------
  // Macro storage
  // ----------------------------------------------------------

  logic [8:0]  stored;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_landing;
  logic        last_read;
  logic        want_read;
  logic        want_write;
  logic        bypass;
  logic        do_read;
  logic        do_write;
  logic [1:0]  output_level;
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;
  logic        memory_ce;
  logic [7:0]  memory_addr;

  assign bypass     = input_valid && (stored == 9'd0) && !read_landing && (output_level - 2'(pop) < 2'd2);
  assign want_read  = (stored != 9'd0) && (output_level + 2'(read_landing) - 2'(pop) < 2'd2);
  assign want_write = input_valid && !bypass && (stored != 9'd256);

  // Alternate while both directions are busy
  assign do_read    = want_read && (!want_write || !last_read);
  assign do_write   = want_write && !do_read;
  assign input_take = bypass || do_write;

  assign memory_ce   = do_read || do_write;
  assign memory_addr = do_write ? write_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored        <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      read_landing  <= 1'b0;
      last_read     <= 1'b0;
    end else begin
      stored        <= stored + 9'(do_write) - 9'(do_read);
      write_pointer <= write_pointer + 8'(do_write);
      read_pointer  <= read_pointer + 8'(do_read);
      read_landing  <= do_read;
      last_read     <= memory_ce ? do_read : last_read;
    end
  end

  tce_sram_256x64 u_low (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (do_write),
    .addr  (memory_addr),
    .wdata (input_head[63:0]),
    .rdata (low_rdata)
  );

  tce_sram_256x64 u_high (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (do_write),
    .addr  (memory_addr),
    .wdata (input_head[127:64]),
    .rdata (high_rdata)
  );

  // ----------------------------------------------------------
  // Output skid buffer
  // ----------------------------------------------------------

  logic [127:0] output_entry [2];
  logic         output_write;
  logic         output_read;
  logic         output_push;
  logic [127:0] output_word;

  assign output_push = read_landing || bypass;
  assign output_word = read_landing ? {high_rdata, low_rdata} : input_head;

  for (genvar slot = 0; slot < 2; slot++) begin : g_output_slot
    logic slot_clk;

    tce_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((output_push && output_write == 1'(slot)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [127:0] held;

    always_ff @(posedge slot_clk) begin
      held <= output_word;
    end

    assign output_entry[slot] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write <= 1'b0;
      output_read  <= 1'b0;
      output_level <= 2'd0;
    end else begin
      output_write <= output_write ^ output_push;
      output_read  <= output_read ^ pop;
      output_level <= output_level + 2'(output_push) - 2'(pop);
    end
  end

  assign head_valid = output_level != 2'd0;
  assign head_data  = output_entry[output_read];
  assign empty      = !port_word && (input_level == 2'd0) && (stored == 9'd0) && !read_landing && !head_valid;

endmodule
