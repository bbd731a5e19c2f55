// A1/A2 framer of one OC-48 line. The window of the last two valid words is
// searched at all 32 bit offsets for the A1/A2 boundary (F6F62828), on every
// word while out of frame and only around the expected position in frame.
// While out of frame the state machine takes the first hit, checks the same
// offset one frame later and then checks it in every frame. The barrel shifter
// aligns the words with the offset that the state machine holds.
module ohp_framer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [4:0]  lof_set,
  input  logic [4:0]  lof_clear,
  output logic        aligned_valid,
  output logic [31:0] aligned_data,
  output logic [13:0] aligned_index,
  output logic [3:0]  aligned_group,
  output logic        aligned_section_overhead,
  output logic        aligned_in_frame,
  output logic        oof,
  output logic        lof,
  output logic        lof_next,
  output logic [4:0]  frame_offset,
  output logic        oof_declared,
  output logic        lof_declared,
  output logic        pattern_found,
  output logic        pattern_missed
);

  localparam logic [31:0] FRAMING_PATTERN = 32'hf6f62828;
  localparam logic [13:0] LAST_WORD = 14'd9719;
  localparam logic [10:0] LAST_COLUMN = 11'd1079;
  localparam logic [3:0]  LAST_ROW = 4'd8;
  localparam logic [3:0]  LAST_GROUP = 4'd11;
  localparam logic [10:0] TOH_COLUMNS = 11'd36;
  localparam logic [3:0]  SECTION_ROWS = 4'd3;

  typedef enum logic [1:0] {
    SEARCH,
    CONFIRM,
    IN_FRAME
  } frame_state_t;

  // search window
  logic [31:0] previous_word;
  logic [63:0] window;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
    end else if (rx_valid) begin
      previous_word <= rx_data;
    end
  end

  assign window = {previous_word, rx_data};

  // hit vector
  // The hits of a word are read two edges later. In frame they matter only to
  // the pattern check at word count 10 or 11 and to a search that starts when
  // that check drops the frame, so word counts 8 to 11 cover them. Elsewhere
  // the comparators see a zero window and the hit vector keeps its value,
  // which nothing reads before the search opens again.
  logic [31:0] hit_now;
  logic [31:0] hit_vector;
  logic        search_active;
  logic [63:0] search_window;
  logic        search_valid;
  frame_state_t state;
  logic [13:0]  word_count;

  assign search_active = (state != IN_FRAME) || (word_count[13:2] == 12'd2);
  assign search_window = search_active ? window : '0;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      hit_now[p] = rx_valid && (search_window[p +: 32] == FRAMING_PATTERN);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hit_vector <= '0;
    end else if (search_active) begin
      hit_vector <= hit_now;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= rx_valid;
    end
  end

  // hit encoder
  // A hit in window bits p+31 to p puts the last bit of word 12 at bit p-16,
  // which falls in the next window when p is below 16. The shift (the window
  // bit at which aligned words end) is therefore p with bit 4 inverted, and
  // the same map gives the position where a shift expects its pattern.
  logic        any_hit;
  logic [4:0]  first_hit;
  logic [4:0]  shift_amount;
  logic [4:0]  expected_position;
  logic        encoded_valid;
  logic [31:0] encoded_word;
  logic        encoded_found;
  logic [4:0]  encoded_position;
  logic        encoded_expected;

  always_comb begin
    any_hit = |hit_vector;
    first_hit = '0;
    for (int p = 31; p >= 0; p--) begin
      if (hit_vector[p]) begin
        first_hit = p[4:0];
      end
    end
  end

  assign expected_position = {~shift_amount[4], shift_amount[3:0]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      encoded_valid <= 1'b0;
      encoded_found <= 1'b0;
      encoded_position <= '0;
      encoded_expected <= 1'b0;
    end else begin
      encoded_valid <= search_valid;
      encoded_found <= any_hit;
      encoded_position <= first_hit;
      encoded_expected <= hit_vector[expected_position];
    end
  end

  // data pipe
  // Whenever search_valid is high, previous_word holds the receive word of the
  // edge before, so the data pipe takes its word from there.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      encoded_word <= '0;
    end else if (search_valid) begin
      encoded_word <= previous_word;
    end
  end

  // frame state
  frame_state_t state_next;
  logic [1:0]   missed_count;
  logic [10:0]  column_count;
  logic [3:0]   row_count;
  logic [3:0]   group_count;
  logic         check_point;
  logic         take_hit;
  logic         check_good;
  logic         check_bad;
  logic         oof_next;
  logic [13:0]  hit_index;

  // The pattern check falls on word 12 for shifts 0 to 15 and on word 11 for
  // shifts 16 to 31, so it is due when the held word is one before that.
  assign check_point = encoded_valid && (word_count == (shift_amount[4] ? 14'd10 : 14'd11));
  assign take_hit = encoded_valid && encoded_found && (state == SEARCH);
  assign check_good = check_point && (state != SEARCH) && encoded_expected;
  assign check_bad = check_point && (state != SEARCH) && !encoded_expected;
  assign hit_index = encoded_position[4] ? 14'd12 : 14'd11;

  always_comb begin
    state_next = state;
    case (state)
      SEARCH: begin
        if (take_hit) begin
          state_next = CONFIRM;
        end
      end
      CONFIRM: begin
        if (check_good) begin
          state_next = IN_FRAME;
        end else if (check_bad) begin
          state_next = SEARCH;
        end
      end
      IN_FRAME: begin
        if (check_bad && (missed_count == 2'd3)) begin
          state_next = SEARCH;
        end
      end
      default: begin
        state_next = SEARCH;
      end
    endcase
  end

  assign oof_next = (state_next != IN_FRAME);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      oof <= 1'b1;
      missed_count <= '0;
      shift_amount <= '0;
      frame_offset <= '0;
      oof_declared <= 1'b0;
      pattern_found <= 1'b0;
      pattern_missed <= 1'b0;
    end else begin
      state <= state_next;
      oof <= oof_next;
      oof_declared <= !oof && oof_next;
      pattern_found <= take_hit || check_good;
      pattern_missed <= check_bad;

      // The offset is where a word starts in a receive word, counted from the
      // first bit, which is 32 minus the shift.
      if (take_hit) begin
        shift_amount <= {~encoded_position[4], encoded_position[3:0]};
        frame_offset <= 5'd0 - {~encoded_position[4], encoded_position[3:0]};
      end

      if (check_good || (state != IN_FRAME)) begin
        missed_count <= '0;
      end else if (check_bad) begin
        missed_count <= missed_count + 2'd1;
      end
    end
  end

  // word position
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      column_count <= '0;
      row_count <= '0;
      group_count <= '0;
    end else if (take_hit) begin
      word_count <= hit_index;
      column_count <= hit_index[10:0];
      row_count <= '0;
      group_count <= encoded_position[4] ? 4'd0 : LAST_GROUP;
    end else if (encoded_valid) begin
      if (word_count == LAST_WORD) begin
        word_count <= '0;
      end else begin
        word_count <= word_count + 14'd1;
      end

      if (column_count == LAST_COLUMN) begin
        column_count <= '0;
        if (row_count == LAST_ROW) begin
          row_count <= '0;
        end else begin
          row_count <= row_count + 4'd1;
        end
      end else begin
        column_count <= column_count + 11'd1;
      end

      if (group_count == LAST_GROUP) begin
        group_count <= '0;
      end else begin
        group_count <= group_count + 4'd1;
      end
    end
  end

  // LOF integration
  // Whole frames of valid words are counted from the last change between OOF
  // and in frame, so an OOF that ends early restarts the count.
  logic [13:0] lof_words;
  logic [4:0]  lof_frames;
  logic [4:0]  lof_limit;
  logic        lof_restart;
  logic        lof_counting;
  logic        lof_frame_done;
  logic        lof_toggle;

  // The restart only selects the reset value at the end, to keep the state
  // decode out of the counter's carry path.
  assign lof_limit = oof ? lof_set : lof_clear;
  assign lof_restart = (oof_next != oof);
  assign lof_counting = encoded_valid && (oof != lof);
  assign lof_frame_done = lof_counting && (lof_words == LAST_WORD);
  assign lof_toggle = lof_frame_done && !lof_restart && ((lof_frames + 5'd1) >= lof_limit);
  assign lof_next = lof ^ lof_toggle;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lof <= 1'b1;
      lof_declared <= 1'b0;
      lof_words <= '0;
      lof_frames <= '0;
    end else begin
      lof <= lof_next;
      lof_declared <= !lof && lof_next;

      if (lof_restart || lof_toggle) begin
        lof_words <= '0;
        lof_frames <= '0;
      end else if (lof_frame_done) begin
        lof_words <= '0;
        lof_frames <= lof_frames + 5'd1;
      end else if (lof_counting) begin
        lof_words <= lof_words + 14'd1;
      end
    end
  end

  // alignment window
  logic [31:0] shift_current;
  logic [31:0] shift_previous;
  logic        shift_valid;
  logic [63:0] shift_window;
  logic [31:0] shifted;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      shift_current <= '0;
      shift_previous <= '0;
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= encoded_valid;
      if (encoded_valid) begin
        shift_current <= encoded_word;
        shift_previous <= shift_current;
      end
    end
  end

  assign shift_window = {shift_previous, shift_current};
  assign shifted = 32'(shift_window >> shift_amount);

  // aligned word
  // The shifter's inputs, the word position and the state change only at
  // edges where encoded_valid is high, so loading on shift_valid gives the
  // same outputs in every cycle.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      aligned_data <= '0;
      aligned_index <= '0;
      aligned_group <= '0;
      aligned_section_overhead <= 1'b0;
      aligned_in_frame <= 1'b0;
    end else if (shift_valid) begin
      aligned_data <= shifted;
      aligned_index <= word_count;
      aligned_group <= group_count;
      aligned_section_overhead <= (row_count < SECTION_ROWS) && (column_count < TOH_COLUMNS);
      aligned_in_frame <= (state == IN_FRAME);
    end
  end

endmodule
