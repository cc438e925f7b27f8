// ============================================================
// tce_tb_count_sink.sv
// Count stream sink with random ready
// ============================================================

package tce_tb_count_sink_pkg;

  class tce_tb_count_sink;

    virtual tce_tb_if vif;

    int          ready_percent;
    bit          checking;
    int          errors;
    longint      cycle;
    bit          waiting;
    logic [63:0] data_seen;

    function new(virtual tce_tb_if bus);
      vif           = bus;
      ready_percent = 100;
      checking      = 1'b0;
      errors        = 0;
      cycle         = 0;
      waiting       = 1'b0;
    endfunction

    function void fail(input string message);
      errors++;
      $display("%0t ERROR cycle %0d count: %s", $realtime, cycle, message);
    endfunction

    function void scramble();
      vif.count_ready = 1'($urandom);
    endfunction

    // ----------------------------------------------------------
    // Stream
    // ----------------------------------------------------------

    task run();
      fork
        forever begin
          @(posedge vif.clk);
          cycle++;

          // Valid and data hold until the transfer
          if (checking && vif.rst_n && waiting) begin
            if (!vif.count_valid) begin
              fail("count_valid fell before its transfer");
            end else if (vif.count_data != data_seen) begin
              fail($sformatf("count_data changed from 0x%016h to 0x%016h while waiting", data_seen,
                             vif.count_data));
            end
          end
          waiting   = vif.rst_n && vif.count_valid && !vif.count_ready;
          data_seen = vif.count_data;

          vif.count_ready <= ($urandom_range(0, 99) < ready_percent);
        end
      join_none
    endtask

  endclass

endpackage
