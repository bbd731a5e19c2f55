// One pointer interpreter lane, owning channels LANE, LANE + LANES and so on. After
// start it walks them in order, two cycles a channel (classify, then decide). The
// channel states form a ring that turns one entry a step, so the interpreter always
// works on entry 0 and the state needs no read port. Each channel runs one state
// machine with master states (NORM, AIS, LOP) and slave states (CONC, AIS_C, LOP_C).
module ohp_pointer_lane #(
  parameter int LANES = 2,
  parameter int LANE = 0
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   capture_open,
  input  logic [23:0]            capture_hit,
  input  logic [31:0]            capture_data,
  input  logic                   start,
  output logic                   done,
  output logic                   turn,
  output logic [3*48/LANES-1:0]  channel_state,
  output logic [10*48/LANES-1:0] channel_pointer,
  output logic [2*48/LANES-1:0]  channel_adjust
);

  localparam int COUNT = 48 / LANES;
  localparam int ENTRY_BITS = (COUNT > 32) ? 6 : (COUNT > 16) ? 5 : 4;

  localparam logic [2:0] NORM  = 3'd0;
  localparam logic [2:0] AIS   = 3'd1;
  localparam logic [2:0] LOP   = 3'd2;
  localparam logic [2:0] CONC  = 3'd4;
  localparam logic [2:0] AIS_C = 3'd5;
  localparam logic [2:0] LOP_C = 3'd6;

  localparam logic [1:0] RUN_NONE = 2'd0;
  localparam logic [1:0] RUN_NEW  = 2'd1;
  localparam logic [1:0] RUN_AIS  = 2'd2;
  localparam logic [1:0] RUN_CONC = 2'd3;

  localparam logic [1:0] ADJUST_NONE = 2'd0;
  localparam logic [1:0] ADJUST_INC  = 2'd1;
  localparam logic [1:0] ADJUST_DEC  = 2'd2;
  localparam logic [1:0] ADJUST_NDF  = 2'd3;

  localparam logic [9:0] LAST_OFFSET = 10'd782;

  // Channel state. The counters saturate:
  //   run_kind, run_count  consecutive AIS, concatenation or equal new pointers, to 3
  //   bad_ndf, bad_count   consecutive NDFs or invalid pointers, to 7 (the 8th acts)
  //   just_age             frames since the last pointer change, to 3
  typedef struct packed {
    logic [2:0] state;
    logic [9:0] active;
    logic [9:0] candidate;
    logic [1:0] run_kind;
    logic [1:0] run_count;
    logic       bad_ndf;
    logic [2:0] bad_count;
    logic [1:0] just_age;
  } channel_t;

  localparam channel_t CHANNEL_RESET = {LOP, 30'd0};

  function automatic logic at_most_one(input logic [3:0] bits);
    return (bits & (bits - 4'd1)) == 4'd0;
  endfunction

  function automatic logic majority(input logic [4:0] bits);
    logic [2:0] ones;
    ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]} + {2'b00, bits[4]};
    return ones >= 3'd3;
  endfunction

  function automatic logic [1:0] step3(input logic [1:0] count);
    return (count == 2'd3) ? 2'd3 : count + 2'd1;
  endfunction

  function automatic logic [2:0] step7(input logic [2:0] count);
    return (count == 3'd7) ? 3'd7 : count + 3'd1;
  endfunction

  // Sequencer
  logic                  busy;
  logic                  phase;
  logic [ENTRY_BITS-1:0] entry;
  logic                  last_entry;
  logic                  classify_enable;
  logic                  write_enable;

  assign last_entry = entry == ENTRY_BITS'(COUNT - 1);
  assign classify_enable = (start && !busy) || (busy && !phase);
  assign write_enable = busy && phase;
  assign turn = write_enable;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 1'b0;
      entry <= '0;
      done <= 1'b0;
    end else begin
      done <= write_enable && last_entry;

      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          phase <= 1'b1;
        end
      end else begin
        phase <= !phase;
        if (write_enable) begin
          if (last_entry) begin
            busy <= 1'b0;
            entry <= '0;
          end else begin
            entry <= entry + 1'b1;
          end
        end
      end
    end
  end

  // Bank clock for the H bytes, the ring and the classification. It stops
  // outside a capture or a walk. It also runs in reset, because a reset that is
  // low from power-up has no falling edge in RTL simulation, and the flops below
  // then take it only at a clock edge.
  logic bank_clk;

  ohp_clock_gate u_bank_gate (
    .clk         (clk_core),
    .enable      (capture_open || start || busy || !rst_n),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  // H-byte bank
  logic [COUNT-1:0][7:0] h1_bank;
  logic [COUNT-1:0][7:0] h2_bank;

  for (genvar j = 0; j < COUNT; j++) begin : g_entry
    localparam int NUMBER = LANE + LANES * j;
    localparam int WORD = NUMBER / 4;
    localparam int SHIFT = 24 - 8 * (NUMBER % 4);

    always_ff @(posedge bank_clk) begin
      if (capture_hit[WORD]) begin
        h1_bank[j] <= capture_data[SHIFT +: 8];
      end
      if (capture_hit[12 + WORD]) begin
        h2_bank[j] <= capture_data[SHIFT +: 8];
      end
    end
  end

  // State ring
  channel_t [COUNT-1:0]  channel;
  logic [COUNT-1:0][1:0] adjust;
  channel_t              decided;
  logic [1:0]            decided_adjust;

  for (genvar j = 0; j < COUNT; j++) begin : g_ring
    channel_t   next_channel;
    logic [1:0] next_adjust;

    if (j == COUNT - 1) begin : g_tail
      assign next_channel = decided;
      assign next_adjust = decided_adjust;
    end else begin : g_link
      assign next_channel = channel[j+1];
      assign next_adjust = adjust[j+1];
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel[j] <= CHANNEL_RESET;
        adjust[j] <= ADJUST_NONE;
      end else if (turn) begin
        channel[j] <= next_channel;
        adjust[j] <= next_adjust;
      end
    end

    assign channel_state[3*j +: 3] = channel[j].state;
    assign channel_pointer[10*j +: 10] = channel[j].active;
    assign channel_adjust[2*j +: 2] = adjust[j];
  end

  // Ring head and its H bytes
  logic [7:0] h1;
  logic [7:0] h2;
  channel_t   current;
  logic [3:0] n_bits;
  logic [9:0] offset;
  logic [9:0] flipped;
  logic       n_normal;

  always_comb begin
    h1 = h1_bank[0];
    h2 = h2_bank[0];
    for (int j = 1; j < COUNT; j++) begin
      if (entry == ENTRY_BITS'(j)) begin
        h1 = h1_bank[j];
        h2 = h2_bank[j];
      end
    end
  end

  assign current = channel[0];
  assign n_bits = h1[7:4];
  assign offset = {h1[1:0], h2};
  assign flipped = offset ^ current.active;
  assign n_normal = at_most_one(n_bits ^ 4'b0110);

  // Classify. An adjustment needs most I bits inverted and most D bits not, or the
  // reverse.
  logic cls_ais;
  logic cls_conc;
  logic cls_enable;
  logic cls_normal;
  logic cls_same;
  logic cls_repeat;
  logic cls_inc;
  logic cls_dec;

  always_ff @(posedge bank_clk) begin
    if (classify_enable) begin
      cls_ais <= {h1, h2} == 16'hffff;
      cls_conc <= n_bits == 4'b1001 && offset == 10'h3ff;
      cls_enable <= at_most_one(n_bits ^ 4'b1001) && offset <= LAST_OFFSET;
      cls_normal <= n_normal && offset <= LAST_OFFSET;
      cls_same <= offset == current.active;
      cls_repeat <= offset == current.candidate;
      cls_inc <= n_normal && majority({flipped[9], flipped[7], flipped[5], flipped[3], flipped[1]})
                 && !majority({flipped[8], flipped[6], flipped[4], flipped[2], flipped[0]});
      cls_dec <= n_normal && majority({flipped[8], flipped[6], flipped[4], flipped[2], flipped[0]})
                 && !majority({flipped[9], flipped[7], flipped[5], flipped[3], flipped[1]});
    end
  end

  // Decide
  logic       slave;
  logic       in_norm;
  logic       in_lop;
  logic       adjust_open;
  logic [9:0] active_up;
  logic [9:0] active_down;
  logic [1:0] ais_run;
  logic [1:0] conc_run;
  logic [1:0] new_run;
  logic [2:0] invalid_count;
  logic       invalid_limit;
  logic [2:0] ndf_count;
  logic       ndf_limit;
  logic [2:0] lop_state;

  assign slave = current.state[2];
  assign in_norm = current.state == NORM;
  assign in_lop = current.state == LOP;
  assign adjust_open = current.just_age == 2'd3;
  assign lop_state = slave ? LOP_C : LOP;
  assign active_up = (current.active == LAST_OFFSET) ? 10'd0 : current.active + 10'd1;
  assign active_down = (current.active == 10'd0) ? LAST_OFFSET : current.active - 10'd1;

  assign ais_run = (current.run_kind == RUN_AIS) ? step3(current.run_count) : 2'd1;
  assign conc_run = (current.run_kind == RUN_CONC) ? step3(current.run_count) : 2'd1;
  assign new_run = (current.run_kind == RUN_NEW && cls_repeat) ? step3(current.run_count) : 2'd1;

  assign invalid_count = current.bad_ndf ? 3'd1 : step7(current.bad_count);
  assign invalid_limit = !current.bad_ndf && current.bad_count == 3'd7;
  assign ndf_count = current.bad_ndf ? step7(current.bad_count) : 3'd1;
  assign ndf_limit = current.bad_ndf && current.bad_count == 3'd7;

  always_comb begin
    decided = current;
    decided.just_age = step3(current.just_age);
    decided_adjust = ADJUST_NONE;

    if (cls_ais) begin
      decided.run_kind = RUN_AIS;
      decided.run_count = ais_run;
      decided.bad_ndf = 1'b0;
      decided.bad_count = 3'd0;
      if (ais_run == 2'd3) begin
        decided.state = slave ? AIS_C : AIS;
      end

    // A master counts a concatenation indication as invalid until the third one.
    end else if (cls_conc) begin
      decided.run_kind = RUN_CONC;
      decided.run_count = conc_run;
      decided.bad_ndf = 1'b0;
      if (conc_run == 2'd3) begin
        decided.state = CONC;
        decided.bad_count = 3'd0;
      end else if (slave) begin
        decided.bad_count = 3'd0;
      end else begin
        decided.bad_count = invalid_count;
        if (invalid_limit) begin
          decided.state = LOP;
        end
      end

    end else if (cls_enable && !slave && !in_lop) begin
      decided.active = offset;
      decided.just_age = 2'd0;
      decided.run_kind = RUN_NONE;
      decided.run_count = 2'd0;
      decided.bad_ndf = 1'b1;
      decided.bad_count = ndf_count;
      if (ndf_limit) begin
        decided.state = LOP;
      end else begin
        decided.state = NORM;
        decided_adjust = ADJUST_NDF;
      end

    end else if (in_norm && cls_normal && cls_same) begin
      decided.run_kind = RUN_NONE;
      decided.run_count = 2'd0;
      decided.bad_ndf = 1'b0;
      decided.bad_count = 3'd0;

    // An adjustment within three frames of the last change is not taken, and falls
    // through to the new or invalid pointer cases.
    end else if (in_norm && (cls_inc || cls_dec) && adjust_open) begin
      decided.active = cls_inc ? active_up : active_down;
      decided.just_age = 2'd0;
      decided.run_kind = RUN_NONE;
      decided.run_count = 2'd0;
      decided.bad_ndf = 1'b0;
      decided.bad_count = 3'd0;
      decided_adjust = cls_inc ? ADJUST_INC : ADJUST_DEC;

    // New pointer. In LOP and in the slave states an NDF only starts a run, and three
    // equal pointers make a slave a master again.
    end else if (cls_normal || cls_enable) begin
      decided.candidate = offset;
      if (new_run == 2'd3) begin
        decided.state = NORM;
        decided.active = offset;
        decided.just_age = 2'd0;
        decided.run_kind = RUN_NONE;
        decided.run_count = 2'd0;
        decided.bad_ndf = 1'b0;
        decided.bad_count = 3'd0;
      end else begin
        decided.run_kind = RUN_NEW;
        decided.run_count = new_run;
        decided.bad_ndf = 1'b0;
        decided.bad_count = invalid_count;
        if (invalid_limit) begin
          decided.state = lop_state;
        end
      end

    end else begin
      decided.run_kind = RUN_NONE;
      decided.run_count = 2'd0;
      decided.bad_ndf = 1'b0;
      decided.bad_count = invalid_count;
      if (invalid_limit) begin
        decided.state = lop_state;
      end
    end
  end

endmodule
