// Line BIP-8 (B2) check for the 48 STS-1s of the line. Word column c carries
// STS-1s 4(c mod 12) to 4(c mod 12) + 3, so each word updates the four BIP-8
// accumulators of one group, except in rows 0 to 2 of the transport overhead.
// At word 0 of the framer's count the accumulators move to a second bank,
// which the B2 words of the new frame (4320 to 4331, one group each) are
// compared against if every word that they cover arrived in frame.
module ohp_b2_check (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [13:0] word_index,
  input  logic [3:0]  word_group,
  input  logic        word_section_overhead,
  input  logic        word_count_start,
  input  logic        in_frame,
  output logic        b2_valid,
  output logic [3:0]  b2_group,
  output logic [15:0] b2_errors,
  output logic        frame_pulse,
  output logic [8:0]  b2_total
);

  localparam int unsigned GROUPS = 12;
  localparam logic [13:0] FIRST_B2_WORD = 14'd4320;
  localparam logic [13:0] LAST_B2_WORD = 14'd4331;

  // word position
  // The count's start comes from a register because it loads both banks.
  logic b2_word;
  logic last_b2_word;

  assign b2_word = word_valid && in_frame && (word_index >= FIRST_B2_WORD) && (word_index <= LAST_B2_WORD);
  assign last_b2_word = word_valid && in_frame && (word_index == LAST_B2_WORD);

  // parity accumulators
  // The sum is zero except for the group that takes the word, so the data
  // pins of the other accumulators stay still while their clocks are gated.
  // The sums are kept as nets because synthesis otherwise may fold the
  // enable into the XOR and leave a group without its clock gate.
  logic [31:0] parity [GROUPS];
  logic [31:0] parity_previous [GROUPS];
  (* keep *) logic [31:0] group_sum [GROUPS];
  logic        accumulate;
  logic        parity_complete;
  logic        previous_complete;

  assign accumulate = word_valid && !word_section_overhead;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = (accumulate && (word_group == 4'(g))) ? parity[g] ^ word_data : '0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        parity[g] <= '0;
        parity_previous[g] <= '0;
      end
    end else if (word_count_start) begin
      for (int g = 0; g < GROUPS; g++) begin
        parity[g] <= '0;
        parity_previous[g] <= parity[g];
      end
    end else if (accumulate) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (word_group == 4'(g)) begin
          parity[g] <= group_sum[g];
        end
      end
    end
  end

  // The frame in which OOF clears is complete, because OOF clears in its
  // framing pattern, which B2 does not cover. Its frame start came before,
  // so the sums start at word 0 of the count, in frame or not.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      parity_complete <= 1'b0;
      previous_complete <= 1'b0;
    end else if (word_count_start) begin
      parity_complete <= 1'b1;
      previous_complete <= parity_complete;
    end else if (word_valid && !in_frame) begin
      parity_complete <= parity_complete && word_section_overhead;
      previous_complete <= 1'b0;
    end
  end

  // compare with the received B2 bytes
  // The difference is read only behind compare. It loads at the B2 words, and
  // its inputs are masked elsewhere so that they stay still.
  logic [31:0] expected_parity;
  logic [31:0] b2_data;
  logic        compare_next;
  logic        compare;
  logic        compare_last;
  logic [3:0]  compare_group;
  logic [31:0] difference;

  assign compare_next = b2_word && previous_complete;
  assign b2_data = word_data & {32{compare_next}};

  always_comb begin
    expected_parity = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (compare_next && (word_group == 4'(g))) begin
        expected_parity = parity_previous[g];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_last <= 1'b0;
      compare_group <= '0;
    end else begin
      compare <= compare_next;
      compare_last <= last_b2_word;
      compare_group <= word_group;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else if (compare_next) begin
      difference <= expected_parity ^ b2_data;
    end
  end

  // error counts per STS-1
  logic [15:0] difference_bits;
  logic        counted_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      difference_bits[4 * lane +: 4] = '0;
      for (int i = 0; i < 8; i++) begin
        difference_bits[4 * lane +: 4] = difference_bits[4 * lane +: 4] + {3'd0, difference[8 * lane + i]};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      b2_group <= '0;
      counted_last <= 1'b0;
    end else begin
      b2_valid <= compare;
      b2_group <= compare_group;
      counted_last <= compare_last;
    end
  end

  // The counts are zero whenever b2_valid is low, so they need loading only
  // at a compare and the edge after it.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      b2_errors <= '0;
    end else if (compare || b2_valid) begin
      b2_errors <= compare ? difference_bits : 16'd0;
    end
  end

  // frame total
  logic [5:0] group_errors;
  logic [8:0] running_total;
  logic [8:0] total_next;

  assign group_errors = {2'd0, b2_errors[15:12]} + {2'd0, b2_errors[11:8]} + {2'd0, b2_errors[7:4]} + {2'd0, b2_errors[3:0]};
  assign total_next = ((b2_group == 4'd0) ? 9'd0 : running_total) + {3'd0, group_errors};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running_total <= '0;
      frame_pulse <= 1'b0;
      b2_total <= '0;
    end else begin
      frame_pulse <= counted_last;
      if (b2_valid) begin
        running_total <= total_next;
      end
      if (counted_last) begin
        b2_total <= b2_valid ? total_next : 9'd0;
      end
    end
  end

endmodule
