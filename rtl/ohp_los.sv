// Loss of signal. A good word is a valid word that is not all zero. LOS is set
// when the receive register has held no good word for 10,000 edges in a row
// and is cleared by two framing patterns found in a row.
module ohp_los (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        pattern_found,
  input  logic        pattern_missed,
  output logic        los,
  output logic        los_next,
  output logic        los_declared
);

  localparam logic [13:0] QUIET_LIMIT = 14'd10000;

  // quiet time
  // The count holds the number of words without a good one that came before
  // the word in the receive register, so the set decision looks at that word
  // directly and LOS rises at the edge after the 10,000th quiet word.
  logic        good_word;
  logic [13:0] quiet_count;
  logic        los_set;

  assign good_word = rx_valid && (rx_data != 32'd0);
  assign los_set = !good_word && (quiet_count == (QUIET_LIMIT - 14'd1));

  // A good word clears the count only if it is not zero already, so that
  // the count is not clocked on every word of a live line.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (good_word) begin
      if (quiet_count != '0) begin
        quiet_count <= '0;
      end
    end else if (quiet_count != QUIET_LIMIT) begin
      quiet_count <= quiet_count + 14'd1;
    end
  end

  // framing patterns in a row
  logic found_once;
  logic los_clear;

  assign los_clear = los && pattern_found && found_once;
  assign los_next = los_set || (los && !los_clear);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      found_once <= 1'b0;
      los <= 1'b1;
      los_declared <= 1'b0;
    end else begin
      los <= los_next;
      los_declared <= los_set && !los;

      if (los_set || pattern_missed) begin
        found_once <= 1'b0;
      end else if (pattern_found) begin
        found_once <= 1'b1;
      end
    end
  end

endmodule
