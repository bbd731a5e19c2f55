// Port partition: one OC-48 receive line from the pins to the descrambled
// word stream, with its defects, counters, events, DCC buffers, registers
// and memory BIST. A release register re-times the reset inside the
// partition, and every output leaves from a register.

module ohp_port #(
  parameter int POINTER_LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,

  output logic        dsc_valid,
  output logic [31:0] dsc_data,
  output logic        dsc_sof,
  output logic        dsc_toh,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        st_los,
  output logic        st_lof,
  output logic        st_oof,
  output logic        st_ais_l,
  output logic        st_rdi_l,
  output logic        st_sf,
  output logic [7:0]  st_k1,
  output logic [7:0]  st_k2,
  output logic        st_k_valid,
  output logic [3:0]  st_s1,
  output logic        st_frame,
  output logic [8:0]  st_b2_errors,

  output logic        pm_valid,
  output logic [5:0]  pm_index,
  output logic [15:0] pm_delta,

  output logic        ev_valid,
  output logic [5:0]  ev_code,
  output logic [7:0]  ev_data,

  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Reset release
  // One flop stage, so that the partition leaves reset a cycle after the
  // top's synchronizer. In test mode the pin drives the reset for scan
  // control. An AND-OR takes the place of a mux because release_q is already
  // low while rst_n is low, and this form cannot glitch high when test_mode
  // and rst_n change together.
  logic release_q;
  logic core_rst_n;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  assign core_rst_n = release_q || (test_mode && rst_n);

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // Front end
  logic        descramble_en;
  logic [4:0]  lof_set;
  logic [4:0]  lof_clear;
  logic        word_valid;
  logic [31:0] word_data;
  logic [13:0] word_index;
  logic        in_frame;
  logic        los;
  logic        lof;
  logic        oof;
  logic        ais_l;
  logic        rdi_l;
  logic        sf;
  logic [7:0]  k1;
  logic [7:0]  k2;
  logic        k_valid;
  logic [3:0]  s1;
  logic [7:0]  m1_last;
  logic [4:0]  frame_offset;
  logic        frame_pulse;
  logic [8:0]  b2_total;
  logic        b1_valid;
  logic [3:0]  b1_errors;
  logic        b2_valid;
  logic [3:0]  b2_group;
  logic [15:0] b2_errors;
  logic        rei_valid;
  logic [7:0]  rei_count;
  logic        oof_declared;
  logic        los_declared;
  logic        lof_declared;
  logic        ais_l_frame;
  logic        rdi_l_frame;
  logic        good_frame;

  ohp_rx_path u_rx_path (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .descramble_en (descramble_en),
    .lof_set       (lof_set),
    .lof_clear     (lof_clear),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .in_frame      (in_frame),
    .los           (los),
    .lof           (lof),
    .oof           (oof),
    .ais_l         (ais_l),
    .rdi_l         (rdi_l),
    .sf            (sf),
    .k1            (k1),
    .k2            (k2),
    .k_valid       (k_valid),
    .s1            (s1),
    .m1_last       (m1_last),
    .frame_offset  (frame_offset),
    .frame_pulse   (frame_pulse),
    .b2_total      (b2_total),
    .b1_valid      (b1_valid),
    .b1_errors     (b1_errors),
    .b2_valid      (b2_valid),
    .b2_group      (b2_group),
    .b2_errors     (b2_errors),
    .rei_valid     (rei_valid),
    .rei_count     (rei_count),
    .oof_declared  (oof_declared),
    .los_declared  (los_declared),
    .lof_declared  (lof_declared),
    .ais_l_frame   (ais_l_frame),
    .rdi_l_frame   (rdi_l_frame),
    .good_frame    (good_frame)
  );

  // Pointer interpretation
  logic [5:0]  sts_rd_index;
  logic [12:0] sts_rd_data;
  logic        any_ais_p;
  logic        any_lop_p;
  logic        any_lop_c;
  logic        ptr_frame;
  logic [5:0]  ptr_inc;
  logic [5:0]  ptr_dec;
  logic [5:0]  ptr_ndf;
  logic [5:0]  ptr_ais_frames;
  logic [5:0]  ptr_lop_frames;
  logic [5:0]  ptr_ais_changes;
  logic [5:0]  ptr_lop_changes;

  ohp_pointer #(
    .POINTER_LANES (POINTER_LANES)
  ) u_pointer (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .in_frame        (in_frame),
    .sts_rd_index    (sts_rd_index),
    .sts_rd_data     (sts_rd_data),
    .any_ais_p       (any_ais_p),
    .any_lop_p       (any_lop_p),
    .any_lop_c       (any_lop_c),
    .ptr_frame       (ptr_frame),
    .ptr_inc         (ptr_inc),
    .ptr_dec         (ptr_dec),
    .ptr_ndf         (ptr_ndf),
    .ptr_ais_frames  (ptr_ais_frames),
    .ptr_lop_frames  (ptr_lop_frames),
    .ptr_ais_changes (ptr_ais_changes),
    .ptr_lop_changes (ptr_lop_changes)
  );

  // DCC buffers
  logic        section_pointer_write;
  logic        line_pointer_write;
  logic [7:0]  pointer_wdata;
  logic        overflow_clear;
  logic [7:0]  section_write_pointer;
  logic [7:0]  section_read_pointer;
  logic        section_overflow;
  logic [7:0]  line_write_pointer;
  logic [7:0]  line_read_pointer;
  logic        line_overflow;
  logic        window_read;
  logic        window_line;
  logic [7:0]  window_addr;
  logic        window_valid;
  logic [31:0] window_data;
  logic        dcc_section_lost;
  logic        dcc_line_lost;
  logic [1:0]  dcc_overflow;

  logic        section_men;
  logic        section_wen;
  logic        section_ren;
  logic [7:0]  section_addr;
  logic [15:0] section_din;
  logic [15:0] section_dout;
  logic        section_bist_men;
  logic        section_bist_wen;
  logic        section_bist_ren;
  logic [7:0]  section_bist_addr;
  logic [15:0] section_bist_din;

  logic        line_men;
  logic        line_wen;
  logic        line_ren;
  logic [7:0]  line_addr;
  logic [31:0] line_din;
  logic [31:0] line_dout;
  logic        line_bist_men;
  logic        line_bist_wen;
  logic        line_bist_ren;
  logic [7:0]  line_bist_addr;
  logic [31:0] line_bist_din;

  ohp_dcc u_dcc (
    .clk_core              (clk_core),
    .rst_n                 (core_rst_n),
    .mbist_en              (mbist_en),
    .word_valid            (word_valid),
    .word_lane0            (word_data[31:24]),
    .word_index            (word_index),
    .in_frame              (in_frame),
    .section_pointer_write (section_pointer_write),
    .line_pointer_write    (line_pointer_write),
    .pointer_wdata         (pointer_wdata),
    .overflow_clear        (overflow_clear),
    .section_write_pointer (section_write_pointer),
    .section_read_pointer  (section_read_pointer),
    .section_overflow      (section_overflow),
    .line_write_pointer    (line_write_pointer),
    .line_read_pointer     (line_read_pointer),
    .line_overflow         (line_overflow),
    .window_read           (window_read),
    .window_line           (window_line),
    .window_addr           (window_addr),
    .window_valid          (window_valid),
    .window_data           (window_data),
    .dcc_section_lost      (dcc_section_lost),
    .dcc_line_lost         (dcc_line_lost),
    .dcc_overflow          (dcc_overflow),
    .section_men           (section_men),
    .section_wen           (section_wen),
    .section_ren           (section_ren),
    .section_addr          (section_addr),
    .section_din           (section_din),
    .section_dout          (section_dout),
    .line_men              (line_men),
    .line_wen              (line_wen),
    .line_ren              (line_ren),
    .line_addr             (line_addr),
    .line_din              (line_din),
    .line_dout             (line_dout)
  );

  ohp_sram_256x16 u_section_sram (
    .clk       (clk_core),
    .mbist_en  (mbist_en),
    .men       (section_men),
    .wen       (section_wen),
    .ren       (section_ren),
    .addr      (section_addr),
    .din       (section_din),
    .dout      (section_dout),
    .bist_men  (section_bist_men),
    .bist_wen  (section_bist_wen),
    .bist_ren  (section_bist_ren),
    .bist_addr (section_bist_addr),
    .bist_din  (section_bist_din)
  );

  ohp_sram_256x32 u_line_sram (
    .clk       (clk_core),
    .mbist_en  (mbist_en),
    .men       (line_men),
    .wen       (line_wen),
    .ren       (line_ren),
    .addr      (line_addr),
    .din       (line_din),
    .dout      (line_dout),
    .bist_men  (line_bist_men),
    .bist_wen  (line_bist_wen),
    .bist_ren  (line_bist_ren),
    .bist_addr (line_bist_addr),
    .bist_din  (line_bist_din)
  );

  // Memory BIST
  logic bist_done;
  logic bist_fail;
  logic bist_section_fail;
  logic bist_line_fail;

  ohp_port_bist u_bist (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .section_dout (section_dout),
    .section_men  (section_bist_men),
    .section_wen  (section_bist_wen),
    .section_ren  (section_bist_ren),
    .section_addr (section_bist_addr),
    .section_din  (section_bist_din),
    .line_dout    (line_dout),
    .line_men     (line_bist_men),
    .line_wen     (line_bist_wen),
    .line_ren     (line_bist_ren),
    .line_addr    (line_bist_addr),
    .line_din     (line_bist_din),
    .mbist_done   (bist_done),
    .mbist_fail   (bist_fail),
    .section_fail (bist_section_fail),
    .line_fail    (bist_line_fail)
  );

  // Registers
  ohp_port_regs u_regs (
    .clk_core              (clk_core),
    .rst_n                 (core_rst_n),
    .cfg_req               (cfg_req),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .los                   (los),
    .lof                   (lof),
    .oof                   (oof),
    .ais_l                 (ais_l),
    .rdi_l                 (rdi_l),
    .k_valid               (k_valid),
    .frame_offset          (frame_offset),
    .k1                    (k1),
    .k2                    (k2),
    .s1                    (s1),
    .m1_last               (m1_last),
    .descramble_en         (descramble_en),
    .lof_set               (lof_set),
    .lof_clear             (lof_clear),
    .section_write_pointer (section_write_pointer),
    .section_read_pointer  (section_read_pointer),
    .section_overflow      (section_overflow),
    .line_write_pointer    (line_write_pointer),
    .line_read_pointer     (line_read_pointer),
    .line_overflow         (line_overflow),
    .section_pointer_write (section_pointer_write),
    .line_pointer_write    (line_pointer_write),
    .pointer_wdata         (pointer_wdata),
    .overflow_clear        (overflow_clear),
    .window_read           (window_read),
    .window_line           (window_line),
    .window_addr           (window_addr),
    .window_valid          (window_valid),
    .window_data           (window_data),
    .bist_done             (bist_done),
    .bist_section_fail     (bist_section_fail),
    .bist_line_fail        (bist_line_fail),
    .any_ais_p             (any_ais_p),
    .any_lop_p             (any_lop_p),
    .any_lop_c             (any_lop_c),
    .sts_rd_index          (sts_rd_index),
    .sts_rd_data           (sts_rd_data)
  );

  // Counters
  logic        frame_end;
  logic        counter_valid;
  logic [5:0]  counter_index;
  logic [15:0] counter_delta;

  assign frame_end = word_valid && in_frame && (word_index == 14'd0);

  ohp_port_counters u_counters (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .frame_end        (frame_end),
    .b1_valid         (b1_valid),
    .b1_errors        (b1_errors),
    .b2_valid         (b2_valid),
    .b2_group         (b2_group),
    .b2_errors        (b2_errors),
    .rei_valid        (rei_valid),
    .rei_count        (rei_count),
    .oof_declared     (oof_declared),
    .los_declared     (los_declared),
    .lof_declared     (lof_declared),
    .ais_l_frame      (ais_l_frame),
    .rdi_l_frame      (rdi_l_frame),
    .good_frame       (good_frame),
    .ptr_frame        (ptr_frame),
    .ptr_inc          (ptr_inc),
    .ptr_dec          (ptr_dec),
    .ptr_ndf          (ptr_ndf),
    .ptr_ais_frames   (ptr_ais_frames),
    .ptr_lop_frames   (ptr_lop_frames),
    .dcc_section_lost (dcc_section_lost),
    .dcc_line_lost    (dcc_line_lost),
    .pm_valid         (counter_valid),
    .pm_index         (counter_index),
    .pm_delta         (counter_delta)
  );

  // Events
  logic       event_valid;
  logic [5:0] event_code;
  logic [7:0] event_data;

  ohp_port_events u_events (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .los             (los),
    .lof             (lof),
    .oof             (oof),
    .ais_l           (ais_l),
    .rdi_l           (rdi_l),
    .k1              (k1),
    .k2              (k2),
    .s1              (s1),
    .ptr_frame       (ptr_frame),
    .ptr_ais_changes (ptr_ais_changes),
    .ptr_lop_changes (ptr_lop_changes),
    .ptr_ndf         (ptr_ndf),
    .dcc_overflow    (dcc_overflow),
    .ev_valid        (event_valid),
    .ev_code         (event_code),
    .ev_data         (event_data)
  );

  // Frame markers
  // Transport overhead is word columns 0 to 35 of each of the nine rows.
  logic overhead_column;

  always_comb begin
    overhead_column = 1'b0;
    for (int row = 0; row < 9; row++) begin
      if ((word_index >= 14'(row * 1080)) && (word_index < 14'(row * 1080 + 36))) begin
        overhead_column = 1'b1;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsc_valid <= 1'b0;
      dsc_data <= 32'd0;
      dsc_sof <= 1'b0;
      dsc_toh <= 1'b0;
    end else begin
      dsc_valid <= word_valid;
      dsc_data <= word_data;
      dsc_sof <= frame_end;
      dsc_toh <= word_valid && in_frame && overhead_column;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      st_los <= 1'b1;
      st_lof <= 1'b1;
      st_oof <= 1'b1;
      st_ais_l <= 1'b0;
      st_rdi_l <= 1'b0;
      st_sf <= 1'b1;
      st_k_valid <= 1'b0;
      st_frame <= 1'b0;
    end else begin
      st_los <= los;
      st_lof <= lof;
      st_oof <= oof;
      st_ais_l <= ais_l;
      st_rdi_l <= rdi_l;
      st_sf <= sf;
      st_k_valid <= k_valid;
      st_frame <= frame_pulse;
    end
  end

  // The wide outputs load only when their value can change. K1, K2 and S1
  // change a few times at most in a frame, the B2 count is non-zero for the
  // one cycle after frame_pulse, and the counter and event fields change
  // only together with their valid.
  logic overhead_change;

  assign overhead_change = {k1, k2, s1} != {st_k1, st_k2, st_s1};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      st_k1 <= 8'd0;
      st_k2 <= 8'd0;
      st_s1 <= 4'd0;
    end else if (overhead_change) begin
      st_k1 <= k1;
      st_k2 <= k2;
      st_s1 <= s1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      st_b2_errors <= 9'd0;
    end else if (frame_pulse || st_frame) begin
      st_b2_errors <= frame_pulse ? b2_total : 9'd0;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pm_valid <= 1'b0;
      ev_valid <= 1'b0;
    end else begin
      pm_valid <= counter_valid;
      ev_valid <= event_valid;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pm_index <= 6'd0;
      pm_delta <= 16'd0;
    end else if (counter_valid) begin
      pm_index <= counter_index;
      pm_delta <= counter_delta;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_code <= 6'd0;
      ev_data <= 8'd0;
    end else if (event_valid) begin
      ev_code <= event_code;
      ev_data <= event_data;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

endmodule
