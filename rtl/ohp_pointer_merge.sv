// Concatenation merge and per-STS-1 report. After the lanes finish, a channel in a
// slave state (CONC, AIS_C, LOP_C) belongs to the nearest master below it in STS-1
// order, which is not byte order. A scan folds every LOP-C of a group into its master, and a chain then
// copies the master's state and adjustment up the group, 12 STS-1s a cycle, into
// the report registers and the frame's counts. A slave's pointer is not copied.
// A register read looks up the group's master instead and returns its pointer.
module ohp_pointer_merge (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [143:0] channel_state,
  input  logic [479:0] channel_pointer,
  input  logic [95:0]  channel_adjust,
  input  logic [5:0]   rotation,
  input  logic [5:0]   sts_rd_index,
  output logic [12:0]  sts_rd_data,
  output logic         any_ais_p,
  output logic         any_lop_p,
  output logic         any_lop_c,
  output logic         ptr_frame,
  output logic [5:0]   ptr_inc,
  output logic [5:0]   ptr_dec,
  output logic [5:0]   ptr_ndf,
  output logic [5:0]   ptr_ais_frames,
  output logic [5:0]   ptr_lop_frames,
  output logic [5:0]   ptr_ais_changes,
  output logic [5:0]   ptr_lop_changes
);

  localparam logic [2:0] AIS   = 3'd1;
  localparam logic [2:0] LOP   = 3'd2;
  localparam logic [2:0] LOP_C = 3'd6;

  localparam logic [1:0] REPORT_NORM = 2'd0;
  localparam logic [1:0] REPORT_AIS  = 2'd1;
  localparam logic [1:0] REPORT_LOP  = 2'd2;

  localparam logic [1:0] ADJUST_INC = 2'd1;
  localparam logic [1:0] ADJUST_DEC = 2'd2;
  localparam logic [1:0] ADJUST_NDF = 2'd3;

  typedef struct packed {
    logic [1:0] state;
    logic [1:0] adjust;
  } report_t;

  // A slave with no master below it reads as LOP-P.
  localparam report_t ORPHAN = {REPORT_LOP, 2'd0};

  function automatic logic [3:0] popcount12(input logic [11:0] bits);
    logic [3:0][1:0] triple;
    logic [1:0][2:0] half;
    for (int i = 0; i < 4; i++) begin
      triple[i] = {1'b0, bits[3*i]} + {1'b0, bits[3*i+1]} + {1'b0, bits[3*i+2]};
    end
    for (int i = 0; i < 2; i++) begin
      half[i] = {1'b0, triple[2*i]} + {1'b0, triple[2*i+1]};
    end
    return {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  // Step pulses, segment k is written in step k
  logic [4:0] step_q;
  logic [3:0] segment;
  logic       merge_clk;

  assign segment = {step_q[2:0], start};

  // Merge clock. The report, the frame counts and their pipeline change only
  // from start until step_q has run out, and flags_q and ones_q are back at zero
  // by then, so the stopped clock holds what the free clock would load.
  // ptr_frame and the register read stay on the free clock. As in the lanes,
  // the clock also runs in reset so that RTL simulation applies a reset held
  // from power-up.
  ohp_clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (start || step_q != 5'd0 || !rst_n),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[3:0], start};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ptr_frame <= 1'b0;
    end else begin
      ptr_frame <= step_q[4];
    end
  end

  // Byte position of STS-1 number m + 1 in the two-stage interleave of GR-253
  // (16 STS-3s of three STS-1s). The merge and the report work in STS-1 order.
  function automatic int position_of(input int m);
    return (m % 3) * 16 + m / 3;
  endfunction

  // Channel view, in STS-1 order
  logic [47:0] slave;
  logic [47:0] lop_c;
  logic [47:0] own_lop;
  logic [47:0] own_ais;

  for (genvar c = 0; c < 48; c++) begin : g_view
    localparam int POSITION = position_of(c);
    assign slave[c] = channel_state[3*POSITION+2];
    assign lop_c[c] = channel_state[3*POSITION +: 3] == LOP_C;
    assign own_lop[c] = channel_state[3*POSITION +: 3] == LOP;
    assign own_ais[c] = channel_state[3*POSITION +: 3] == AIS;
  end

  // LOP-C of a group, scanned down to its master in log steps
  logic [47:0] group_lop;

  always_comb begin
    logic [47:0] generate_bits;
    logic [47:0] pass_bits;
    logic [47:0] generate_next;
    logic [47:0] pass_next;
    generate_bits = lop_c;
    pass_bits = {1'b0, slave[47:1]};
    for (int level = 0; level < 6; level++) begin
      generate_next = generate_bits;
      pass_next = pass_bits;
      for (int c = 0; c < 48; c++) begin
        if (c + (1 << level) < 48) begin
          generate_next[c] = generate_bits[c] | (pass_bits[c] & generate_bits[c + (1 << level)]);
          pass_next[c] = pass_bits[c] & pass_bits[c + (1 << level)];
        end
      end
      generate_bits = generate_next;
      pass_bits = pass_next;
    end
    group_lop = generate_bits;
  end

  // Copy chain
  report_t [47:0] own;
  report_t [47:0] chained;
  report_t        carry_q;

  for (genvar c = 0; c < 48; c++) begin : g_chain
    assign own[c].state = (own_lop[c] || group_lop[c]) ? REPORT_LOP
                        : own_ais[c] ? REPORT_AIS : REPORT_NORM;
    assign own[c].adjust = channel_adjust[2*position_of(c) +: 2];

    if (c == 0) begin : g_first
      assign chained[c] = slave[c] ? ORPHAN : own[c];
    end else if (c % 12 == 0) begin : g_segment
      assign chained[c] = slave[c] ? carry_q : own[c];
    end else begin : g_link
      assign chained[c] = slave[c] ? chained[c-1] : own[c];
    end
  end

  always_ff @(posedge merge_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (segment[k]) begin
        carry_q <= chained[12*k+11];
      end
    end
  end

  // Report registers
  logic [47:0][1:0] report_state;
  logic [47:0]      report_slave;

  for (genvar c = 0; c < 48; c++) begin : g_report
    always_ff @(posedge merge_clk or negedge rst_n) begin
      if (!rst_n) begin
        report_state[c] <= REPORT_LOP;
      end else if (segment[c / 12]) begin
        report_state[c] <= chained[c].state;
      end
    end
  end

  // All slave bits change together, so that a read never finds a master in a
  // half-written map.
  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_slave <= '0;
    end else if (start) begin
      report_slave <= slave;
    end
  end

  // Register read. The master of STS-1 n is the highest master at or below n in
  // the report. During a walk the lanes' rings have turned, and the master's
  // pointer sits rotation places lower.
  logic [47:0] below;
  logic [47:0] candidates;
  logic [5:0]  master;
  logic [5:0]  master_position;
  logic        master_found;
  logic [5:0]  place;

  always_comb begin
    for (int c = 0; c < 48; c++) begin
      below[c] = 6'(c) <= sts_rd_index;
    end
    candidates = below & ~report_slave;
    master = 6'd0;
    master_position = 6'd0;
    for (int c = 0; c < 48; c++) begin
      if (candidates[c]) begin
        master = 6'(c);
        master_position = 6'(position_of(c));
      end
    end
    master_found = |candidates;
  end

  assign place = (master_position >= rotation) ? master_position - rotation : master_position + 6'd48 - rotation;

  logic [9:0]  read_pointer;
  logic [12:0] read_data;

  always_comb begin
    read_pointer = 10'd0;
    read_data = 13'd0;
    for (int c = 0; c < 48; c++) begin
      if (place == 6'(c) && master_found) begin
        read_pointer = channel_pointer[10*c +: 10];
      end
    end
    for (int c = 0; c < 48; c++) begin
      if (sts_rd_index == 6'(c)) begin
        read_data = {report_slave[c], report_state[c], read_pointer};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sts_rd_data <= 13'd0;
    end else begin
      sts_rd_data <= read_data;
    end
  end

  // Frame results of the segment being written
  logic [6:0][11:0] flags;
  logic [6:0][11:0] flags_q;
  logic [6:0][3:0]  ones_q;

  always_comb begin
    flags = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 12; i++) begin
        if (segment[k]) begin
          flags[0][i] = chained[12*k+i].adjust == ADJUST_INC;
          flags[1][i] = chained[12*k+i].adjust == ADJUST_DEC;
          flags[2][i] = chained[12*k+i].adjust == ADJUST_NDF;
          flags[3][i] = chained[12*k+i].state == REPORT_AIS;
          flags[4][i] = chained[12*k+i].state == REPORT_LOP;
          flags[5][i] = (chained[12*k+i].state == REPORT_AIS) != (report_state[12*k+i] == REPORT_AIS);
          flags[6][i] = (chained[12*k+i].state == REPORT_LOP) != (report_state[12*k+i] == REPORT_LOP);
        end
      end
    end
  end

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
      ones_q <= '0;
    end else begin
      flags_q <= flags;
      for (int kind = 0; kind < 7; kind++) begin
        ones_q[kind] <= popcount12(flags_q[kind]);
      end
    end
  end

  // Totals, complete with ptr_frame
  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_inc <= 6'd0;
      ptr_dec <= 6'd0;
      ptr_ndf <= 6'd0;
      ptr_ais_frames <= 6'd0;
      ptr_lop_frames <= 6'd0;
      ptr_ais_changes <= 6'd0;
      ptr_lop_changes <= 6'd0;
    end else if (start) begin
      ptr_inc <= 6'd0;
      ptr_dec <= 6'd0;
      ptr_ndf <= 6'd0;
      ptr_ais_frames <= 6'd0;
      ptr_lop_frames <= 6'd0;
      ptr_ais_changes <= 6'd0;
      ptr_lop_changes <= 6'd0;
    end else begin
      ptr_inc <= ptr_inc + {2'b00, ones_q[0]};
      ptr_dec <= ptr_dec + {2'b00, ones_q[1]};
      ptr_ndf <= ptr_ndf + {2'b00, ones_q[2]};
      ptr_ais_frames <= ptr_ais_frames + {2'b00, ones_q[3]};
      ptr_lop_frames <= ptr_lop_frames + {2'b00, ones_q[4]};
      ptr_ais_changes <= ptr_ais_changes + {2'b00, ones_q[5]};
      ptr_lop_changes <= ptr_lop_changes + {2'b00, ones_q[6]};
    end
  end

  // Summary flags, once the last segment is written
  logic ais_seen;
  logic lop_seen;

  always_comb begin
    ais_seen = 1'b0;
    lop_seen = 1'b0;
    for (int c = 0; c < 48; c++) begin
      ais_seen = ais_seen | (report_state[c] == REPORT_AIS);
      lop_seen = lop_seen | (report_state[c] == REPORT_LOP);
    end
  end

  // any_lop_p starts set, like every report state.
  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      any_ais_p <= 1'b0;
      any_lop_p <= 1'b1;
      any_lop_c <= 1'b0;
    end else if (step_q[3]) begin
      any_ais_p <= ais_seen;
      any_lop_p <= lop_seen;
      any_lop_c <= |lop_c;
    end
  end

endmodule
