// ============================================================
// tce_tb_task_driver.sv
// Task stream driver with random valid gaps
// ============================================================

package tce_tb_task_driver_pkg;

  class tce_tb_task_driver;

    virtual tce_tb_if vif;

    logic [127:0] pending [$];
    int           valid_percent;
    int           sent;
    bit           presenting;
    bit           dropping;

    function new(virtual tce_tb_if bus);
      vif           = bus;
      valid_percent = 100;
      sent          = 0;
      presenting    = 1'b0;
      dropping      = 1'b0;
    endfunction

    function void push(input logic [127:0] word);
      pending.push_back(word);
    endfunction

    function int queued();
      return pending.size();
    endfunction

    function bit done();
      return pending.size() == 0 && !vif.task_valid;
    endfunction

    // Bench start values, for runs that begin from a random state
    function void scramble();
      vif.task_valid = 1'($urandom);
      vif.task_data  = {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // Drop every task not yet taken, as a scheduler does when the engine is reset.
    // The stream acts on it at the next clk edge, after counting a transfer taken there.
    task flush();
      dropping = 1'b1;
      @(posedge vif.clk);
      #1ps;
    endtask

    // ----------------------------------------------------------
    // Stream
    // ----------------------------------------------------------

    task run();
      vif.task_valid = 1'b0;
      fork
        forever begin
          @(posedge vif.clk);
          if (vif.task_valid && vif.task_ready && presenting) begin
            void'(pending.pop_front());
            sent++;
          end

          if (dropping) begin
            pending.delete();
            vif.task_valid <= 1'b0;
            presenting      = 1'b0;
            dropping        = 1'b0;
            continue;
          end

          // Valid stays until its transfer
          if (!vif.task_valid || vif.task_ready) begin
            if (pending.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
              vif.task_valid <= 1'b1;
              vif.task_data  <= pending[0];
              presenting     = 1'b1;
            end else begin
              vif.task_valid <= 1'b0;
              vif.task_data  <= {$urandom, $urandom, $urandom, $urandom};
              presenting     = 1'b0;
            end
          end
        end
      join_none
    endtask

  endclass

endpackage
