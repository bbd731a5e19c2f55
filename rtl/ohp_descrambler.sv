// Frame-synchronous descrambler (x^7 + x^6 + 1), 32 bits a cycle
module ohp_descrambler (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        descramble_en,
  input  logic        aligned_valid,
  input  logic [31:0] aligned_data,
  input  logic [13:0] aligned_index,
  input  logic [3:0]  aligned_group,
  input  logic        aligned_section_overhead,
  input  logic        aligned_in_frame,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [13:0] word_index,
  output logic [3:0]  word_group,
  output logic        word_section_overhead,
  output logic        word_frame_start,
  output logic        word_count_start,
  output logic        in_frame
);

  localparam logic [13:0] SCRAMBLER_START = 14'd36;

  // The state holds the next seven sequence bits, oldest in bit 6.
  logic [6:0]  scrambler_state;
  logic [6:0]  sequence_start;
  logic [6:0]  sequence_next;
  logic [31:0] keystream;
  logic        apply;

  assign sequence_start = (aligned_index == SCRAMBLER_START) ? 7'h7f : scrambler_state;

  always_comb begin
    sequence_next = sequence_start;
    for (int i = 31; i >= 0; i--) begin
      keystream[i] = sequence_next[6];
      sequence_next = {sequence_next[5:0], sequence_next[6] ^ sequence_next[5]};
    end
  end

  // row 0 overhead is sent in clear
  assign apply = descramble_en && (aligned_index >= SCRAMBLER_START);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_state <= 7'h7f;
    end else if (aligned_valid) begin
      scrambler_state <= sequence_next;
    end
  end

  // The data register loads in every cycle because the keystream moves on
  // after a valid word, so its value in a gap differs from the last word.
  // The position and frame flags change only on valid words.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_frame_start <= 1'b0;
      word_count_start <= 1'b0;
    end else begin
      word_valid <= aligned_valid;
      word_data <= aligned_data ^ (keystream & {32{apply}});
      word_frame_start <= aligned_valid && aligned_in_frame && (aligned_index == 14'd0);
      word_count_start <= aligned_valid && (aligned_index == 14'd0);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      word_group <= '0;
      word_section_overhead <= 1'b0;
      in_frame <= 1'b0;
    end else if (aligned_valid) begin
      word_index <= aligned_index;
      word_group <= aligned_group;
      word_section_overhead <= aligned_section_overhead;
      in_frame <= aligned_in_frame;
    end
  end

endmodule
