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
    realtime begin_time;
    realtime end_time;

    function new(virtual tce_tb_if bus);
      vif          = bus;
      wait_limit   = 20;
      checking     = 1'b0;
      errors       = 0;
      accesses     = 0;
      access_cycle = 0;
      begin_time   = 0;
      end_time     = 0;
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

    task run();
      vif.apb_psel    = 1'b0;
      vif.apb_penable = 1'b0;
      fork
        forever begin
          @(negedge vif.presetn);
          vif.apb_psel    <= 1'b0;
          vif.apb_penable <= 1'b0;
        end
        forever begin
          @(posedge vif.pclk);
          if (checking && !vif.presetn && vif.apb_pready) begin
            fail("pready high while presetn is asserted");
          end
        end
      join_none
    endtask

    // ----------------------------------------------------------
    // Transfer
    // ----------------------------------------------------------

    // One access; aborted when presetn is asserted before it completes
    task transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                  output logic [31:0] read_data, output bit error, output bit aborted);
      int waited;

      read_data = '0;
      error     = 1'b0;
      aborted   = 1'b0;

      while (!vif.presetn) begin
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
        aborted      = 1'b1;
        access_cycle = 0;
        return;
      end
      vif.apb_penable <= 1'b1;

      // Wait states
      waited = 0;
      forever begin
        @(posedge vif.pclk);
        if (!vif.presetn) begin
          aborted      = 1'b1;
          access_cycle = 0;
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
      end_time     = $realtime;
      access_cycle = 0;
      accesses++;
      vif.apb_psel    <= 1'b0;
      vif.apb_penable <= 1'b0;
    endtask

  endclass

endpackage
