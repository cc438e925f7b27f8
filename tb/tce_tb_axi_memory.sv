// ============================================================
// tce_tb_axi_memory.sv
// AXI4 read slave memory with stalls and errors
// ============================================================

package tce_tb_axi_memory_pkg;

  class tce_tb_axi_memory;

    // The core reset leaves the top's last reset register at the fifth clk
    // edge after rst_n falls, so the fill unit and the channel act on it at
    // the sixth, and the channel is judged by the reset rules from the
    // seventh edge on.
    localparam int RESET_GRACE = 7;

    // ----------------------------------------------------------
    // State
    // ----------------------------------------------------------

    virtual tce_tb_if vif;

    // Memory image and error responses, by beat address
    logic [511:0] image          [longint];
    logic [1:0]   error_response [longint];

    // Settings
    int           arready_percent;
    int           rvalid_percent;
    int           pause_count;
    bit           checking;

    // Fills the slave expects, in order
    longint       fill_next [$];
    int           fill_left [$];

    // Accepted bursts
    longint       burst_address [$];
    int           burst_beats   [$];
    int           burst_sent    [$];
    bit           burst_stale   [$];

    // Channel records
    longint       cycle;
    int           errors;
    int           ar_count;
    int           beats_delivered;
    int           stale_beats;
    int           present_total;
    int           grace_left;
    bit           held_valid;
    logic [39:0]  held_address;
    logic [7:0]   held_length;
    bit           ar_waiting;
    logic [39:0]  ar_address_seen;
    logic [7:0]   ar_length_seen;

    // Last power-on assertion
    realtime      power_on_time;
    logic         arvalid_at_power_on;
    logic         rready_at_power_on;
    realtime      last_edge_time;

    function new(virtual tce_tb_if bus);
      vif             = bus;
      arready_percent = 100;
      rvalid_percent  = 100;
      pause_count     = -1;
      checking        = 1'b0;
      cycle           = 0;
      errors          = 0;
      ar_count        = 0;
      beats_delivered = 0;
      stale_beats     = 0;
      present_total   = 0;
      grace_left      = 0;
      held_valid      = 1'b0;
      ar_waiting      = 1'b0;
      power_on_time   = 0;
      last_edge_time  = 0;
    endfunction

    function void fail(input string message);
      errors++;
      $display("%0t ERROR cycle %0d axi: %s", $realtime, cycle, message);
    endfunction

    // ----------------------------------------------------------
    // Image access
    // ----------------------------------------------------------

    function logic [31:0] filler(input longint beat_address, input int position);
      logic [63:0] mixed;
      mixed = beat_address * 64'h9E37_79B9_7F4A_7C15 + longint'(position) * 64'hC2B2_AE3D_27D4_EB4F;
      mixed = mixed ^ (mixed >> 29);
      return mixed[31:0];
    endfunction

    // Beats never written hold a fixed pattern of their address
    function logic [511:0] beat_data(input longint beat_address);
      logic [511:0] data;
      if (image.exists(beat_address)) begin
        return image[beat_address];
      end
      for (int position = 0; position < 16; position++) begin
        data[position * 32 +: 32] = filler(beat_address, position);
      end
      return data;
    endfunction

    function logic [1:0] beat_response(input longint beat_address);
      if (error_response.exists(beat_address)) begin
        return error_response[beat_address];
      end
      return 2'b00;
    endfunction

    function void write_beat(input longint beat_address, input logic [511:0] data);
      image[beat_address] = data;
    endfunction

    function void set_error(input longint beat_address, input logic [1:0] response);
      error_response[beat_address] = response;
    endfunction

    // ----------------------------------------------------------
    // Controls
    // ----------------------------------------------------------

    function void expect_fill(input logic [39:0] address, input int beats);
      fill_next.push_back(longint'(address[39:6]));
      fill_left.push_back(beats);
    endfunction

    // Deliver this many more beats and then hold rvalid low
    function void pause_after(input int beats);
      pause_count = beats;
    endfunction

    function void resume();
      pause_count = -1;
    endfunction

    function int owed_beats();
      int total;
      total = 0;
      foreach (burst_beats[index]) begin
        total += burst_beats[index] - burst_sent[index];
      end
      return total;
    endfunction

    function int fills_pending();
      return fill_next.size();
    endfunction

    // Bench start values, for runs that begin from a random state
    function void scramble();
      vif.axi_arready = 1'($urandom);
      vif.axi_rvalid  = 1'($urandom);
      vif.axi_rlast   = 1'($urandom);
      vif.axi_rresp   = 2'($urandom);
      vif.axi_rid     = 4'($urandom);
      for (int part = 0; part < 16; part++) begin
        vif.axi_rdata[part * 32 +: 32] = $urandom;
      end
    endfunction

    // ----------------------------------------------------------
    // Core reset alone
    // ----------------------------------------------------------

    // Bursts accepted so far are owed from before the reset
    function void end_of_grace();
      fill_next.delete();
      fill_left.delete();
      stale_beats = 0;
      foreach (burst_stale[index]) begin
        burst_stale[index] = 1'b1;
        stale_beats += burst_beats[index] - burst_sent[index];
      end
      held_valid   = vif.axi_arvalid;
      held_address = vif.axi_araddr;
      held_length  = vif.axi_arlen;
    endfunction

    // ----------------------------------------------------------
    // Address channel
    // ----------------------------------------------------------

    function void accept_address();
      longint beat_address;
      int     beats;
      bit     stale;

      beat_address = longint'(vif.axi_araddr[39:6]);
      beats        = int'(vif.axi_arlen) + 1;
      ar_count++;

      // Burst form
      if (checking) begin
        if (vif.axi_arsize != 3'd6) begin
          fail($sformatf("arsize %0d, expected 6", vif.axi_arsize));
        end
        if (vif.axi_arburst != 2'd1) begin
          fail($sformatf("arburst %0d, expected INCR", vif.axi_arburst));
        end
        if (vif.axi_arid != 4'd0) begin
          fail($sformatf("arid %0d, expected 0", vif.axi_arid));
        end
        if (vif.axi_araddr[5:0] != 6'd0) begin
          fail($sformatf("araddr 0x%010h not 64-byte aligned", vif.axi_araddr));
        end
        if (vif.axi_arlen > 8'd15) begin
          fail($sformatf("arlen %0d above 15", vif.axi_arlen));
        end
        if (int'(vif.axi_araddr[11:6]) + beats > 64) begin
          fail($sformatf("burst at 0x%010h of %0d beats crosses 4 KiB", vif.axi_araddr, beats));
        end
      end

      // Held request from before a core reset
      stale = grace_left > 0;
      if (grace_left == 0 && held_valid) begin
        if (vif.axi_araddr == held_address && vif.axi_arlen == held_length) begin
          stale      = 1'b1;
          held_valid = 1'b0;
        end else if (checking) begin
          fail($sformatf("AR at 0x%010h replaced the request held at 0x%010h", vif.axi_araddr,
                         held_address));
        end
      end

      // Expected fill
      if (!stale || grace_left > 0) begin
        if (checking && grace_left == 0 && stale_beats > 0) begin
          fail($sformatf("AR at 0x%010h while %0d beats from before a core reset are owed",
                         vif.axi_araddr, stale_beats));
        end
        if (fill_next.size() == 0) begin
          if (checking) begin
            fail($sformatf("AR at 0x%010h with no fill started", vif.axi_araddr));
          end
        end else if (beat_address != fill_next[0]) begin
          if (checking) begin
            fail($sformatf("AR at 0x%010h, expected 0x%010h", vif.axi_araddr, fill_next[0] * 64));
          end
        end else if (beats > fill_left[0]) begin
          if (checking) begin
            fail($sformatf("AR of %0d beats, only %0d left in the fill", beats, fill_left[0]));
          end
        end else begin
          fill_next[0] += longint'(beats);
          fill_left[0] -= beats;
          if (fill_left[0] == 0) begin
            void'(fill_next.pop_front());
            void'(fill_left.pop_front());
          end
        end
      end

      burst_address.push_back(beat_address);
      burst_beats.push_back(beats);
      burst_sent.push_back(0);
      burst_stale.push_back(stale);
      if (stale) begin
        stale_beats += beats;
      end
    endfunction

    // ----------------------------------------------------------
    // Data channel
    // ----------------------------------------------------------

    function void deliver_beat();
      if (burst_address.size() == 0) begin
        return;
      end
      burst_sent[0]++;
      beats_delivered++;
      if (burst_stale[0]) begin
        stale_beats--;
      end
      if (pause_count > 0) begin
        pause_count--;
      end
      if (burst_sent[0] == burst_beats[0]) begin
        void'(burst_address.pop_front());
        void'(burst_beats.pop_front());
        void'(burst_sent.pop_front());
        void'(burst_stale.pop_front());
      end
    endfunction

    // ----------------------------------------------------------
    // Clocked behaviour
    // ----------------------------------------------------------

    // Called by the bench just before both resets are low together
    function void power_on_asserted();
      power_on_time       = $realtime;
      arvalid_at_power_on = vif.axi_arvalid;
      rready_at_power_on  = vif.axi_rready;
    endfunction

    // arvalid and rready hold their values up to the first clk edge of a
    // power-on reset and are low after it
    function void check_power_on(input bit first_edge);
      if (first_edge) begin
        if (vif.axi_arvalid !== arvalid_at_power_on || vif.axi_rready !== rready_at_power_on) begin
          fail($sformatf("arvalid %0b rready %0b at the first clk edge of a power-on reset, expected %0b %0b",
                         vif.axi_arvalid, vif.axi_rready, arvalid_at_power_on, rready_at_power_on));
        end
      end else if (vif.axi_arvalid || vif.axi_rready) begin
        fail($sformatf("arvalid %0b rready %0b after the first clk edge of a power-on reset", vif.axi_arvalid,
                       vif.axi_rready));
      end
    endfunction

    task power_on(input bit first_edge);
      if (checking) begin
        check_power_on(first_edge);
      end
      burst_address.delete();
      burst_beats.delete();
      burst_sent.delete();
      burst_stale.delete();
      fill_next.delete();
      fill_left.delete();
      stale_beats = 0;
      held_valid  = 1'b0;
      grace_left  = 0;
      ar_waiting  = 1'b0;
      vif.axi_arready <= 1'b0;
      vif.axi_rvalid  <= 1'b0;
    endtask

    task clock_edge();
      longint beat_address;
      bit     first_edge;

      cycle++;
      first_edge     = last_edge_time < power_on_time;
      last_edge_time = $realtime;
      if (!vif.rst_n && !vif.presetn) begin
        // Power-on: the NoC port is idle and forgets every burst
        power_on(first_edge);
        return;
      end

      if (grace_left > 0) begin
        grace_left--;
        if (grace_left == 0) begin
          end_of_grace();
        end
      end

      // Request stays until accepted
      if (checking && ar_waiting) begin
        if (!vif.axi_arvalid) begin
          fail("arvalid fell before arready");
        end else if (vif.axi_araddr != ar_address_seen || vif.axi_arlen != ar_length_seen) begin
          fail("AR changed while waiting for arready");
        end
      end

      if (vif.axi_arvalid && vif.axi_arready) begin
        accept_address();
      end
      ar_waiting      = vif.axi_arvalid && !vif.axi_arready;
      ar_address_seen = vif.axi_araddr;
      ar_length_seen  = vif.axi_arlen;

      if (vif.axi_rvalid && vif.axi_rready) begin
        deliver_beat();
      end

      // Owed beats are taken without backpressure after a core reset
      if (checking && grace_left == 0 && stale_beats > 0 && !vif.axi_rready) begin
        fail($sformatf("rready low while %0d beats from before a core reset are owed", stale_beats));
      end

      vif.axi_arready <= ($urandom_range(0, 99) < arready_percent);

      // Next beat, held until taken
      if (!(vif.axi_rvalid && !vif.axi_rready)) begin
        if (burst_address.size() > 0 && pause_count != 0 && $urandom_range(0, 99) < rvalid_percent) begin
          beat_address  = burst_address[0] + longint'(burst_sent[0]);
          present_total = beats_delivered;
          vif.axi_rvalid <= 1'b1;
          vif.axi_rdata  <= beat_data(beat_address);
          vif.axi_rresp  <= beat_response(beat_address);
          vif.axi_rlast  <= (burst_sent[0] + 1 == burst_beats[0]);
          vif.axi_rid    <= 4'd0;
        end else begin
          vif.axi_rvalid <= 1'b0;
          vif.axi_rlast  <= 1'b0;
        end
      end
    endtask

    task run();
      fork
        forever begin
          @(negedge vif.rst_n);
          if (vif.presetn) begin
            grace_left = RESET_GRACE;
          end
        end
        forever begin
          @(posedge vif.clk);
          clock_edge();
        end
      join_none
    endtask

  endclass

endpackage
