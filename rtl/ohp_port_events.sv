// Port event stream. Each source raises a waiting flag when it changes, one waiting
// event a cycle enters a 16-entry FIFO, and the FIFO sends one event every 16
// cycles. An event that finds its source still waiting, or the FIFO full, is lost
// and counted, and the count goes out as event 0x0c when the FIFO has room.
module ohp_port_events (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       los,
  input  logic       lof,
  input  logic       oof,
  input  logic       ais_l,
  input  logic       rdi_l,
  input  logic [7:0] k1,
  input  logic [7:0] k2,
  input  logic [3:0] s1,
  input  logic       ptr_frame,
  input  logic [5:0] ptr_ais_changes,
  input  logic [5:0] ptr_lop_changes,
  input  logic [5:0] ptr_ndf,
  input  logic [1:0] dcc_overflow,
  output logic       ev_valid,
  output logic [5:0] ev_code,
  output logic [7:0] ev_data
);

  localparam logic [3:0] CODE_LOST = 4'hc;

  // Change detection. The first cycle after reset only loads the previous values,
  // because the front end leaves reset with its own defect levels.
  logic       armed;
  logic [4:0] level_q;
  logic [7:0] k1_q;
  logic [7:0] k2_q;
  logic [3:0] s1_q;
  logic [4:0] level;
  logic       source_change;
  logic [11:1] trigger;

  assign level = {rdi_l, ais_l, oof, lof, los};

  // The previous values are loaded only when a source differs from them,
  // which leaves them exactly as a copy taken every cycle would be.
  assign source_change = {level, k1, k2, s1} != {level_q, k1_q, k2_q, s1_q};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= 5'd0;
      k1_q <= 8'd0;
      k2_q <= 8'd0;
      s1_q <= 4'd0;
    end else if (source_change) begin
      level_q <= level;
      k1_q <= k1;
      k2_q <= k2;
      s1_q <= s1;
    end
  end

  assign trigger[5:1] = armed ? level ^ level_q : 5'd0;
  assign trigger[6] = armed && {k1, k2} != {k1_q, k2_q};
  assign trigger[7] = armed && s1 != s1_q;
  assign trigger[8] = ptr_frame && ptr_ais_changes != 6'd0;
  assign trigger[9] = ptr_frame && ptr_lop_changes != 6'd0;
  assign trigger[10] = ptr_frame && ptr_ndf != 6'd0;
  assign trigger[11] = |dcc_overflow;

  // Arbitration, lost count first, then the lowest code
  logic [11:1] waiting;
  logic [5:0]  ais_changes_q;
  logic [5:0]  lop_changes_q;
  logic [5:0]  ndf_q;
  logic [1:0]  dcc_q;
  logic [7:0]  lost;
  logic [4:0]  fill;
  logic        fifo_full;
  logic        pick_lost;
  logic [3:0]  pick_code;
  logic        pick_valid;
  logic [11:1] pick_mask;
  logic [7:0]  pick_data;
  logic        push;
  logic        dropped;

  assign fifo_full = fill == 5'd16;
  assign pick_lost = lost != 8'd0;

  always_comb begin
    pick_code = CODE_LOST;
    pick_valid = pick_lost;
    pick_mask = '0;
    if (!pick_lost) begin
      for (int s = 11; s >= 1; s--) begin
        if (waiting[s]) begin
          pick_code = 4'(s);
          pick_valid = 1'b1;
          pick_mask = '0;
          pick_mask[s] = 1'b1;
        end
      end
    end
  end

  // Levels, K1 and S1 report their value at the time of sending.
  always_comb begin
    case (pick_code)
      4'd1: pick_data = {7'd0, level_q[0]};
      4'd2: pick_data = {7'd0, level_q[1]};
      4'd3: pick_data = {7'd0, level_q[2]};
      4'd4: pick_data = {7'd0, level_q[3]};
      4'd5: pick_data = {7'd0, level_q[4]};
      4'd6: pick_data = k1_q;
      4'd7: pick_data = {4'd0, s1_q};
      4'd8: pick_data = {2'd0, ais_changes_q};
      4'd9: pick_data = {2'd0, lop_changes_q};
      4'd10: pick_data = {2'd0, ndf_q};
      4'd11: pick_data = {6'd0, dcc_q};
      default: pick_data = lost;
    endcase
  end

  assign push = pick_valid && !fifo_full;
  assign dropped = pick_valid && !pick_lost && fifo_full;

  // Losses this cycle: a source that triggers again while still waiting, and a
  // waiting event dropped at a full FIFO. Two DCC pulses merge unless a bit repeats.
  logic [11:1] overwritten;
  logic [3:0]  lost_now;
  logic [8:0]  lost_sum;

  always_comb begin
    overwritten = trigger & waiting & ~pick_mask;
    overwritten[11] = trigger[11] && waiting[11] && !pick_mask[11] && (dcc_overflow & dcc_q) != 2'd0;
    lost_now = {3'd0, dropped};
    for (int s = 1; s <= 11; s++) begin
      lost_now = lost_now + {3'd0, overwritten[s]};
    end
  end

  assign lost_sum = {1'b0, (push && pick_lost) ? 8'd0 : lost} + {5'd0, lost_now};

  // Waiting flags and the lost count stay as they are unless a source
  // triggers or something waits to be sent.
  logic arbiter_load;

  assign arbiter_load = |trigger || pick_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      lost <= 8'd0;
    end else if (arbiter_load) begin
      waiting <= (waiting & ~pick_mask) | trigger;
      lost <= lost_sum[8] ? 8'hff : lost_sum[7:0];
    end
  end

  // Pointer counts, written at most once a frame
  logic event_clk;

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      ais_changes_q <= 6'd0;
      lop_changes_q <= 6'd0;
      ndf_q <= 6'd0;
    end else begin
      if (trigger[8]) begin
        ais_changes_q <= ptr_ais_changes;
      end
      if (trigger[9]) begin
        lop_changes_q <= ptr_lop_changes;
      end
      if (trigger[10]) begin
        ndf_q <= ptr_ndf;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dcc_q <= 2'd0;
    end else if (trigger[11]) begin
      dcc_q <= (waiting[11] && !pick_mask[11]) ? dcc_q | dcc_overflow : dcc_overflow;
    end
  end

  // FIFO
  logic [15:0][11:0] fifo;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [3:0]        hold;
  logic              pop;

  assign pop = fill != 5'd0 && hold == 4'd0;

  // The pointer counts and the FIFO control share a clock gate. The counts
  // only load on ptr_frame, and nothing in the FIFO control moves without a
  // push, a pop or a running hold count (ev_valid falls within the hold that
  // its pop starts). Each is a few cycles in a frame.
  logic event_enable;

  // The gate also runs in reset, because a reset that is low from power-up
  // has no falling edge in RTL simulation and the flops behind the gate
  // would then wait for a clock edge to take it.
  assign event_enable = ptr_frame || push || pop || hold != 4'd0 || !rst_n;

  ohp_clock_gate u_event_gate (
    .clk         (clk_core),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge clk_core) begin
    if (push) begin
      fifo[write_pointer] <= {pick_code, pick_data};
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
      hold <= 4'd0;
      ev_valid <= 1'b0;
      ev_code <= 6'd0;
      ev_data <= 8'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill + {4'd0, push} - {4'd0, pop};

      ev_valid <= pop;
      if (pop) begin
        ev_code <= {2'b00, fifo[read_pointer][11:8]};
        ev_data <= fifo[read_pointer][7:0];
        hold <= 4'd15;
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end
    end
  end

endmodule
