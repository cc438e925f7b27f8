// ============================================================
// tce_bank_arb_b_tb.sv
// Bank arbiter bench for the base and stepping B
// ============================================================

`timescale 1ps / 1ps

module tce_bank_arb_b_tb #(
  parameter bit STEPPING_B = 1'b0,
  parameter int LANES      = 8
);

  localparam int CLK_PS        = 1000;
  localparam int BURST_CYCLES  = 24;
  localparam int RANDOM_CYCLES = 4000;
  localparam int READ_LATENCY  = 3;

  // ----------------------------------------------------------
  // Design
  // ----------------------------------------------------------

  logic                  clk;
  logic                  rst_n;
  logic [LANES-1:0]      probe_request;
  logic [LANES-1:0][7:0] probe_row;
  logic [LANES-1:0]      stream_request;
  logic [LANES-1:0][7:0] stream_row;
  logic [LANES-1:0]      probe_proposal;
  logic [LANES-1:0]      stream_proposal;
  logic                  stream_accept;
  logic                  refill_valid;
  logic [7:0]            refill_row;
  logic [127:0]          refill_data;
  logic                  refill_grant;
  logic [127:0]          read_data;
  logic [LANES-1:0]      read_lane;

  tce_bank_arb #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .probe_request   (probe_request),
    .probe_row       (probe_row),
    .stream_request  (stream_request),
    .stream_row      (stream_row),
    .probe_proposal  (probe_proposal),
    .stream_proposal (stream_proposal),
    .stream_accept   (stream_accept),
    .refill_valid    (refill_valid),
    .refill_row      (refill_row),
    .refill_data     (refill_data),
    .refill_grant    (refill_grant),
    .read_data       (read_data),
    .read_lane       (read_lane)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PS / 2);
      clk = ~clk;
    end
  end

  // ----------------------------------------------------------
  // Reference arbitration
  // ----------------------------------------------------------

  int errors;
  int probe_pointer;
  int stream_pointer;
  bit refill_turn;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%0t %s", $realtime, message);
    end
  endtask

  function automatic int pick(input logic [LANES-1:0] request, input int pointer);
    for (int step = 0; step < LANES; step++) begin
      if (request[(pointer + step) % LANES]) begin
        return (pointer + step) % LANES;
      end
    end
    return -1;
  endfunction

  // Expected class: 0 none, 1 probe, 2 refill, 3 stream
  function automatic int expected_class();
    if (|probe_request && !(STEPPING_B && refill_turn)) begin
      return 1;
    end else if (refill_valid || (STEPPING_B && refill_turn)) begin
      return 2;
    end else if (|stream_request) begin
      return 3;
    end
    return 0;
  endfunction

  // Rows written by refills, for the read data check
  logic [127:0]     memory  [256];
  bit               written [256];
  logic [LANES-1:0] read_lane_due [READ_LATENCY];
  logic [127:0]     read_data_due [READ_LATENCY];
  bit               read_known    [READ_LATENCY];

  // One cycle: the proposal settles after the inputs change at the edge.
  // A stream proposal that its lane declines is no grant.
  task automatic check_cycle(output int granted_class, output int granted_lane);
    int               winner;
    logic [LANES-1:0] expected_probe;
    logic [LANES-1:0] expected_stream;
    logic [LANES-1:0] expected_grant;
    logic [7:0]       row;

    granted_class   = expected_class();
    winner          = -1;
    expected_probe  = '0;
    expected_stream = '0;
    if (granted_class == 1) begin
      winner         = pick(probe_request, probe_pointer);
      expected_probe = LANES'(1) << winner;
      row            = probe_row[winner];
    end else if (granted_class == 3) begin
      winner          = pick(stream_request, stream_pointer);
      expected_stream = LANES'(1) << winner;
      row             = stream_row[winner];
    end

    if (probe_proposal !== expected_probe || stream_proposal !== expected_stream
        || refill_grant !== (granted_class == 2)) begin
      fail($sformatf("probe %b stream %b refill %b, expected probe %b stream %b refill %b (requests %b %b %b)",
                     probe_proposal, stream_proposal, refill_grant, expected_probe, expected_stream,
                     granted_class == 2, probe_request, stream_request, refill_valid));
    end

    if (granted_class == 3 && !stream_accept) begin
      granted_class = 0;
      winner        = -1;
    end
    granted_lane   = winner;
    expected_grant = (winner >= 0) ? LANES'(1) << winner : '0;

    // Returned word three edges after the grant
    if (read_lane !== read_lane_due[READ_LATENCY-1]) begin
      fail($sformatf("read_lane %b, expected %b", read_lane, read_lane_due[READ_LATENCY-1]));
    end else if (read_known[READ_LATENCY-1] && read_data !== read_data_due[READ_LATENCY-1]) begin
      fail($sformatf("read_data %h, expected %h", read_data, read_data_due[READ_LATENCY-1]));
    end
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      read_lane_due[stage] = read_lane_due[stage-1];
      read_data_due[stage] = read_data_due[stage-1];
      read_known[stage]    = read_known[stage-1];
    end
    read_lane_due[0] = expected_grant;
    read_known[0]    = (winner >= 0) && written[row];
    read_data_due[0] = (winner >= 0) ? memory[row] : '0;

    // State after the edge
    if (granted_class == 1) begin
      probe_pointer = (winner + 1) % LANES;
    end else if (granted_class == 3) begin
      stream_pointer = (winner + 1) % LANES;
    end else if (granted_class == 2) begin
      memory[refill_row]  = refill_data;
      written[refill_row] = 1'b1;
    end
    // Set by a probe grant while a refill waits, cleared in every other cycle
    refill_turn = (granted_class == 1) && refill_valid;
  endtask

  // ----------------------------------------------------------
  // Bench steps
  // ----------------------------------------------------------

  task automatic reset_arbiter();
    rst_n          = 1'b0;
    probe_request  = '0;
    probe_row      = '0;
    stream_request = '0;
    stream_row     = '0;
    stream_accept  = 1'b1;
    refill_valid   = 1'b0;
    refill_row     = '0;
    refill_data    = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n          = 1'b1;
    probe_pointer  = 0;
    stream_pointer = 0;
    refill_turn    = 1'b0;
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      read_lane_due[stage] = '0;
      read_known[stage]    = 1'b0;
    end
  endtask

  // Two galloping lanes probe the bank back to back while a refill waits
  task automatic probe_burst();
    int    granted_class;
    int    granted_lane;
    int    refills;
    int    run;
    int    longest;
    string pattern;

    reset_arbiter();
    probe_request  = LANES'(8'b0000_1001);
    probe_row[0]   = 8'd10;
    probe_row[3]   = 8'd20;
    refill_valid   = 1'b1;
    refill_row     = 8'd30;
    refill_data    = {4{32'hCAFE_0000}};
    refills        = 0;
    run            = 0;
    longest        = 0;
    pattern        = "";
    for (int step = 0; step < BURST_CYCLES; step++) begin
      @(negedge clk);
      pattern = {pattern, (|probe_proposal) ? "P" : (refill_grant === 1'b1) ? "R" : "-"};
      if (refill_grant === 1'b1) begin
        refills++;
        run = 0;
      end else if (|probe_proposal) begin
        run++;
        longest = (run > longest) ? run : longest;
      end
      check_cycle(granted_class, granted_lane);
      @(posedge clk);
      #1;
      refill_row  = refill_row + 8'd1;
      refill_data = refill_data + 128'd1;
    end
    $display("burst grants %s (P probe, R refill)", pattern);
    $display("burst refills %0d of %0d cycles, longest probe run %0d", refills, BURST_CYCLES, longest);
    if (STEPPING_B && (longest > 1 || refills != BURST_CYCLES / 2)) begin
      fail("stepping B let a probe win twice in a row while a refill waited");
    end
    if (!STEPPING_B && refills != 0) begin
      fail("base design granted a refill against a probe");
    end
  endtask

  // Lanes hold each request until it is granted, as the lane's request
  // register does, and decline a quarter of the stream proposals.
  task automatic random_traffic();
    int granted_class;
    int granted_lane;
    int grants [4];

    reset_arbiter();
    grants = '{default: 0};
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      @(negedge clk);
      check_cycle(granted_class, granted_lane);
      grants[granted_class]++;
      @(posedge clk);
      #1;
      if (granted_class == 2 || (!refill_valid && $urandom_range(0, 3) == 0)) begin
        refill_valid = $urandom_range(0, 2) != 0;
        refill_row   = 8'($urandom_range(0, 15));
        refill_data  = {$urandom, $urandom, $urandom, $urandom};
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (granted_lane == lane || !(probe_request[lane] || stream_request[lane])) begin
          probe_request[lane]  = 1'b0;
          stream_request[lane] = 1'b0;
          case ($urandom_range(0, 5))
            0:       probe_request[lane]  = 1'b1;
            1, 2:    stream_request[lane] = 1'b1;
            default: ;
          endcase
          probe_row[lane]  = 8'($urandom_range(0, 15));
          stream_row[lane] = 8'($urandom_range(0, 15));
        end
      end
      stream_accept = $urandom_range(0, 3) != 0;
    end
    $display("random grants: probe %0d, refill %0d, stream %0d, idle %0d", grants[1], grants[2], grants[3], grants[0]);
  endtask

  initial begin
    errors = 0;
    for (int row = 0; row < 256; row++) begin
      written[row] = 1'b0;
    end
    $display("bank arbiter bench, %s", STEPPING_B ? "stepping B" : "base");
    probe_burst();
    random_traffic();
    if (errors == 0) begin
      $display("ARB PASS");
    end else begin
      $display("ARB FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
