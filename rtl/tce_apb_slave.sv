// ============================================================
// tce_apb_slave.sv
// APB protocol and handshake into the core clock
// ============================================================

module tce_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_rst_n,
  output logic        request,
  output logic [11:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_ACK,
    RESPOND
  } state_t;

  // ----------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------

  // Both start high after an APB reset, so the slave first waits for
  // a previous acknowledge to fall and sees a core reset late.
  logic ack_seen;
  logic core_running;

  tce_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  tce_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  // ----------------------------------------------------------
  // Access capture
  // ----------------------------------------------------------

  state_t state;
  logic   start;
  logic   capture_clk;

  // An access phase seen in IDLE also starts an access, because a setup
  // phase sampled while the reset synchronizer still held the slave is lost.
  assign start = (state == IDLE) && psel;

  // The captured access takes no reset and clk samples it, so its gate
  // stays closed in reset and the access holds until the acknowledge.
  tce_clock_gate u_capture_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_addr  <= paddr[11:2];
    request_write <= pwrite;
    request_wdata <= pwdata;
  end

  // ----------------------------------------------------------
  // Protocol
  // ----------------------------------------------------------

  logic respond;
  logic failed;
  logic respond_clk;

  always_comb begin
    respond = 1'b0;
    failed  = 1'b0;
    case (state)
      IDLE: begin
        respond = start && !core_running;
        failed  = 1'b1;
      end
      WAIT_FREE: begin
        respond = !core_running;
        failed  = 1'b1;
      end
      WAIT_ACK: begin
        respond = ack_seen || !core_running;
        failed  = !ack_seen;
      end
      default: begin
        respond = 1'b0;
        failed  = 1'b0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= respond;
      pslverr <= respond && failed;
      case (state)
        IDLE: begin
          if (respond) begin
            state <= RESPOND;
          end else if (start && ack_seen) begin
            state <= WAIT_FREE;
          end else if (start) begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_FREE: begin
          if (respond) begin
            state <= RESPOND;
          end else if (!ack_seen) begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (respond) begin
            state   <= RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  tce_clock_gate u_respond_gate (
    .clk       (pclk),
    .enable    (respond || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= (respond && !failed && !request_write) ? read_data : 32'd0;
    end
  end

endmodule
