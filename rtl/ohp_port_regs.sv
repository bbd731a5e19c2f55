// Port register slice on the cfg bus.
// A request is captured at the pins, decoded in the next cycle and answered
// two edges after capture, when writes also take effect. Reads of the SRAM
// windows go to the DCC unit instead and are answered when its data
// returns, three or four edges after capture.

module ohp_port_regs (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        los,
  input  logic        lof,
  input  logic        oof,
  input  logic        ais_l,
  input  logic        rdi_l,
  input  logic        k_valid,
  input  logic [4:0]  frame_offset,
  input  logic [7:0]  k1,
  input  logic [7:0]  k2,
  input  logic [3:0]  s1,
  input  logic [7:0]  m1_last,

  output logic        descramble_en,
  output logic [4:0]  lof_set,
  output logic [4:0]  lof_clear,

  input  logic [7:0]  section_write_pointer,
  input  logic [7:0]  section_read_pointer,
  input  logic        section_overflow,
  input  logic [7:0]  line_write_pointer,
  input  logic [7:0]  line_read_pointer,
  input  logic        line_overflow,
  output logic        section_pointer_write,
  output logic        line_pointer_write,
  output logic [7:0]  pointer_wdata,
  output logic        overflow_clear,

  output logic        window_read,
  output logic        window_line,
  output logic [7:0]  window_addr,
  input  logic        window_valid,
  input  logic [31:0] window_data,

  input  logic        bist_done,
  input  logic        bist_section_fail,
  input  logic        bist_line_fail,

  input  logic        any_ais_p,
  input  logic        any_lop_p,
  input  logic        any_lop_c,

  output logic [5:0]  sts_rd_index,
  input  logic [12:0] sts_rd_data
);

  localparam logic [7:0] STATUS_ADDR = 8'h00;
  localparam logic [7:0] STICKY_ADDR = 8'h01;
  localparam logic [7:0] OVERHEAD_ADDR = 8'h02;
  localparam logic [7:0] CONFIG_ADDR = 8'h03;
  localparam logic [7:0] DCC_SECTION_ADDR = 8'h04;
  localparam logic [7:0] DCC_LINE_ADDR = 8'h05;
  localparam logic [7:0] BIST_ADDR = 8'h06;
  localparam logic [7:0] POINTERS_ADDR = 8'h07;

  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [20:0] request_wdata;

  logic        register_space;
  logic        window_space;
  logic        sts_space;
  logic [31:0] register_value;

  logic        reply_pending;
  logic        sts_selected;
  logic [31:0] read_value;
  logic        config_write;
  logic        sticky_write;

  logic [4:0]  status;
  logic [4:0]  status_previous;
  logic [4:0]  sticky;

  // Request capture
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 10'd0;
      request_wdata <= 21'd0;
    end else begin
      request <= cfg_req;
      if (cfg_req) begin
        request_write <= cfg_write;
        request_addr <= cfg_addr;
        request_wdata <= cfg_wdata[20:0];
      end
    end
  end

  // Decode
  assign register_space = request_addr[9:8] == 2'b00;
  assign window_space = (request_addr[9:8] == 2'b01) || (request_addr[9:8] == 2'b10);
  assign sts_space = register_space && (request_addr[7:6] == 2'b01) && (request_addr[5:4] != 2'b11);

  assign window_read = request && !request_write && window_space;
  assign window_line = request_addr[9];
  assign window_addr = request_addr[7:0];

  assign sts_rd_index = request_addr[5:0];

  always_comb begin
    register_value = 32'd0;
    if (register_space) begin
      case (request_addr[7:0])
        STATUS_ADDR:      register_value = {19'd0, frame_offset, 2'd0, k_valid, rdi_l, ais_l, oof, lof, los};
        STICKY_ADDR:      register_value = {27'd0, sticky};
        OVERHEAD_ADDR:    register_value = {m1_last, 4'd0, s1, k2, k1};
        CONFIG_ADDR:      register_value = {11'd0, lof_clear, 3'd0, lof_set, 7'd0, descramble_en};
        DCC_SECTION_ADDR: register_value = {15'd0, section_overflow, section_read_pointer, section_write_pointer};
        DCC_LINE_ADDR:    register_value = {15'd0, line_overflow, line_read_pointer, line_write_pointer};
        BIST_ADDR:        register_value = {29'd0, bist_line_fail, bist_section_fail, bist_done};
        POINTERS_ADDR:    register_value = {29'd0, any_lop_c, any_lop_p, any_ais_p};
        default:          register_value = 32'd0;
      endcase
    end
  end

  // Decoded stage
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reply_pending <= 1'b0;
      sts_selected <= 1'b0;
      read_value <= 32'd0;
      config_write <= 1'b0;
      sticky_write <= 1'b0;
      section_pointer_write <= 1'b0;
      line_pointer_write <= 1'b0;
    end else begin
      reply_pending <= request && !window_read;
      sts_selected <= request && !request_write && sts_space;
      if (request) begin
        read_value <= request_write ? 32'd0 : register_value;
      end
      config_write <= request && request_write && register_space && (request_addr[7:0] == CONFIG_ADDR);
      sticky_write <= request && request_write && register_space && (request_addr[7:0] == STICKY_ADDR);
      section_pointer_write <= request && request_write && register_space && (request_addr[7:0] == DCC_SECTION_ADDR);
      line_pointer_write <= request && request_write && register_space && (request_addr[7:0] == DCC_LINE_ADDR);
    end
  end

  assign pointer_wdata = request_wdata[15:8];
  assign overflow_clear = request_wdata[16];

  // Reply
  // cfg_rdata is non-zero only in the cycle of an acknowledge, so between
  // replies it holds zero and needs no load.
  logic reply_load;

  assign reply_load = reply_pending || window_valid || cfg_ack;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= reply_pending || window_valid;
      if (reply_load) begin
        if (sts_selected) begin
          cfg_rdata <= {19'd0, sts_rd_data};
        end else if (reply_pending) begin
          cfg_rdata <= read_value;
        end else if (window_valid) begin
          cfg_rdata <= window_data;
        end else begin
          cfg_rdata <= 32'd0;
        end
      end
    end
  end

  // Configuration
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      descramble_en <= 1'b1;
      lof_set <= 5'd24;
      lof_clear <= 5'd24;
    end else if (config_write) begin
      descramble_en <= request_wdata[0];
      lof_set <= request_wdata[12:8];
      lof_clear <= request_wdata[20:16];
    end
  end

  // Sticky defects
  // A change seen in the same cycle as a clear wins, so no edge is lost.
  assign status = {rdi_l, ais_l, oof, lof, los};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      status_previous <= 5'b00111;
      sticky <= 5'd0;
    end else begin
      status_previous <= status;
      if (sticky_write) begin
        sticky <= (sticky & ~request_wdata[4:0]) | (status ^ status_previous);
      end else begin
        sticky <= sticky | (status ^ status_previous);
      end
    end
  end

endmodule
