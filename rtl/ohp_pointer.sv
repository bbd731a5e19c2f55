// Pointer interpretation for the 48 STS-1s of the port. H1 and H2 of row 3 are
// captured into the lanes' banks as they pass, and the last H2 word starts the walk.
// POINTER_LANES lanes interpret their channels side by side, lane l taking channels
// l, l + POINTER_LANES and so on, and the merge then applies concatenation and
// writes the report.
module ohp_pointer #(
  parameter int POINTER_LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [13:0] word_index,
  input  logic        in_frame,
  input  logic [5:0]  sts_rd_index,
  output logic [12:0] sts_rd_data,
  output logic        any_ais_p,
  output logic        any_lop_p,
  output logic        any_lop_c,
  output logic        ptr_frame,
  output logic [5:0]  ptr_inc,
  output logic [5:0]  ptr_dec,
  output logic [5:0]  ptr_ndf,
  output logic [5:0]  ptr_ais_frames,
  output logic [5:0]  ptr_lop_frames,
  output logic [5:0]  ptr_ais_changes,
  output logic [5:0]  ptr_lop_changes
);

  localparam int COUNT = 48 / POINTER_LANES;
  localparam logic [13:0] FIRST_H1_WORD = 14'd3240;
  localparam logic [13:0] LAST_H2_WORD = 14'd3263;

  // Capture
  logic        word_taken;
  logic [23:0] capture_match;
  logic        capture_next;
  logic        capture_open;
  logic [23:0] capture_hit;
  logic [31:0] capture_data;
  logic        h_open;
  logic        walk_start;

  assign word_taken = word_valid && in_frame;

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      capture_match[k] = word_taken && word_index == FIRST_H1_WORD + 14'(k);
    end
  end

  assign capture_next = |capture_match;
  assign capture_open = |capture_hit;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      capture_hit <= '0;
    end else if (capture_next || capture_open) begin
      capture_hit <= capture_match;
    end
  end

  // capture_data loads only with the H words, so that the banks' D pins stay
  // still for the rest of the frame. Nothing reads it without a capture_hit bit.
  always_ff @(posedge clk_core) begin
    if (capture_next) begin
      capture_data <= word_data;
    end
  end

  // A walk needs all 24 words of one frame, so framing lost between H1 and H2 skips
  // it. The report is final 2 * 48 / POINTER_LANES + 5 cycles after the last H2 word
  // is on the word stream.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      h_open <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      walk_start <= word_taken && word_index == LAST_H2_WORD && h_open;
      if (!in_frame || (word_taken && word_index == LAST_H2_WORD)) begin
        h_open <= 1'b0;
      end else if (word_taken && word_index == FIRST_H1_WORD) begin
        h_open <= 1'b1;
      end
    end
  end

  // Lanes
  logic [POINTER_LANES-1:0] lane_done;
  logic [POINTER_LANES-1:0] lane_turn;
  logic [3*COUNT-1:0]       lane_state [POINTER_LANES];
  logic [10*COUNT-1:0]      lane_pointer [POINTER_LANES];
  logic [2*COUNT-1:0]       lane_adjust [POINTER_LANES];

  for (genvar l = 0; l < POINTER_LANES; l++) begin : g_lane
    ohp_pointer_lane #(
      .LANES(POINTER_LANES),
      .LANE(l)
    ) u_lane (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .capture_open(capture_open),
      .capture_hit(capture_hit),
      .capture_data(capture_data),
      .start(walk_start),
      .done(lane_done[l]),
      .turn(lane_turn[l]),
      .channel_state(lane_state[l]),
      .channel_pointer(lane_pointer[l]),
      .channel_adjust(lane_adjust[l])
    );
  end

  // Ring offset. Each turn moves every channel POINTER_LANES places down in channel
  // order, and a whole walk brings them back. Register reads correct for it.
  logic [5:0] rotation;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= 6'd0;
    end else if (lane_turn[0]) begin
      rotation <= (rotation >= 6'(48 - POINTER_LANES)) ? rotation + 6'(POINTER_LANES) - 6'd48
                                                       : rotation + 6'(POINTER_LANES);
    end
  end

  // Channel order
  logic [143:0] channel_state;
  logic [479:0] channel_pointer;
  logic [95:0]  channel_adjust;

  for (genvar c = 0; c < 48; c++) begin : g_channel
    localparam int LANE = c % POINTER_LANES;
    localparam int ENTRY = c / POINTER_LANES;
    assign channel_state[3*c +: 3] = lane_state[LANE][3*ENTRY +: 3];
    assign channel_pointer[10*c +: 10] = lane_pointer[LANE][10*ENTRY +: 10];
    assign channel_adjust[2*c +: 2] = lane_adjust[LANE][2*ENTRY +: 2];
  end

  ohp_pointer_merge u_merge (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(&lane_done),
    .channel_state(channel_state),
    .channel_pointer(channel_pointer),
    .channel_adjust(channel_adjust),
    .rotation(rotation),
    .sts_rd_index(sts_rd_index),
    .sts_rd_data(sts_rd_data),
    .any_ais_p(any_ais_p),
    .any_lop_p(any_lop_p),
    .any_lop_c(any_lop_c),
    .ptr_frame(ptr_frame),
    .ptr_inc(ptr_inc),
    .ptr_dec(ptr_dec),
    .ptr_ndf(ptr_ndf),
    .ptr_ais_frames(ptr_ais_frames),
    .ptr_lop_frames(ptr_lop_frames),
    .ptr_ais_changes(ptr_ais_changes),
    .ptr_lop_changes(ptr_lop_changes)
  );

endmodule
