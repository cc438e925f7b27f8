// ============================================================
// tce_fill.sv
// Fill descriptors, read bursts and fill bus
// ============================================================

module tce_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         go,
  input  logic [39:6]  fill_addr,
  input  logic [8:0]   first_beat,
  input  logic [1:0]   fill_slice,
  input  logic [9:0]   fill_beats,
  output logic         busy,
  output logic         reject,
  output logic         error,
  output logic [8:0]   error_beat,

  output logic         issue,
  output logic [39:6]  issue_addr,
  output logic [3:0]   issue_len,
  input  logic         address_held,
  input  logic         rready,
  output logic         fill_accept,
  input  logic         discard,
  input  logic         beat,
  input  logic         beat_error,

  output logic [3:0]   fill_valid,
  output logic [8:0]   fill_beat,
  input  logic [3:0]   fill_credit
);

  localparam logic [2:0] FILL_CREDITS = 3'd4;

  // ----------------------------------------------------------
  // Start
  // ----------------------------------------------------------

  logic       start;
  logic [1:0] slice;

  // One bit wider than the operands, so that no sum wraps below 512
  assign start  = go && !busy && (fill_beats != 10'd0) && (11'(first_beat) + 11'(fill_beats) <= 11'd512);
  assign reject = go && !start;

  // ----------------------------------------------------------
  // Bursts
  // ----------------------------------------------------------

  logic [9:0] request_left;
  logic [6:0] to_page_end;
  logic [4:0] capped;
  logic [4:0] burst;
  logic       request_clk;

  // 64 beats to a 4 KiB page
  assign to_page_end = 7'd64 - {1'b0, issue_addr[11:6]};
  assign capped      = (request_left < 10'd16) ? request_left[4:0] : 5'd16;
  assign burst       = (7'(capped) < to_page_end) ? capped : to_page_end[4:0];
  assign issue       = busy && (request_left != 10'd0) && !address_held && !discard;
  assign issue_len   = 4'(burst - 5'd1);

  tce_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (start || issue || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start) begin
      issue_addr   <= fill_addr;
      request_left <= fill_beats;
    end else begin
      issue_addr   <= issue_addr + 34'(burst);
      request_left <= request_left - 10'(burst);
    end
  end

  // ----------------------------------------------------------
  // Beats
  // ----------------------------------------------------------

  logic [9:0] receive_left;
  logic       beat_clk;

  tce_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (start || beat || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (start) begin
      receive_left <= fill_beats;
      fill_beat    <= first_beat;
      slice        <= fill_slice;
    end else begin
      receive_left <= receive_left - 10'd1;
      fill_beat    <= fill_beat + 9'd1;
    end
  end

  assign fill_valid = beat ? 4'(1 << slice) : 4'd0;
  assign error      = beat && beat_error;
  assign error_beat = fill_beat;

  // ----------------------------------------------------------
  // Fill credits
  // ----------------------------------------------------------

  logic [2:0] credit [4];
  logic       done;

  for (genvar index = 0; index < 4; index++) begin : g_credit
    logic [2:0] held;
    logic       credit_clk;

    tce_clock_gate u_credit_gate (
      .clk       (clk),
      .enable    (fill_valid[index] || fill_credit[index] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (!rst_n) begin
        held <= FILL_CREDITS;
      end else begin
        held <= held + 3'(fill_credit[index]) - 3'(fill_valid[index]);
      end
    end

    assign credit[index] = held;
  end

  // Each cycle with rready high holds a credit for a beat that may
  // still be on its way from the port register.
  assign fill_accept = busy && (receive_left != 10'd0) && !discard
                    && ({1'b0, credit[slice]} + 4'(fill_credit[slice]) >= 4'd1 + 4'(beat) + 4'(rready));

  assign done = (receive_left == 10'd0) && (credit[slice] == FILL_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || (busy && !done);
    end
  end

endmodule
