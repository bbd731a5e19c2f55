// Receive front end of one port: receive register, LOS, framer, B1, descrambler,
// B2 and line overhead. A word sampled at the pins at edge t leaves on the
// word stream at edge t+5, and every output is driven from a register.
module ohp_rx_path (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        descramble_en,
  input  logic [4:0]  lof_set,
  input  logic [4:0]  lof_clear,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [13:0] word_index,
  output logic        in_frame,
  output logic        los,
  output logic        lof,
  output logic        oof,
  output logic        ais_l,
  output logic        rdi_l,
  output logic        sf,
  output logic [7:0]  k1,
  output logic [7:0]  k2,
  output logic        k_valid,
  output logic [3:0]  s1,
  output logic [7:0]  m1_last,
  output logic [4:0]  frame_offset,
  output logic        frame_pulse,
  output logic [8:0]  b2_total,
  output logic        b1_valid,
  output logic [3:0]  b1_errors,
  output logic        b2_valid,
  output logic [3:0]  b2_group,
  output logic [15:0] b2_errors,
  output logic        rei_valid,
  output logic [7:0]  rei_count,
  output logic        oof_declared,
  output logic        los_declared,
  output logic        lof_declared,
  output logic        ais_l_frame,
  output logic        rdi_l_frame,
  output logic        good_frame
);

  // receive register
  // LOS and the framer read the data only with receive_valid, so the data
  // register loads valid words alone and holds still in the gaps.
  logic        receive_valid;
  logic [31:0] receive_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      receive_data <= '0;
    end else if (rx_valid) begin
      receive_data <= rx_data;
    end
  end

  // framing and LOS
  logic        pattern_found;
  logic        pattern_missed;
  logic        los_next;
  logic        lof_next;
  logic        aligned_valid;
  logic [31:0] aligned_data;
  logic [13:0] aligned_index;
  logic [3:0]  aligned_group;
  logic        aligned_section_overhead;
  logic        aligned_in_frame;

  ohp_los u_los (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .rx_valid       (receive_valid),
    .rx_data        (receive_data),
    .pattern_found  (pattern_found),
    .pattern_missed (pattern_missed),
    .los            (los),
    .los_next       (los_next),
    .los_declared   (los_declared)
  );

  ohp_framer u_framer (
    .clk_core                 (clk_core),
    .rst_n                    (rst_n),
    .rx_valid                 (receive_valid),
    .rx_data                  (receive_data),
    .lof_set                  (lof_set),
    .lof_clear                (lof_clear),
    .aligned_valid            (aligned_valid),
    .aligned_data             (aligned_data),
    .aligned_index            (aligned_index),
    .aligned_group            (aligned_group),
    .aligned_section_overhead (aligned_section_overhead),
    .aligned_in_frame         (aligned_in_frame),
    .oof                      (oof),
    .lof                      (lof),
    .lof_next                 (lof_next),
    .frame_offset             (frame_offset),
    .oof_declared             (oof_declared),
    .lof_declared             (lof_declared),
    .pattern_found            (pattern_found),
    .pattern_missed           (pattern_missed)
  );

  // B1 over the scrambled words
  ohp_b1_check u_b1_check (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .aligned_valid    (aligned_valid),
    .aligned_data     (aligned_data),
    .aligned_index    (aligned_index),
    .aligned_in_frame (aligned_in_frame),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_index       (word_index),
    .in_frame         (in_frame),
    .b1_valid         (b1_valid),
    .b1_errors        (b1_errors)
  );

  // descrambled word stream
  logic [3:0] word_group;
  logic       word_section_overhead;
  logic       word_frame_start;
  logic       word_count_start;

  ohp_descrambler u_descrambler (
    .clk_core                 (clk_core),
    .rst_n                    (rst_n),
    .descramble_en            (descramble_en),
    .aligned_valid            (aligned_valid),
    .aligned_data             (aligned_data),
    .aligned_index            (aligned_index),
    .aligned_group            (aligned_group),
    .aligned_section_overhead (aligned_section_overhead),
    .aligned_in_frame         (aligned_in_frame),
    .word_valid               (word_valid),
    .word_data                (word_data),
    .word_index               (word_index),
    .word_group               (word_group),
    .word_section_overhead    (word_section_overhead),
    .word_frame_start         (word_frame_start),
    .word_count_start         (word_count_start),
    .in_frame                 (in_frame)
  );

  // B2 and line overhead
  logic k_accepted_next;
  logic ais_l_next;

  ohp_b2_check u_b2_check (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .word_valid            (word_valid),
    .word_data             (word_data),
    .word_index            (word_index),
    .word_group            (word_group),
    .word_section_overhead (word_section_overhead),
    .word_count_start      (word_count_start),
    .in_frame              (in_frame),
    .b2_valid              (b2_valid),
    .b2_group              (b2_group),
    .b2_errors             (b2_errors),
    .frame_pulse           (frame_pulse),
    .b2_total              (b2_total)
  );

  ohp_overhead u_overhead (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .in_frame        (in_frame),
    .k1              (k1),
    .k2              (k2),
    .k_accepted_next (k_accepted_next),
    .s1              (s1),
    .m1_last         (m1_last),
    .ais_l           (ais_l),
    .ais_l_next      (ais_l_next),
    .rdi_l           (rdi_l),
    .rei_valid       (rei_valid),
    .rei_count       (rei_count),
    .ais_l_frame     (ais_l_frame),
    .rdi_l_frame     (rdi_l_frame)
  );

  // signal fail
  // These take the defects' next states so that sf and k_valid change at the
  // same edge as los, lof and ais_l.
  logic signal_fail_next;

  assign signal_fail_next = los_next || lof_next || ais_l_next;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sf <= 1'b1;
      k_valid <= 1'b0;
      good_frame <= 1'b0;
    end else begin
      sf <= signal_fail_next;
      k_valid <= k_accepted_next && !signal_fail_next;
      good_frame <= word_frame_start;
    end
  end

endmodule
