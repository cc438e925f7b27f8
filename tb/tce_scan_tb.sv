// ============================================================
// tce_scan_tb.sv
// Shift test through every scan chain of a netlist
// ============================================================

`timescale 1ns/1ps

module tce_scan_tb;

`ifdef TCE_SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif

  logic              clk;
  logic              pclk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ----------------------------------------------------------
  // Netlist in shift mode
  // ----------------------------------------------------------

  // Functional inputs are left open. A scan flop in shift takes SI alone, so
  // what they carry never reaches a chain.
  // verilator lint_off PINMISSING
`ifdef TCE_SCAN_TOP
  tce_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (pclk),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  tce_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif
  // verilator lint_on PINMISSING

  // Both clocks at the 10 ns shift period, in phase, since no chain crosses
  // between them
  initial begin
    clk     = 1'b0;
    pclk    = 1'b0;
    scan_in = '0;
  end

  always #5 clk  = ~clk;
  always #5 pclk = ~pclk;

  // ----------------------------------------------------------
  // Chain list
  // ----------------------------------------------------------

  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_chains();
    string file;
    string line;
    int    handle;
    int    chain;
    int    chain_length;
    int    chain_inverted;

    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "SCAN FAIL: no chain list given (+chains=FILE)");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", file);
    end

    foreach (length[chain_index]) begin
      length[chain_index] = 0;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inverted) == 3
          && chain >= 0 && chain < CHAINS) begin
        length[chain]   = chain_length;
        inverted[chain] = chain_inverted != 0;
      end
    end
    $fclose(handle);

    longest = 0;
    foreach (length[chain_index]) begin
      if (length[chain_index] == 0) begin
        $fatal(1, "SCAN FAIL: chain %0d is not in %s", chain_index, file);
      end
      longest = length[chain_index] > longest ? length[chain_index] : longest;
    end
  endtask

  // ----------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------

  // Each chain gets its own pseudo-random sequence, so a short, long,
  // inverting or crossed chain shows at its output within a few cycles. The
  // expected sequence is the same generator started a chain length later.
  function automatic logic [31:0] step(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] seed(int chain);
    return 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);
  endfunction

  logic [31:0] sent     [CHAINS];
  logic [31:0] expected [CHAINS];
  int          errors   [CHAINS];
  int          first    [CHAINS];

  // ----------------------------------------------------------
  // Shift
  // ----------------------------------------------------------

  int    margin;
  int    cycles;
  int    failed;
  logic  want;
  string kind;

  initial begin
    read_chains();
    if (!$value$plusargs("margin=%d", margin)) margin = 256;
    cycles = longest + margin;
    foreach (sent[chain]) begin
      sent[chain]     = seed(chain);
      expected[chain] = seed(chain);
      errors[chain]   = 0;
      first[chain]    = -1;
    end
    $display("Scan shift: %0d chains, %0d cycles at 10 ns", CHAINS, cycles);

    // Outputs are compared and inputs changed at the falling edge, half a
    // period away from every capture.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          want = expected[chain][0] ^ inverted[chain];
          if (scan_out[chain] !== want) begin
            if (first[chain] < 0) first[chain] = cycle;
            errors[chain]++;
          end
          expected[chain] = step(expected[chain]);
        end
        scan_in[chain] = sent[chain][0];
        sent[chain]    = step(sent[chain]);
      end
    end

    // ----------------------------------------------------------
    // Results
    // ----------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      kind = inverted[chain] ? "inverting" : "plain    ";
      if (errors[chain] == 0) begin
        $display("chain %2d  %5d flops  %s  %5d bits checked  pass",
                 chain, length[chain], kind, cycles - length[chain]);
      end else begin
        $display("chain %2d  %5d flops  %s  %5d of %5d bits wrong, first at cycle %0d  FAIL",
                 chain, length[chain], kind, errors[chain], cycles - length[chain], first[chain]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
