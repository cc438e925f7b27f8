// ============================================================
// tce_fill_buffer.sv
// Fill beat buffer feeding refill writes to the banks
// ============================================================

module tce_fill_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              beat_valid,
  input  logic [8:0]        beat_index,
  input  logic [511:0]      beat_data,
  output logic              fill_credit,
  output logic              empty,

  output logic [7:0]        refill_valid,
  output logic [7:0][7:0]   refill_row,
  output logic [7:0][127:0] refill_data,
  input  logic [7:0]        refill_grant
);

  localparam int BEATS = 4;

  // Bit i is set when any bit below i is set
  function automatic logic [BEATS-1:0] prefix_below(input logic [BEATS-1:0] bits);
    prefix_below = '0;
    for (int entry = 1; entry < BEATS; entry++) begin
      prefix_below[entry] = prefix_below[entry-1] | bits[entry-1];
    end
  endfunction

  // First owed entry at or above the retire pointer, else the first owed entry
  function automatic logic [BEATS-1:0] oldest(input logic [BEATS-1:0] owed,
                                              input logic [BEATS-1:0] later);
    logic [BEATS-1:0] owed_later;
    owed_later = owed & later;
    if (|owed_later) begin
      oldest = owed_later & ~prefix_below(owed_later);
    end else begin
      oldest = owed & ~prefix_below(owed);
    end
  endfunction

  logic [BEATS-1:0]             entry_valid;
  logic [BEATS-1:0][3:0]        entry_pending;
  logic [BEATS-1:0][8:0]        entry_beat;
  logic [BEATS-1:0][3:0][127:0] entry_word;
  logic [1:0]                   write_pointer;
  logic [1:0]                   retire_pointer;
  logic [BEATS-1:0]             entry_write;
  logic [BEATS-1:0]             entry_clk;
  logic [7:0][BEATS-1:0]        bank_entry;
  logic [7:0][BEATS-1:0]        bank_entry_next;
  logic [7:0][BEATS-1:0]        bank_owed;
  logic [7:0]                   bank_owes;
  logic [BEATS-1:0]             retire_later;
  logic [BEATS-1:0][3:0]        pending_next;
  logic [BEATS-1:0][3:0]        entry_written;
  logic                         retire;

  // ----------------------------------------------------------
  // Beat entries
  // ----------------------------------------------------------

  // Entries are taken and retired in arrival order
  assign entry_write = BEATS'(beat_valid) << write_pointer;
  assign retire      = entry_valid[retire_pointer] & ~|entry_pending[retire_pointer];

  for (genvar entry = 0; entry < BEATS; entry++) begin : g_entry
    tce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[entry] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [8:0]   beat;
    logic [511:0] words;

    always_ff @(posedge entry_clk[entry]) begin
      beat  <= beat_index;
      words <= beat_data;
    end

    assign entry_beat[entry] = beat;
    assign entry_word[entry] = words;
  end

  // ----------------------------------------------------------
  // Refill requests
  // ----------------------------------------------------------

  // Word and row for each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      refill_row[bank]  = '0;
      refill_data[bank]  = '0;
      for (int entry = 0; entry < BEATS; entry++) begin
        refill_row[bank]  = refill_row[bank] | (entry_beat[entry][8:1] & {8{bank_entry[bank][entry]}});
        refill_data[bank] = refill_data[bank] | (entry_word[entry][bank % 4] & {128{bank_entry[bank][entry]}});
      end
    end
  end

  // Words granted in this cycle
  always_comb begin
    entry_written = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int entry = 0; entry < BEATS; entry++) begin
        entry_written[entry][bank % 4] = entry_written[entry][bank % 4] | (refill_grant[bank] & bank_entry[bank][entry]);
      end
    end
  end

  // Words still owed after this cycle
  always_comb begin
    for (int entry = 0; entry < BEATS; entry++) begin
      if (entry_write[entry]) begin
        pending_next[entry] = 4'b1111;
      end else begin
        pending_next[entry] = entry_pending[entry] & ~entry_written[entry];
      end
    end
  end

  // Entries at or above the retire pointer
  always_comb begin
    for (int entry = 0; entry < BEATS; entry++) begin
      retire_later[entry] = 2'(entry) >= retire_pointer;
    end
  end

  // The oldest entry that owes each bank a word is chosen a cycle ahead,
  // for the cases with and without a grant to that bank, so that only the
  // grant itself comes late. An entry that retires in this cycle owes
  // nothing, so the order can start at the current retire pointer.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int entry = 0; entry < BEATS; entry++) begin
        if (entry_write[entry]) begin
          bank_owed[bank][entry] = beat_index[0] == 1'(bank / 4);
        end else begin
          bank_owed[bank][entry] = entry_pending[entry][bank % 4] & (entry_beat[entry][0] == 1'(bank / 4));
        end
      end
      if (refill_grant[bank]) begin
        bank_entry_next[bank] = oldest(bank_owed[bank] & ~bank_entry[bank], retire_later);
      end else begin
        bank_entry_next[bank] = oldest(bank_owed[bank], retire_later);
      end
    end
  end

  // ----------------------------------------------------------
  // Entry state and credits
  // ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_pending  <= '0;
      bank_entry     <= '0;
      bank_owes      <= '0;
      write_pointer  <= '0;
      retire_pointer <= '0;
      fill_credit    <= 1'b0;
    end else begin
      for (int entry = 0; entry < BEATS; entry++) begin
        entry_valid[entry] <= entry_write[entry] | entry_valid[entry] & ~(retire & (retire_pointer == 2'(entry)));
      end
      entry_pending  <= pending_next;
      bank_entry     <= bank_entry_next;
      for (int bank = 0; bank < 8; bank++) begin
        bank_owes[bank] <= |bank_entry_next[bank];
      end
      write_pointer  <= write_pointer + 2'(beat_valid);
      retire_pointer <= retire_pointer + 2'(retire);
      fill_credit    <= retire;
    end
  end

  // The request valid has its own register because the entry select
  // drives the whole word mux.
  assign refill_valid = bank_owes;
  assign empty        = ~|entry_valid;

endmodule
