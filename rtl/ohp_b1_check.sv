// Section BIP-8 (B1) check
module ohp_b1_check (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        aligned_valid,
  input  logic [31:0] aligned_data,
  input  logic [13:0] aligned_index,
  input  logic        aligned_in_frame,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [13:0] word_index,
  input  logic        in_frame,
  output logic        b1_valid,
  output logic [3:0]  b1_errors
);

  localparam logic [13:0] B1_WORD = 14'd1080;

  // parity of the scrambled frame
  // Each word is folded to one byte before it enters the accumulator, which
  // gives the same BIP-8 with a quarter of the registers. A frame counts as
  // complete only when every word from word 0 on was received in frame. Both
  // flags drop on any word out of frame, so the partial frame after a lock is
  // never checked.
  logic       frame_start;
  logic [7:0] word_parity;
  logic [7:0] parity;
  logic       parity_complete;
  logic [7:0] parity_previous;
  logic       previous_complete;

  assign frame_start = aligned_valid && aligned_in_frame && (aligned_index == 14'd0);
  assign word_parity = aligned_data[31:24] ^ aligned_data[23:16] ^ aligned_data[15:8] ^ aligned_data[7:0];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
      parity_complete <= 1'b0;
      parity_previous <= '0;
      previous_complete <= 1'b0;
    end else if (frame_start) begin
      parity <= word_parity;
      parity_complete <= 1'b1;
      parity_previous <= parity;
      previous_complete <= parity_complete;
    end else if (aligned_valid) begin
      parity <= parity ^ word_parity;
      if (!aligned_in_frame) begin
        parity_complete <= 1'b0;
        previous_complete <= 1'b0;
      end
    end
  end

  // compare with the descrambled B1
  // The difference is read only behind compare, so it loads at the B1 word.
  logic       compare_next;
  logic       compare;
  logic [7:0] difference;

  assign compare_next = word_valid && in_frame && (word_index == B1_WORD) && previous_complete;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= compare_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else if (compare_next) begin
      difference <= parity_previous ^ word_data[31:24];
    end
  end

  // error count
  logic [3:0] difference_bits;

  always_comb begin
    difference_bits = '0;
    for (int i = 0; i < 8; i++) begin
      difference_bits = difference_bits + {3'd0, difference[i]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b1_errors <= '0;
    end else begin
      b1_valid <= compare;
      b1_errors <= compare ? difference_bits : 4'd0;
    end
  end

endmodule
