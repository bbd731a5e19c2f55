// One protection group: the state registers, the external command, the
// wait-to-restore timers and the selector outputs of a 1+1 or ring group.
// The protocol state is read and written in the same cycle, so a K byte or
// a fail is acted on by the first edge after it is registered.
module ohp_aps_group (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            tick,
  input  logic [15:0]     config_word,
  input  logic [3:0]      command_word,
  input  logic            command_write,
  input  logic [15:0]     wtr_time,
  input  logic [1:0]      fail,
  input  logic [1:0]      degrade,
  input  logic [1:0]      usable,
  input  logic [1:0][7:0] rx_k1,
  input  logic [1:0][7:0] rx_k2,
  output logic [1:0]      sel_switch,
  output logic [1:0]      sel_bridge,
  output logic            sel_pass,
  output logic [1:0][7:0] sel_k1,
  output logic [1:0][7:0] sel_k2,
  output logic [31:0]     status,
  output logic            change
);

  localparam logic [2:0] CMD_CLEAR = 3'd0;

  // configuration
  logic            ring;
  logic            bidirectional;
  logic            revertive;
  logic [3:0]      node_id;
  logic [1:0][3:0] neighbour_id;
  logic [2:0]      mode;
  logic [2:0]      mode_last;
  logic            mode_changed;

  assign ring = config_word[0];
  assign bidirectional = config_word[1];
  assign revertive = config_word[2];
  assign node_id = config_word[7:4];
  assign neighbour_id[0] = config_word[11:8];
  assign neighbour_id[1] = config_word[15:12];
  assign mode = config_word[2:0];
  assign mode_changed = (mode != mode_last);

  // state
  logic [2:0] command;
  logic       command_side;
  logic       rejected;
  logic [1:0] wtr;
  logic [1:0] wtr_expired;
  logic [1:0] wtr_running;
  logic [1:0] last_fail;

  logic [2:0] write_command;
  logic       write_side;

  assign write_command = command_word[2:0];
  assign write_side = command_word[3];

  // wait-to-restore timers
  // The count is compared a cycle early to keep the compare out of the
  // protocol path. The count rests at zero while WTR is off, so the compare
  // is never stale when WTR starts.
  logic [1:0][15:0] wtr_count;
  logic [1:0]       wtr_reached;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      wtr_expired[s] = wtr[s] && wtr_reached[s];
      wtr_running[s] = wtr[s] && !wtr_expired[s] && !mode_changed;
    end
  end

  // The write that changes the mode clears the command, its span and
  // wait-to-restore at the next edge. The units and the status word see
  // them cleared in the cycle before that edge too, or the new mode would
  // act for one cycle on the old mode's command. No wait-to-restore starts
  // in that cycle either, since the edge clears it.
  logic [2:0] command_in;
  logic       command_side_in;
  logic       rejected_in;
  logic [1:0] last_fail_in;

  assign command_in = mode_changed ? CMD_CLEAR : command;
  assign command_side_in = command_side && !mode_changed;
  assign rejected_in = rejected && !mode_changed;
  assign last_fail_in = mode_changed ? 2'b00 : last_fail;

  // 1+1
  logic       linear_wtr_next;
  logic       linear_selected_next;
  logic [7:0] linear_k1;
  logic [7:0] linear_k2;
  logic       linear_drop;
  logic       linear_accept;
  logic [3:0] linear_own;
  logic [3:0] linear_far;
  logic       mode_mismatch;
  logic       channel_mismatch;
  logic       linear_k_error;

  ohp_aps_linear u_linear (
    .bidirectional      (bidirectional),
    .revertive          (revertive),
    .fail_working       (fail[0]),
    .fail_protection    (fail[1]),
    .degrade_working    (degrade[0]),
    .degrade_protection (degrade[1]),
    .usable             (usable[1]),
    .rx_k1              (rx_k1[1]),
    .rx_k2              (rx_k2[1]),
    .command            (command_in),
    .write_command      (write_command),
    .wtr                (wtr_running[0]),
    .last_fail          (last_fail_in[0]),
    .selected           (sel_switch[0]),
    .wtr_next           (linear_wtr_next),
    .selected_next      (linear_selected_next),
    .tx_k1              (linear_k1),
    .tx_k2              (linear_k2),
    .command_drop       (linear_drop),
    .write_accept       (linear_accept),
    .own_code           (linear_own),
    .far_code           (linear_far),
    .mode_mismatch      (mode_mismatch),
    .channel_mismatch   (channel_mismatch),
    .k_error            (linear_k_error)
  );

  // ring
  logic [1:0]      ring_wtr_next;
  logic [1:0]      ring_bridge_next;
  logic [1:0]      ring_switched_next;
  logic [1:0]      ring_squelch_next;
  logic            ring_pass_next;
  logic [1:0][7:0] ring_k1;
  logic [1:0][7:0] ring_k2;
  logic            ring_drop;
  logic            ring_accept;
  logic [3:0]      ring_own;
  logic [3:0]      ring_foreign;
  logic            ring_k_error;

  ohp_aps_ring u_ring (
    .node_id       (node_id),
    .neighbour_id  (neighbour_id),
    .fail          (fail),
    .degrade       (degrade),
    .usable        (usable),
    .rx_k1         (rx_k1),
    .rx_k2         (rx_k2),
    .command       (command_in),
    .command_side  (command_side_in),
    .write_command (write_command),
    .write_side    (write_side),
    .wtr           (wtr_running),
    .last_fail     (last_fail_in),
    .bridge        (sel_bridge),
    .switched      (sel_switch),
    .wtr_next      (ring_wtr_next),
    .bridge_next   (ring_bridge_next),
    .switched_next (ring_switched_next),
    .squelch_next  (ring_squelch_next),
    .pass_next     (ring_pass_next),
    .tx_k1         (ring_k1),
    .tx_k2         (ring_k2),
    .command_drop  (ring_drop),
    .write_accept  (ring_accept),
    .own_code      (ring_own),
    .foreign_code  (ring_foreign),
    .k_error       (ring_k_error)
  );

  // next state by mode
  logic [1:0]      wtr_next;
  logic [1:0]      switch_next;
  logic [1:0]      bridge_next;
  logic [1:0]      squelch_next;
  logic            pass_next;
  logic [1:0][7:0] k1_next;
  logic [1:0][7:0] k2_next;
  logic            drop;
  logic            accept;
  logic            write_valid;

  // In 1+1 the working line is bridged for good and both lines carry the
  // same K bytes.
  always_comb begin
    if (ring) begin
      wtr_next = ring_wtr_next;
      switch_next = ring_switched_next;
      bridge_next = ring_bridge_next;
      squelch_next = ring_squelch_next;
      pass_next = ring_pass_next;
      k1_next = ring_k1;
      k2_next = ring_k2;
      drop = ring_drop;
      accept = ring_accept;
    end else begin
      wtr_next = {1'b0, linear_wtr_next};
      switch_next = {1'b0, linear_selected_next};
      bridge_next = 2'b01;
      squelch_next = 2'b00;
      pass_next = 1'b0;
      k1_next = {linear_k1, linear_k1};
      k2_next = {linear_k2, linear_k2};
      drop = linear_drop;
      accept = linear_accept;
    end
  end

  // Values 6 and 7 are not commands, and manual switch to working exists
  // in 1+1 only.
  assign write_valid = (write_command <= 3'd5) && !(ring && (write_command == 3'd4));

  // registers
  logic [31:0] status_next;
  logic [31:0] status_previous;
  logic [1:0]  switch_previous;
  logic [1:0]  bridge_previous;
  logic        pass_previous;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mode_last <= 3'd0;
      command <= CMD_CLEAR;
      command_side <= 1'b0;
      rejected <= 1'b0;
      wtr <= 2'b00;
      last_fail <= 2'b00;
      sel_switch <= 2'b00;
      sel_bridge <= 2'b00;
      sel_pass <= 1'b0;
      sel_k1 <= '0;
      sel_k2 <= '0;
      status <= '0;
      status_previous <= '0;
      switch_previous <= 2'b00;
      bridge_previous <= 2'b00;
      pass_previous <= 1'b0;
      change <= 1'b0;
    end else begin
      mode_last <= mode;
      last_fail <= fail | degrade;
      sel_switch <= switch_next;
      sel_bridge <= bridge_next;
      sel_pass <= pass_next;
      sel_k1 <= k1_next;
      sel_k2 <= k2_next;
      status <= status_next;
      // The change flag compares the registered outputs with their last
      // values, one cycle late, to keep it off the request logic's path.
      status_previous <= status;
      switch_previous <= sel_switch;
      bridge_previous <= sel_bridge;
      pass_previous <= sel_pass;
      change <= (status != status_previous) || (sel_switch != switch_previous)
                || (sel_bridge != bridge_previous) || (sel_pass != pass_previous);

      // A change of mode starts the group afresh.
      if (mode_changed) begin
        command <= CMD_CLEAR;
        command_side <= 1'b0;
        rejected <= 1'b0;
        wtr <= 2'b00;
      end else begin
        wtr <= wtr_next;
        if (command_write) begin
          if (write_valid && accept) begin
            command <= write_command;
            command_side <= write_side && ring;
            rejected <= 1'b0;
          end else begin
            rejected <= 1'b1;
          end
        end else if (drop) begin
          command <= CMD_CLEAR;
          command_side <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wtr_count <= '0;
      wtr_reached <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        wtr_reached[s] <= (wtr_count[s] >= wtr_time);
        if (!wtr_next[s] || !wtr[s]) begin
          wtr_count[s] <= 16'd0;
        end else if (tick && (wtr_count[s] != 16'hffff)) begin
          wtr_count[s] <= wtr_count[s] + 16'd1;
        end
      end
    end
  end

  // status word
  always_comb begin
    status_next = '0;
    status_next[3:0] = ring ? ring_own : linear_own;
    status_next[7:4] = ring ? ring_foreign : linear_far;
    status_next[9:8] = switch_next;
    status_next[11:10] = bridge_next;
    status_next[12] = pass_next;
    status_next[14:13] = squelch_next;
    status_next[15] = |wtr_next;
    status_next[18:16] = command_in;
    status_next[19] = command_side_in;
    status_next[20] = rejected_in;
    status_next[21] = !ring && mode_mismatch;
    status_next[22] = !ring && channel_mismatch;
    status_next[23] = ring ? ring_k_error : linear_k_error;
  end

endmodule
