// ============================================================
// tce_tb_apb_master.sv
// APB master with wait states and error response
// ============================================================

package tce_tb_apb_master_pkg;

  class tce_tb_apb_master;

    // ----------------------------------------------------------
    // State
    // ----------------------------------------------------------

    virtual tce_tb_if vif;

    int      wait_limit;
    bit      checking;
    int      errors;
    int      accesses;

    // Progress of the current access, for tests that act inside it
    int      access_cycle;
    int      wait_states;
    realtime begin_time;
    realtime end_time;

    // Last presetn assertion
    realtime reset_time;
    logic    ready_at_reset;
    realtime last_edge_time;

    function new(virtual tce_tb_if bus);
      vif          = bus;
      wait_limit   = 20;
      checking     = 1'b0;
      errors       = 0;
      accesses     = 0;
      access_cycle   = 0;
      wait_states    = 0;
      begin_time     = 0;
      end_time       = 0;
      reset_time     = 0;
      ready_at_reset = 1'b0;
      last_edge_time = 0;
    endfunction

    function void fail(input string message);
      errors++;
      $display("%0t ERROR apb: %s", $realtime, message);
    endfunction

    function void scramble();
      vif.apb_psel    = 1'($urandom);
      vif.apb_penable = 1'($urandom);
      vif.apb_pwrite  = 1'($urandom);
      vif.apb_paddr   = 12'($urandom);
      vif.apb_pwdata  = $urandom;
    endfunction

    // ----------------------------------------------------------
    // Reset and ready checks
    // ----------------------------------------------------------

    // Called by the bench just before it asserts presetn
    function void reset_asserted();
      reset_time     = $realtime;
      ready_at_reset = vif.apb_pready;
    endfunction

    // pready holds its value up to the first pclk edge of an APB reset and is
    // low after it. The access stays on the bus up to that edge, where it may
    // still complete.
    task run();
      vif.apb_psel    = 1'b0;
      vif.apb_penable = 1'b0;
      fork
        forever begin
          @(posedge vif.pclk);
          if (!vif.presetn && last_edge_time < reset_time) begin
            if (checking && vif.apb_pready !== ready_at_reset) begin
              fail($sformatf("pready changed from %0b to %0b between pclk edges after presetn fell",
                             ready_at_reset, vif.apb_pready));
            end
            vif.apb_psel    <= 1'b0;
            vif.apb_penable <= 1'b0;
          end else if (checking && !vif.presetn && vif.apb_pready) begin
            fail("pready high after the first pclk edge of an APB reset");
          end
          last_edge_time = $realtime;
        end
      join_none
    endtask

    // ----------------------------------------------------------
    // Transfer
    // ----------------------------------------------------------

    // One access; aborted when presetn is asserted before it completes, unless it
    // completes at the first pclk edge of the reset. An early access drives its
    // setup phase even while presetn is still asserted.
    task transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                  output logic [31:0] read_data, output bit error, output bit aborted,
                  input bit early = 1'b0);
      int      waited;
      realtime previous_edge;

      read_data = '0;
      error     = 1'b0;
      aborted   = 1'b0;

      while (!vif.presetn && !early) begin
        @(posedge vif.pclk);
      end

      // Setup phase
      @(posedge vif.pclk);
      vif.apb_psel    <= 1'b1;
      vif.apb_penable <= 1'b0;
      vif.apb_pwrite  <= write;
      vif.apb_paddr   <= address;
      vif.apb_pwdata  <= write ? write_data : $urandom;
      access_cycle = 1;

      // Access phase
      @(posedge vif.pclk);
      begin_time   = $realtime;
      access_cycle = 2;
      if (!vif.presetn) begin
        aborted         = 1'b1;
        access_cycle    = 0;
        vif.apb_psel    <= 1'b0;
        vif.apb_penable <= 1'b0;
        return;
      end
      vif.apb_penable <= 1'b1;

      // Wait states
      waited = 0;
      forever begin
        previous_edge = $realtime;
        @(posedge vif.pclk);
        if (!vif.presetn && !(vif.apb_pready && reset_time > previous_edge)) begin
          aborted         = 1'b1;
          access_cycle    = 0;
          vif.apb_psel    <= 1'b0;
          vif.apb_penable <= 1'b0;
          return;
        end
        if (vif.apb_pready) begin
          break;
        end
        waited++;
        access_cycle++;
        if (waited > wait_limit) begin
          fail($sformatf("no pready within %0d cycles at 0x%03h", wait_limit, address));
          aborted = 1'b1;
          break;
        end
      end

      read_data    = vif.apb_prdata;
      error        = vif.apb_pslverr;
      wait_states  = waited;
      end_time     = $realtime;
      access_cycle = 0;
      accesses++;
      vif.apb_psel    <= 1'b0;
      vif.apb_penable <= 1'b0;
    endtask

  endclass

endpackage
