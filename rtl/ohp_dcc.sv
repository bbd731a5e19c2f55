// Section and line DCC capture into the two partition SRAMs.
// D1 to D3 are packed two bytes to a 16-bit word and D4 to D12 four bytes
// to a 32-bit word, first byte on top, and each SRAM is a circular buffer
// with a hardware write pointer and a software read pointer. A word that
// finds its buffer full is dropped, which sets the sticky overflow flag and
// reports every lost byte to the counters. Register reads of the SRAM
// windows share the functional port, and a capture write always goes first.

module ohp_dcc (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        mbist_en,

  input  logic        word_valid,
  input  logic [7:0]  word_lane0,
  input  logic [13:0] word_index,
  input  logic        in_frame,

  input  logic        section_pointer_write,
  input  logic        line_pointer_write,
  input  logic [7:0]  pointer_wdata,
  input  logic        overflow_clear,
  output logic [7:0]  section_write_pointer,
  output logic [7:0]  section_read_pointer,
  output logic        section_overflow,
  output logic [7:0]  line_write_pointer,
  output logic [7:0]  line_read_pointer,
  output logic        line_overflow,

  input  logic        window_read,
  input  logic        window_line,
  input  logic [7:0]  window_addr,
  output logic        window_valid,
  output logic [31:0] window_data,

  output logic        dcc_section_lost,
  output logic        dcc_line_lost,
  output logic [1:0]  dcc_overflow,

  output logic        section_men,
  output logic        section_wen,
  output logic        section_ren,
  output logic [7:0]  section_addr,
  output logic [15:0] section_din,
  input  logic [15:0] section_dout,
  output logic        line_men,
  output logic        line_wen,
  output logic        line_ren,
  output logic [7:0]  line_addr,
  output logic [31:0] line_din,
  input  logic [31:0] line_dout
);

  localparam logic [13:0] D1_WORD = 14'd2160;
  localparam logic [13:0] D2_WORD = 14'd2172;
  localparam logic [13:0] D3_WORD = 14'd2184;
  localparam logic [13:0] D4_WORD = 14'd5400;
  localparam logic [13:0] D5_WORD = 14'd5412;
  localparam logic [13:0] D6_WORD = 14'd5424;
  localparam logic [13:0] D7_WORD = 14'd6480;
  localparam logic [13:0] D8_WORD = 14'd6492;
  localparam logic [13:0] D9_WORD = 14'd6504;
  localparam logic [13:0] D10_WORD = 14'd7560;
  localparam logic [13:0] D11_WORD = 14'd7572;
  localparam logic [13:0] D12_WORD = 14'd7584;

  logic       capture_enable;
  logic       section_slot;
  logic       line_slot;
  logic       section_tap;
  logic       line_tap;
  logic [7:0] tap_byte;

  logic        section_half;
  logic [7:0]  section_first;
  logic        section_word_valid;
  logic [15:0] section_word;
  logic [1:0]  line_bytes;
  logic [23:0] line_first;
  logic        line_word_valid;
  logic [31:0] line_word;

  logic        section_full;
  logic        line_full;
  logic        section_accept;
  logic        line_accept;
  logic        section_commit;
  logic [7:0]  section_commit_addr;
  logic [15:0] section_commit_data;
  logic        line_commit;
  logic [7:0]  line_commit_addr;
  logic [31:0] line_commit_data;

  logic [1:0]  section_lost_pending;
  logic [2:0]  line_lost_pending;

  logic        section_read_request;
  logic        line_read_request;
  logic        section_read_pending;
  logic        line_read_pending;
  logic        section_read_go;
  logic        line_read_go;
  logic        section_read_issued;
  logic        line_read_issued;
  logic        read_blanked;
  logic        section_data_valid;
  logic        line_data_valid;
  logic        data_blanked;
  logic [15:0] section_data;
  logic [31:0] line_data;

  // Overhead byte taps
  assign capture_enable = word_valid && in_frame && !mbist_en;

  assign section_slot = (word_index == D1_WORD)
                     || (word_index == D2_WORD)
                     || (word_index == D3_WORD);

  assign line_slot = (word_index == D4_WORD)
                  || (word_index == D5_WORD)
                  || (word_index == D6_WORD)
                  || (word_index == D7_WORD)
                  || (word_index == D8_WORD)
                  || (word_index == D9_WORD)
                  || (word_index == D10_WORD)
                  || (word_index == D11_WORD)
                  || (word_index == D12_WORD);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      section_tap <= 1'b0;
      line_tap <= 1'b0;
      tap_byte <= 8'd0;
    end else begin
      section_tap <= capture_enable && section_slot;
      line_tap <= capture_enable && line_slot;
      if (section_slot || line_slot) begin
        tap_byte <= word_lane0;
      end
    end
  end

  // Byte packing
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      section_half <= 1'b0;
      section_first <= 8'd0;
      section_word_valid <= 1'b0;
      section_word <= 16'd0;
    end else begin
      section_word_valid <= section_tap && section_half;
      if (section_tap) begin
        section_half <= !section_half;
        section_first <= tap_byte;
        section_word <= {section_first, tap_byte};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      line_bytes <= 2'd0;
      line_first <= 24'd0;
      line_word_valid <= 1'b0;
      line_word <= 32'd0;
    end else begin
      line_word_valid <= line_tap && (line_bytes == 2'd3);
      if (line_tap) begin
        line_bytes <= line_bytes + 2'd1;
        line_first <= {line_first[15:0], tap_byte};
        line_word <= {line_first, tap_byte};
      end
    end
  end

  // Buffer state
  // One slot always stays empty, so equal pointers mean an empty buffer.
  assign section_full = (section_write_pointer + 8'd1) == section_read_pointer;
  assign line_full = (line_write_pointer + 8'd1) == line_read_pointer;
  assign section_accept = section_word_valid && !section_full && !mbist_en;
  assign line_accept = line_word_valid && !line_full && !mbist_en;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      section_commit <= 1'b0;
      section_commit_addr <= 8'd0;
      section_commit_data <= 16'd0;
      section_write_pointer <= 8'd0;
      section_read_pointer <= 8'd0;
      section_overflow <= 1'b0;
      section_lost_pending <= 2'd0;
      dcc_section_lost <= 1'b0;
      dcc_overflow[0] <= 1'b0;
    end else begin
      // The commit address and data are loaded only for a write, since the
      // macro ignores them at any other time.
      section_commit <= section_accept;
      if (section_accept) begin
        section_commit_addr <= section_write_pointer;
        section_commit_data <= section_word;
        section_write_pointer <= section_write_pointer + 8'd1;
      end

      if (section_pointer_write) begin
        section_read_pointer <= pointer_wdata;
      end

      dcc_overflow[0] <= section_word_valid && section_full && !section_overflow;
      if (section_word_valid && section_full) begin
        section_overflow <= 1'b1;
      end else if (section_pointer_write && overflow_clear) begin
        section_overflow <= 1'b0;
      end

      dcc_section_lost <= section_lost_pending != 2'd0;
      if (section_word_valid && section_full) begin
        section_lost_pending <= 2'd2;
      end else if (section_lost_pending != 2'd0) begin
        section_lost_pending <= section_lost_pending - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      line_commit <= 1'b0;
      line_commit_addr <= 8'd0;
      line_commit_data <= 32'd0;
      line_write_pointer <= 8'd0;
      line_read_pointer <= 8'd0;
      line_overflow <= 1'b0;
      line_lost_pending <= 3'd0;
      dcc_line_lost <= 1'b0;
      dcc_overflow[1] <= 1'b0;
    end else begin
      line_commit <= line_accept;
      if (line_accept) begin
        line_commit_addr <= line_write_pointer;
        line_commit_data <= line_word;
        line_write_pointer <= line_write_pointer + 8'd1;
      end

      if (line_pointer_write) begin
        line_read_pointer <= pointer_wdata;
      end

      dcc_overflow[1] <= line_word_valid && line_full && !line_overflow;
      if (line_word_valid && line_full) begin
        line_overflow <= 1'b1;
      end else if (line_pointer_write && overflow_clear) begin
        line_overflow <= 1'b0;
      end

      dcc_line_lost <= line_lost_pending != 3'd0;
      if (line_word_valid && line_full) begin
        line_lost_pending <= 3'd4;
      end else if (line_lost_pending != 3'd0) begin
        line_lost_pending <= line_lost_pending - 3'd1;
      end
    end
  end

  // Functional port arbitration
  // The window address is held by the register slice until the next
  // request, so a read deferred by a capture write can still use it.
  assign section_read_request = window_read && !window_line;
  assign line_read_request = window_read && window_line;
  assign section_read_go = (section_read_request || section_read_pending) && !section_commit;
  assign line_read_go = (line_read_request || line_read_pending) && !line_commit;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      section_read_pending <= 1'b0;
      line_read_pending <= 1'b0;
    end else begin
      section_read_pending <= (section_read_request || section_read_pending) && section_commit;
      line_read_pending <= (line_read_request || line_read_pending) && line_commit;
    end
  end

  assign section_men = (section_commit || section_read_go) && !mbist_en;
  assign section_wen = section_commit;
  assign section_ren = section_read_go;
  assign section_addr = section_commit ? section_commit_addr : window_addr;
  assign section_din = section_commit_data;

  assign line_men = (line_commit || line_read_go) && !mbist_en;
  assign line_wen = line_commit;
  assign line_ren = line_read_go;
  assign line_addr = line_commit ? line_commit_addr : window_addr;
  assign line_din = line_commit_data;

  // Window read data
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      section_read_issued <= 1'b0;
      line_read_issued <= 1'b0;
      read_blanked <= 1'b0;
      section_data_valid <= 1'b0;
      line_data_valid <= 1'b0;
      data_blanked <= 1'b0;
    end else begin
      section_read_issued <= section_read_go;
      line_read_issued <= line_read_go;
      read_blanked <= mbist_en;
      section_data_valid <= section_read_issued;
      line_data_valid <= line_read_issued;
      data_blanked <= read_blanked;
    end
  end

  // Read data is registered at the macros before any logic, and only in the
  // cycle that a window read returns.
  always_ff @(posedge clk_core) begin
    if (section_read_issued) begin
      section_data <= section_dout;
    end
    if (line_read_issued) begin
      line_data <= line_dout;
    end
  end

  assign window_valid = section_data_valid || line_data_valid;

  always_comb begin
    if (data_blanked) begin
      window_data = 32'd0;
    end else if (line_data_valid) begin
      window_data = line_data;
    end else if (section_data_valid) begin
      window_data = {16'd0, section_data};
    end else begin
      window_data = 32'd0;
    end
  end

endmodule
