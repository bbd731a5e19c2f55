// APS controller for two protection groups, group 0 on ports 0 and 1 and
// group 1 on ports 2 and 3. A first stage registers each port's fail and
// degrade after its hold-off time together with the K bytes that go with
// them, and the groups act on that stage at the next edge, so a fail reaches
// the selector outputs two edges after it arrives here.
module ohp_aps (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        tick,
  input  logic [3:0]  sf,
  input  logic [3:0]  sd,
  input  logic [3:0]  k_valid,
  input  logic [31:0] rx_k1,
  input  logic [31:0] rx_k2,
  input  logic [31:0] cfg0,
  input  logic [31:0] cfg1,
  input  logic [31:0] cmd0,
  input  logic [31:0] cmd1,
  input  logic [1:0]  cmd_write,
  input  logic [31:0] timer0,
  input  logic [31:0] timer1,
  output logic [3:0]  sel_switch,
  output logic [3:0]  sel_bridge,
  output logic [1:0]  sel_pass,
  output logic [31:0] sel_k1,
  output logic [31:0] sel_k2,
  output logic [31:0] status0,
  output logic [31:0] status1,
  output logic [1:0]  group_change
);

  // hold-off
  // A span whose K bytes are invalid counts as failed. Fail and degrade are
  // passed on once they have lasted hold-off ticks, and dropped at once. The
  // count stops at the hold-off in force, so a condition that is passed on
  // holds itself until it clears, whatever hold-off is written later.
  logic [3:0]      failed;
  logic [3:0][7:0] hold_off;
  logic [3:0][7:0] fail_count;
  logic [3:0][7:0] degrade_count;
  logic [3:0][7:0] fail_count_next;
  logic [3:0][7:0] degrade_count_next;

  assign failed = sf | ~k_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hold_off[p] = (p < 2) ? timer0[31:24] : timer1[31:24];

      fail_count_next[p] = fail_count[p];
      if (!failed[p]) begin
        fail_count_next[p] = 8'd0;
      end else if (tick && (fail_count[p] < hold_off[p])) begin
        fail_count_next[p] = fail_count[p] + 8'd1;
      end

      degrade_count_next[p] = degrade_count[p];
      if (!sd[p]) begin
        degrade_count_next[p] = 8'd0;
      end else if (tick && (degrade_count[p] < hold_off[p])) begin
        degrade_count_next[p] = degrade_count[p] + 8'd1;
      end
    end
  end

  // first stage
  // A command is taken one cycle after its write pulse, so that the command
  // word is settled whichever edge the register file updates it on.
  logic [3:0]      fail;
  logic [3:0]      degrade;
  logic [3:0]      usable;
  logic [3:0][7:0] k1;
  logic [3:0][7:0] k2;
  logic [1:0]      write_seen;
  logic [1:0]      command_write;
  logic [3:0]      command0;
  logic [3:0]      command1;
  logic [15:0]     config0;
  logic [15:0]     config1;
  logic [15:0]     wtr_time0;
  logic [15:0]     wtr_time1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= '0;
      degrade_count <= '0;
      fail <= 4'b1111;
      degrade <= 4'b0000;
      usable <= 4'b0000;
      k1 <= '0;
      k2 <= '0;
      write_seen <= 2'b00;
      command_write <= 2'b00;
      command0 <= '0;
      command1 <= '0;
      config0 <= '0;
      config1 <= '0;
      wtr_time0 <= '0;
      wtr_time1 <= '0;
    end else begin
      // A port's two counts load together, at a tick while either input is
      // set and when a count has to clear. The K bytes load when they
      // change.
      for (int p = 0; p < 4; p++) begin
        if (((failed[p] || sd[p]) && tick) || (!failed[p] && (fail_count[p] != 8'd0))
            || (!sd[p] && (degrade_count[p] != 8'd0))) begin
          fail_count[p] <= fail_count_next[p];
          degrade_count[p] <= degrade_count_next[p];
        end
        fail[p] <= failed[p] && (fail[p] || (fail_count_next[p] >= hold_off[p]));
        degrade[p] <= sd[p] && (degrade[p] || (degrade_count_next[p] >= hold_off[p]));
        if (rx_k1[8*p +: 8] != k1[p]) begin
          k1[p] <= rx_k1[8*p +: 8];
        end
        if (rx_k2[8*p +: 8] != k2[p]) begin
          k2[p] <= rx_k2[8*p +: 8];
        end
      end
      usable <= ~failed;
      write_seen <= cmd_write;
      command_write <= write_seen;
      command0 <= {cmd0[8], cmd0[2:0]};
      command1 <= {cmd1[8], cmd1[2:0]};

      // Copies of the register file's words
      if (cfg0[15:0] != config0) begin
        config0 <= cfg0[15:0];
      end
      if (cfg1[15:0] != config1) begin
        config1 <= cfg1[15:0];
      end
      if (timer0[15:0] != wtr_time0) begin
        wtr_time0 <= timer0[15:0];
      end
      if (timer1[15:0] != wtr_time1) begin
        wtr_time1 <= timer1[15:0];
      end
    end
  end

  // groups
  logic [1:0][7:0] group0_k1;
  logic [1:0][7:0] group0_k2;
  logic [1:0][7:0] group1_k1;
  logic [1:0][7:0] group1_k2;

  ohp_aps_group u_group0 (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .tick          (tick),
    .config_word   (config0),
    .command_word  (command0),
    .command_write (command_write[0]),
    .wtr_time      (wtr_time0),
    .fail          (fail[1:0]),
    .degrade       (degrade[1:0]),
    .usable        (usable[1:0]),
    .rx_k1         (k1[1:0]),
    .rx_k2         (k2[1:0]),
    .sel_switch    (sel_switch[1:0]),
    .sel_bridge    (sel_bridge[1:0]),
    .sel_pass      (sel_pass[0]),
    .sel_k1        (group0_k1),
    .sel_k2        (group0_k2),
    .status        (status0),
    .change        (group_change[0])
  );

  ohp_aps_group u_group1 (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .tick          (tick),
    .config_word   (config1),
    .command_word  (command1),
    .command_write (command_write[1]),
    .wtr_time      (wtr_time1),
    .fail          (fail[3:2]),
    .degrade       (degrade[3:2]),
    .usable        (usable[3:2]),
    .rx_k1         (k1[3:2]),
    .rx_k2         (k2[3:2]),
    .sel_switch    (sel_switch[3:2]),
    .sel_bridge    (sel_bridge[3:2]),
    .sel_pass      (sel_pass[1]),
    .sel_k1        (group1_k1),
    .sel_k2        (group1_k2),
    .status        (status1),
    .change        (group_change[1])
  );

  assign sel_k1 = {group1_k1, group0_k1};
  assign sel_k2 = {group1_k2, group0_k2};

endmodule
