// ============================================================
// tce_axi_channel.sv
// AXI4 read channel state kept through core reset
// ============================================================

module tce_axi_channel (
  input  logic         clk,
  input  logic         power_on_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  output logic         arvalid,
  input  logic         arready,
  output logic [39:6]  araddr,
  output logic [3:0]   arlen,
  input  logic         rvalid,
  input  logic [511:0] rdata,
  input  logic [1:0]   rresp,
  output logic         rready,
  input  logic         rready_port,

  input  logic         issue,
  input  logic [39:6]  issue_addr,
  input  logic [3:0]   issue_len,
  input  logic         fill_accept,
  output logic         discard,
  output logic         beat,
  output logic         beat_error,
  output logic [511:0] beat_data
);

  // ----------------------------------------------------------
  // Read address hold register
  // ----------------------------------------------------------

  logic address_clk;

  tce_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (issue || !power_on_rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  // A burst is issued only while the hold register is empty
  always_ff @(posedge clk) begin
    if (!power_on_rst_n) begin
      arvalid <= 1'b0;
    end else begin
      arvalid <= arvalid ? !arready : issue;
    end
  end

  always_ff @(posedge address_clk) begin
    araddr <= issue_addr;
    arlen  <= issue_len;
  end

  // ----------------------------------------------------------
  // Read data port register
  // ----------------------------------------------------------

  logic       port_valid;
  logic       port_taken;
  logic [1:0] port_resp;
  logic       beat_in;

  always_ff @(posedge clk) begin
    if (!power_on_rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= rvalid;
      port_taken <= rready_port;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rdata;
    port_resp <= rresp;
  end

  assign beat_in    = port_valid && port_taken;
  assign beat       = beat_in && !discard;
  assign beat_error = port_resp != 2'b00;

  // ----------------------------------------------------------
  // Owed beats and discard
  // ----------------------------------------------------------

  // Beats are owed from the cycle a burst enters the hold register,
  // so a burst still held at a core reset is discarded as well.
  logic [9:0] owed;
  logic [9:0] owed_next;
  logic       owed_clk;

  assign owed_next = owed + (issue ? 10'(issue_len) + 10'd1 : 10'd0) - 10'(beat_in);

  tce_clock_gate u_owed_gate (
    .clk       (clk),
    .enable    (issue || beat_in || !power_on_rst_n),
    .scan_en   (scan_en),
    .gated_clk (owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    if (!power_on_rst_n) begin
      owed <= 10'd0;
    end else begin
      owed <= owed_next;
    end
  end

  // The owed count alone ends discarding, because no burst is issued
  // in reset or while discarding.
  logic still_owed;

  assign still_owed = owed != 10'(beat_in);

  always_ff @(posedge clk) begin
    if (!power_on_rst_n) begin
      discard <= 1'b0;
      rready  <= 1'b0;
    end else begin
      discard <= (discard || !core_rst_n) && still_owed;
      rready  <= !core_rst_n || (discard && still_owed) || fill_accept;
    end
  end

endmodule
