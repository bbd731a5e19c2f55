// Line overhead bytes K1, K2, S1 and M1. K1/K2 are accepted as a pair after
// three equal frames and S1 bits 5 to 8 after eight. K2 bits 6 to 8 set AIS-L
// (111) or RDI-L (110) after five frames and clear them after five frames
// without. Every persistence count restarts on a word received out of frame.
module ohp_overhead (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [13:0] word_index,
  input  logic        in_frame,
  output logic [7:0]  k1,
  output logic [7:0]  k2,
  output logic        k_accepted_next,
  output logic [3:0]  s1,
  output logic [7:0]  m1_last,
  output logic        ais_l,
  output logic        ais_l_next,
  output logic        rdi_l,
  output logic        rei_valid,
  output logic [7:0]  rei_count,
  output logic        ais_l_frame,
  output logic        rdi_l_frame
);

  localparam logic [13:0] K1_WORD = 14'd4332;
  localparam logic [13:0] K2_WORD = 14'd4344;
  localparam logic [13:0] S1_WORD = 14'd8640;
  localparam logic [13:0] M1_WORD = 14'd8652;

  // byte positions
  logic       k1_word;
  logic       k2_word;
  logic       s1_word;
  logic       m1_word;
  logic       lost_frame;
  logic [7:0] first_byte;

  assign k1_word = word_valid && in_frame && (word_index == K1_WORD);
  assign k2_word = word_valid && in_frame && (word_index == K2_WORD);
  assign s1_word = word_valid && in_frame && (word_index == S1_WORD);
  assign m1_word = word_valid && in_frame && (word_index == M1_WORD);
  assign lost_frame = word_valid && !in_frame;
  assign first_byte = word_data[31:24];

  // K1/K2 persistence
  logic [7:0]  k1_received;
  logic [15:0] k_candidate;
  logic [1:0]  k_repeat;
  logic        k_accepted;
  logic        k_same;
  logic        k_accept;

  assign k_same = (k_repeat != 2'd0) && ({k1_received, first_byte} == k_candidate);
  assign k_accept = k2_word && k_same && (k_repeat >= 2'd2);
  assign k_accepted_next = k_accepted || k_accept;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      k1_received <= '0;
      k_candidate <= '0;
      k_accepted <= 1'b0;
      k1 <= '0;
      k2 <= '0;
    end else begin
      k_accepted <= k_accepted_next;

      if (k1_word) begin
        k1_received <= first_byte;
      end

      if (k2_word && !k_same) begin
        k_candidate <= {k1_received, first_byte};
      end

      if (k_accept) begin
        k1 <= k_candidate[15:8];
        k2 <= k_candidate[7:0];
      end
    end
  end

  // S1 persistence
  logic [3:0] s1_candidate;
  logic [3:0] s1_repeat;
  logic       s1_same;

  assign s1_same = (s1_repeat != 4'd0) && (word_data[27:24] == s1_candidate);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s1_candidate <= '0;
      s1_repeat <= '0;
      s1 <= '0;
    end else if (lost_frame) begin
      s1_repeat <= '0;
    end else if (s1_word) begin
      if (s1_same) begin
        if (s1_repeat != 4'd8) begin
          s1_repeat <= s1_repeat + 4'd1;
        end
        if (s1_repeat >= 4'd7) begin
          s1 <= s1_candidate;
        end
      end else begin
        s1_candidate <= word_data[27:24];
        s1_repeat <= 4'd1;
      end
    end
  end

  // AIS-L and RDI-L
  // Each run counts frames that disagree with the current defect state, so
  // five in a row toggle it.
  logic       ais_indication;
  logic       rdi_indication;
  logic [2:0] ais_run;
  logic [2:0] rdi_run;
  logic       ais_toggle;
  logic       rdi_toggle;
  logic       rdi_l_next;

  assign ais_indication = (first_byte[2:0] == 3'b111);
  assign rdi_indication = (first_byte[2:0] == 3'b110);
  assign ais_toggle = k2_word && (ais_indication != ais_l) && (ais_run == 3'd4);
  assign rdi_toggle = k2_word && (rdi_indication != rdi_l) && (rdi_run == 3'd4);
  assign ais_l_next = ais_l ^ ais_toggle;
  assign rdi_l_next = rdi_l ^ rdi_toggle;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ais_l <= 1'b0;
      rdi_l <= 1'b0;
      ais_l_frame <= 1'b0;
      rdi_l_frame <= 1'b0;
    end else begin
      ais_l <= ais_l_next;
      rdi_l <= rdi_l_next;
      ais_l_frame <= k2_word && ais_l_next;
      rdi_l_frame <= k2_word && rdi_l_next;
    end
  end

  // persistence counts
  // The K2 word and a word out of frame are the only events that move the
  // counts, so they load under one enable and can sit behind a clock gate.
  logic persistence_update;

  assign persistence_update = k2_word || lost_frame;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      k_repeat <= '0;
      ais_run <= '0;
      rdi_run <= '0;
    end else if (persistence_update) begin
      if (lost_frame) begin
        k_repeat <= '0;
      end else if (k_same) begin
        k_repeat <= (k_repeat == 2'd3) ? 2'd3 : k_repeat + 2'd1;
      end else begin
        k_repeat <= 2'd1;
      end

      if (lost_frame || (ais_indication == ais_l) || ais_toggle) begin
        ais_run <= '0;
      end else begin
        ais_run <= ais_run + 3'd1;
      end

      if (lost_frame || (rdi_indication == rdi_l) || rdi_toggle) begin
        rdi_run <= '0;
      end else begin
        rdi_run <= rdi_run + 3'd1;
      end
    end
  end

  // REI-L
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rei_valid <= 1'b0;
      rei_count <= '0;
      m1_last <= '0;
    end else begin
      rei_valid <= m1_word;
      if (m1_word) begin
        rei_count <= word_data[15:8];
        m1_last <= word_data[15:8];
      end
    end
  end

endmodule
