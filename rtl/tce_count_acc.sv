// ============================================================
// tce_count_acc.sv
// Per-vertex count banks with read-modify-write and drain
// ============================================================

module tce_count_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] window_base,

  input  logic        result0_valid,
  input  logic [77:0] result0_data,
  input  logic        result2_valid,
  input  logic [77:0] result2_data,
  input  logic        merged_valid,
  input  logic [78:0] merged_data,
  output logic [3:0]  result_credit,
  output logic [1:0]  results_arrived,

  input  logic        drain_start,
  input  logic        inject_armed,
  input  logic [38:0] inject_mask,
  output logic        inject_done,

  output logic        count_valid,
  output logic [63:0] count_data,
  input  logic        count_ready,
  input  logic        count_valid_port,

  output logic        init,
  output logic        draining,
  output logic        idle,
  output logic        task_taken,
  output logic [1:0]  drop_endpoint,
  output logic        corrected,
  output logic        uncorrected,
  output logic [31:0] poison_vertex
);

  // Data 0 with check bits 0 and 1 set, an even syndrome
  localparam logic [38:0] POISON      = 39'h03_0000_0000;
  localparam int          DRAIN_SPACE = 5;

  // ----------------------------------------------------------
  // Result FIFOs
  // ----------------------------------------------------------

  logic [3:0]  push;
  logic [41:0] bus_entry  [3];
  logic [41:0] push_data  [4];
  logic [41:0] fifo_entry [4][4];
  logic [1:0]  fifo_write [4];
  logic [1:0]  fifo_read  [4];
  logic [2:0]  fifo_level [4];
  logic [3:0]  fifo_ready;
  logic [3:0]  take_from;

  assign push[0]      = result0_valid;
  assign push[1]      = merged_valid && !merged_data[78];
  assign push[2]      = result2_valid;
  assign push[3]      = merged_valid && merged_data[78];
  assign push_data[0] = bus_entry[0];
  assign push_data[1] = bus_entry[2];
  assign push_data[2] = bus_entry[1];
  assign push_data[3] = bus_entry[2];

  // Window offsets on arrival
  logic [77:0] bus_result [3];

  assign bus_result[0] = result0_data;
  assign bus_result[1] = result2_data;
  assign bus_result[2] = merged_data[77:0];

  for (genvar bus = 0; bus < 3; bus++) begin : g_offset
    logic [31:0] source_offset;
    logic [31:0] destination_offset;

    assign source_offset      = bus_result[bus][31:0] - window_base;
    assign destination_offset = bus_result[bus][63:32] - window_base;
    assign bus_entry[bus]     = {bus_result[bus][77:64],
                                 destination_offset[31:13] == 19'd0,
                                 source_offset[31:13] == 19'd0,
                                 destination_offset[12:0],
                                 source_offset[12:0]};
  end

  assign results_arrived = 2'(result0_valid) + 2'(result2_valid) + 2'(merged_valid);

  for (genvar slice = 0; slice < 4; slice++) begin : g_fifo

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_write[slice] <= 2'd0;
        fifo_read[slice]  <= 2'd0;
        fifo_level[slice] <= 3'd0;
      end else begin
        fifo_write[slice] <= fifo_write[slice] + 2'(push[slice]);
        fifo_read[slice]  <= fifo_read[slice] + 2'(take_from[slice]);
        fifo_level[slice] <= fifo_level[slice] + 3'(push[slice]) - 3'(take_from[slice]);
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic slot_clk;

      tce_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    ((push[slice] && fifo_write[slice] == 2'(slot)) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      logic [41:0] held;

      always_ff @(posedge slot_clk) begin
        held <= push_data[slice];
      end

      assign fifo_entry[slice][slot] = held;
    end

    assign fifo_ready[slice] = fifo_level[slice] != 3'd0;

  end

  // ----------------------------------------------------------
  // Result arbiter
  // ----------------------------------------------------------

  logic [1:0]  turn;
  logic [1:0]  winner;
  logic        winner_found;
  logic        take;
  logic        generator_free;
  logic [41:0] taken;
  logic        source_inside;
  logic        destination_inside;

  // Rotating priority from the slice after the last winner
  always_comb begin
    winner       = turn;
    winner_found = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (fifo_ready[2'(turn + 2'(step))]) begin
        winner       = 2'(turn + 2'(step));
        winner_found = 1'b1;
      end
    end
  end

  assign take      = winner_found && generator_free && !init && !draining;
  assign take_from = take ? 4'(1 << winner) : 4'd0;
  assign taken     = fifo_entry[winner][fifo_read[winner]];

  assign source_inside      = taken[26];
  assign destination_inside = taken[27];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn          <= 2'd0;
      result_credit <= 4'd0;
      task_taken    <= 1'b0;
      drop_endpoint <= 2'd0;
    end else begin
      turn          <= take ? winner + 2'd1 : turn;
      result_credit <= take_from;
      task_taken    <= take;
      drop_endpoint <= take ? 2'(!source_inside) + 2'(!destination_inside) : 2'd0;
    end
  end

  // ----------------------------------------------------------
  // Update generator
  // ----------------------------------------------------------

  // A result becomes one update per endpoint inside the window,
  // source first, so src equal to dst updates the vertex twice.
  logic        source_pending;
  logic        destination_pending;
  logic [12:0] source_index;
  logic [12:0] destination_index;
  logic [13:0] match_count;
  logic        candidate;
  logic [12:0] candidate_index;
  logic        stall;
  logic        issue;
  logic        inject_blocking;
  logic        inject_in_flight;
  logic        generator_clk;

  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;
  logic        stage5_valid;
  logic        stage1_drain;
  logic        stage2_drain;
  logic        stage3_drain;
  logic        stage1_inject;
  logic        stage2_inject;
  logic        stage3_inject;
  logic        stage4_inject;
  logic        stage5_inject;
  logic [12:0] stage1_index;
  logic [12:0] stage2_index;
  logic [12:0] stage3_index;
  logic [12:0] stage4_index;
  logic [12:0] stage5_index;
  logic [13:0] stage1_count;
  logic [13:0] stage2_count;
  logic [13:0] stage3_count;
  logic [13:0] stage4_count;

  assign candidate       = source_pending || destination_pending;
  assign candidate_index = source_pending ? source_index : destination_index;

  assign inject_blocking  = (stage1_valid && stage1_inject) || (stage2_valid && stage2_inject) || (stage3_valid && stage3_inject);
  assign inject_in_flight = inject_blocking || (stage4_valid && stage4_inject) || (stage5_valid && stage5_inject);

  // The row of the update in stage 4 is written in the next cycle,
  // when a new update would read its bank.
  assign stall = (stage4_valid && stage4_index[1:0] == candidate_index[1:0]) || inject_blocking;
  assign issue = candidate && !stall;

  assign generator_free = !candidate || (issue && !(source_pending && destination_pending));

  tce_clock_gate u_generator_gate (
    .clk       (clk),
    .enable    (take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (generator_clk)
  );

  always_ff @(posedge generator_clk) begin
    source_index      <= taken[12:0];
    destination_index <= taken[25:13];
    match_count       <= taken[41:28];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_pending      <= 1'b0;
      destination_pending <= 1'b0;
    end else if (take) begin
      source_pending      <= source_inside;
      destination_pending <= destination_inside;
    end else if (issue) begin
      source_pending      <= 1'b0;
      destination_pending <= source_pending && destination_pending;
    end
  end

  // ----------------------------------------------------------
  // Clear sweep and drain control
  // ----------------------------------------------------------

  logic [10:0] init_row;
  logic        drain_requested;
  logic        drain_reading;
  logic [13:0] drain_index;
  logic        drain_issue;
  logic [3:0]  drain_words;
  logic [2:0]  output_level;
  logic        pipeline_empty;

  assign pipeline_empty = !candidate && !stage1_valid && !stage2_valid && !stage3_valid && !stage4_valid && !stage5_valid;

  assign drain_words = 4'(output_level) + 4'(count_valid) + 4'(stage1_valid && stage1_drain)
                     + 4'(stage2_valid && stage2_drain) + 4'(stage3_valid && stage3_drain);
  assign drain_issue = drain_reading && (drain_index != 14'd8192) && (drain_words < 4'(DRAIN_SPACE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init            <= 1'b1;
      init_row        <= 11'd0;
      drain_requested <= 1'b0;
      drain_reading   <= 1'b0;
      draining        <= 1'b0;
    end else begin
      init            <= init && (init_row != 11'd2047);
      init_row        <= init_row + 11'(init);
      drain_requested <= (drain_requested || (drain_start && !draining)) && !(drain_requested && !init && pipeline_empty);
      drain_reading   <= (drain_reading && !(drain_index == 14'd8192 && drain_words == 4'd0))
                      || (drain_requested && !init && pipeline_empty);
      draining        <= (draining || drain_start) && !(drain_reading && drain_index == 14'd8192 && drain_words == 4'd0);
    end
  end

  logic drain_index_clk;

  tce_clock_gate u_drain_index_gate (
    .clk       (clk),
    .enable    (drain_requested || drain_issue || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (drain_index_clk)
  );

  always_ff @(posedge drain_index_clk) begin
    drain_index <= drain_requested ? 14'd0 : drain_index + 14'd1;
  end

  // ----------------------------------------------------------
  // Stage 1: bank read
  // ----------------------------------------------------------

  logic stage1_clk;

  tce_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (issue || drain_issue || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue || drain_issue;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_drain  <= drain_issue;
    stage1_inject <= issue && inject_armed && !inject_in_flight;
    stage1_index  <= drain_issue ? drain_index[12:0] : candidate_index;
    stage1_count  <= match_count;
  end

  // ----------------------------------------------------------
  // Stage 2: read data capture, drain clear
  // ----------------------------------------------------------

  logic stage2_clk;

  tce_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_drain  <= stage1_drain;
    stage2_inject <= stage1_inject;
    stage2_index  <= stage1_index;
    stage2_count  <= stage1_count;
  end

  // ----------------------------------------------------------
  // Count banks
  // ----------------------------------------------------------

  logic [38:0] bank_rdata [4];
  logic [38:0] bank_word  [4];
  logic [38:0] write_word;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        read;
    logic        write_update;
    logic        write_zero;
    logic        ce;
    logic        we;
    logic [10:0] addr;
    logic        word_clk;

    assign read         = stage1_valid && stage1_index[1:0] == 2'(bank);
    assign write_update = stage5_valid && stage5_index[1:0] == 2'(bank);
    assign write_zero   = init || (stage2_valid && stage2_drain && stage2_index[1:0] == 2'(bank));
    assign ce           = read || write_update || write_zero;
    assign we           = write_update || write_zero;

    always_comb begin
      if (init) begin
        addr = init_row;
      end else if (write_update) begin
        addr = stage5_index[12:2];
      end else if (write_zero) begin
        addr = stage2_index[12:2];
      end else begin
        addr = stage1_index[12:2];
      end
    end

    tce_sram_2048x39 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_update ? write_word : 39'd0),
      .rdata (bank_rdata[bank])
    );

    // Read data is valid only in the cycle after the read
    tce_clock_gate u_word_gate (
      .clk       (clk),
      .enable    ((stage2_valid && stage2_index[1:0] == 2'(bank)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [38:0] held;

    always_ff @(posedge word_clk) begin
      held <= bank_rdata[bank];
    end

    assign bank_word[bank] = held;
  end

  // ----------------------------------------------------------
  // Stage 3: decode, forwarding match
  // ----------------------------------------------------------

  logic [31:0] decoded;
  logic        decoded_single;
  logic        decoded_double;
  logic [31:0] stage5_sum;
  logic        stage5_poison;
  logic        written1_valid;
  logic [12:0] written1_index;
  logic [31:0] written1_sum;
  logic        written1_poison;
  logic [31:0] written2_sum;
  logic        written2_poison;

  tce_ecc_decode u_decode (
    .codeword     (bank_word[stage3_index[1:0]]),
    .data         (decoded),
    .single_error (decoded_single),
    .double_error (decoded_double)
  );

  logic stage3_clk;

  tce_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_drain  <= stage2_drain;
    stage3_inject <= stage2_inject;
    stage3_index  <= stage2_index;
    stage3_count  <= stage2_count;
  end

  // ----------------------------------------------------------
  // Stage 4: add
  // ----------------------------------------------------------

  // Matches are taken one cycle ahead against the updates that will
  // stand in stage 5 and the two written stages.
  logic        stage4_update;
  logic [31:0] stage4_read;
  logic        stage4_single;
  logic        stage4_double;
  logic [3:0]  stage4_select;
  logic [2:0]  hit;
  logic [31:0] base_value;
  logic        forwarded;
  logic        source_poison;
  logic        poison;
  logic        stage4_clk;

  assign stage4_update = stage3_valid && !stage3_drain;

  tce_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage4_update || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage4_update;
    end
  end

  always_ff @(posedge stage4_clk) begin
    stage4_inject <= stage3_inject;
    stage4_index  <= stage3_index;
    stage4_count  <= stage3_count;
    stage4_read   <= decoded;
    stage4_single <= decoded_single;
    stage4_double <= decoded_double;
    stage4_select <= {hit == 3'd0, hit[2] && hit[1:0] == 2'd0, hit[1] && !hit[0], hit[0]};
  end

  assign hit[0] = stage4_valid && stage4_index == stage3_index;
  assign hit[1] = stage5_valid && stage5_index == stage3_index;
  assign hit[2] = written1_valid && written1_index == stage3_index;

  // Newest source first, one-hot from stage 3
  assign base_value = ({32{stage4_select[0]}} & stage5_sum)
                    | ({32{stage4_select[1]}} & written1_sum)
                    | ({32{stage4_select[2]}} & written2_sum)
                    | ({32{stage4_select[3]}} & stage4_read);

  assign source_poison = (stage4_select[0] && stage5_poison)
                      || (stage4_select[1] && written1_poison)
                      || (stage4_select[2] && written2_poison);

  // A poisoned source is not forwarded, and the update then stands
  // on its own read of the poison codeword.
  assign forwarded = !stage4_select[3];
  assign poison    = forwarded ? source_poison : stage4_double;

  // Error events are registered on their way to the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected   <= 1'b0;
      uncorrected <= 1'b0;
    end else begin
      corrected   <= (stage4_valid && !forwarded && stage4_single) || (stage3_valid && stage3_drain && decoded_single);
      uncorrected <= stage4_valid && poison;
    end
  end

  logic poison_clk;

  tce_clock_gate u_poison_gate (
    .clk       (clk),
    .enable    ((stage4_valid && poison) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    poison_vertex <= window_base + 32'(stage4_index);
  end

  // ----------------------------------------------------------
  // Stage 5: encode and write
  // ----------------------------------------------------------

  logic [38:0] encoded;
  logic        stage5_clk;

  tce_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge stage5_clk) begin
    stage5_inject <= stage4_inject;
    stage5_index  <= stage4_index;
    stage5_sum    <= base_value + 32'(stage4_count);
    stage5_poison <= poison;
  end

  tce_ecc_encode u_encode (
    .data     (stage5_sum),
    .codeword (encoded)
  );

  assign write_word  = (stage5_poison ? POISON : encoded) ^ (stage5_inject ? inject_mask : 39'd0);
  assign inject_done = stage5_valid && stage5_inject;

  // ----------------------------------------------------------
  // Written stages for forwarding
  // ----------------------------------------------------------

  logic written1_clk;
  logic written2_clk;

  tce_clock_gate u_written1_gate (
    .clk       (clk),
    .enable    (stage5_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (written1_clk)
  );

  tce_clock_gate u_written2_gate (
    .clk       (clk),
    .enable    (written1_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (written2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written1_valid <= 1'b0;
    end else begin
      written1_valid <= stage5_valid;
    end
  end

  always_ff @(posedge written1_clk) begin
    written1_index  <= stage5_index;
    written1_sum    <= stage5_sum;
    written1_poison <= stage5_poison;
  end

  always_ff @(posedge written2_clk) begin
    written2_sum    <= written1_sum;
    written2_poison <= written1_poison;
  end

  // ----------------------------------------------------------
  // Drain output
  // ----------------------------------------------------------

  logic [63:0] output_entry [4];
  logic [1:0]  output_write;
  logic [1:0]  output_read;
  logic        output_push;
  logic        output_pop;
  logic        advance;
  logic [31:0] output_vertex;
  logic [31:0] drained_count;
  logic        vertex_clk;
  logic        count_clk;

  assign output_push   = stage3_valid && stage3_drain;
  assign drained_count = decoded_double ? 32'hFFFF_FFFF : decoded;

  tce_clock_gate u_vertex_gate (
    .clk       (clk),
    .enable    (drain_requested || output_push || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    output_vertex <= drain_requested ? window_base : output_vertex + 32'd1;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_output_slot
    logic slot_clk;

    tce_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    ((output_push && output_write == 2'(slot)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [63:0] held;

    always_ff @(posedge slot_clk) begin
      held <= {drained_count, output_vertex};
    end

    assign output_entry[slot] = held;
  end

  // The ready port steers the output register, as the stream
  // requires, and nothing else.
  assign advance    = !count_valid || (count_valid_port && count_ready);
  assign output_pop = (output_level != 3'd0) && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write <= 2'd0;
      output_read  <= 2'd0;
      output_level <= 3'd0;
      count_valid  <= 1'b0;
    end else begin
      output_write <= output_write + 2'(output_push);
      output_read  <= output_read + 2'(output_pop);
      output_level <= output_level + 3'(output_push) - 3'(output_pop);
      count_valid  <= output_pop || (count_valid && !advance);
    end
  end

  tce_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (output_pop || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_data <= output_entry[output_read];
  end

  assign idle = pipeline_empty && (fifo_ready == 4'd0);

endmodule
