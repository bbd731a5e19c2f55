// Register file on clk_core and the address decode of the APB space.
// A request from the bridge is decoded in the cycle after it arrives. Top
// registers answer one cycle later. Counter and log windows go to their
// SRAM engines, and port regions to the port's cfg bus, each answered when
// the data returns. Errors (unlisted addresses, ports in reset or clamped,
// SRAM windows in BIST mode, a port that does not answer) are decided here
// and answered at once.

module ohp_regs (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              mbist_en,

  input  logic              req,
  input  logic              write,
  input  logic [15:0]       addr,
  input  logic [31:0]       wdata,
  output logic              ack,
  output logic [31:0]       rdata,
  output logic              slverr,
  output logic              irq_core,

  output logic [3:0]        port_soft_reset,
  output logic [3:0]        port_enable,

  output logic [3:0]        cfg_req,
  output logic [3:0]        cfg_write,
  output logic [3:0][9:0]   cfg_addr,
  output logic [3:0][31:0]  cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0][31:0]  cfg_rdata,

  input  logic [3:0][4:0]   port_defects,

  output logic              tick,
  output logic [31:0]       aps_cfg0,
  output logic [31:0]       aps_cfg1,
  output logic [31:0]       aps_cmd0,
  output logic [31:0]       aps_cmd1,
  output logic [1:0]        aps_cmd_write,
  output logic [31:0]       aps_timer0,
  output logic [31:0]       aps_timer1,
  input  logic [31:0]       aps_status0,
  input  logic [31:0]       aps_status1,
  input  logic [1:0]        aps_group_change,

  output logic [3:0][15:0]  ber_window,
  output logic [3:0][15:0]  ber_sf_set,
  output logic [3:0][15:0]  ber_sf_clear,
  output logic [3:0][15:0]  ber_sd_set,
  output logic [3:0][15:0]  ber_sd_clear,
  output logic [3:0]        ber_restart,
  input  logic [3:0]        ber_sf,
  input  logic [3:0]        ber_sd,
  input  logic [3:0][19:0]  ber_count,
  input  logic [3:0]        ber_change,

  output logic              mbist_start,
  input  logic [21:0]       mbist_status,
  input  logic              mbist_finished,

  output logic              pm_req,
  output logic              pm_write,
  output logic [7:0]        pm_addr,
  output logic [31:0]       pm_wdata,
  input  logic              pm_ack,
  input  logic [31:0]       pm_rdata,

  output logic              log_req,
  output logic [7:0]        log_addr,
  input  logic              log_ack,
  input  logic [31:0]       log_rdata,
  output logic              log_pointer_write,
  output logic [7:0]        log_pointer_wdata,
  output logic              log_overflow_clear,
  input  logic [7:0]        log_write_pointer,
  input  logic [7:0]        log_read_pointer,
  input  logic              log_overflow,
  input  logic              log_empty,
  input  logic              log_overflow_event,

  output logic [15:0]       timestamp
);

  localparam logic [31:0] ID_VALUE = 32'h4f485031;
  localparam logic [19:0] TICK_RESET = 20'hfffff;
  localparam logic [15:0] WINDOW_RESET = 16'd8000;
  localparam int          TOP_WORDS = 34;
  localparam logic [4:0]  CFG_TIMEOUT = 5'd16;
  localparam logic [4:0]  DEFECTS_RESET = 5'b00111;

  // Top register word numbers
  localparam logic [5:0] ID_WORD = 6'd0;
  localparam logic [5:0] PORT_CTRL_WORD = 6'd1;
  localparam logic [5:0] IRQ_STATUS_WORD = 6'd2;
  localparam logic [5:0] IRQ_ENABLE_WORD = 6'd3;
  localparam logic [5:0] MBIST_CTRL_WORD = 6'd4;
  localparam logic [5:0] MBIST_STATUS_WORD = 6'd5;
  localparam logic [5:0] TIMESTAMP_WORD = 6'd6;
  localparam logic [5:0] TICK_WORD = 6'd7;
  localparam logic [5:0] APS_CFG0_WORD = 6'd8;
  localparam logic [5:0] APS_CFG1_WORD = 6'd9;
  localparam logic [5:0] APS_CMD0_WORD = 6'd10;
  localparam logic [5:0] APS_CMD1_WORD = 6'd11;
  localparam logic [5:0] APS_STATUS0_WORD = 6'd12;
  localparam logic [5:0] APS_STATUS1_WORD = 6'd13;
  localparam logic [5:0] APS_TIMER0_WORD = 6'd14;
  localparam logic [5:0] APS_TIMER1_WORD = 6'd15;
  localparam logic [5:0] LOG_READ_WORD = 6'd32;
  localparam logic [5:0] LOG_STATUS_WORD = 6'd33;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    WAIT_PM,
    WAIT_LOG,
    PORT_ISSUE,
    PORT_WAIT,
    REPLY
  } state_t;

  state_t      state;

  logic        top_space;
  logic        pm_space;
  logic        log_space;
  logic        port_space;
  logic        top_listed;
  logic        aligned;
  logic        port_window;
  logic        port_invalid;
  logic [1:0]  port_select;
  logic [5:0]  word;

  logic        access_write;
  logic        access_top;
  logic        access_pm;
  logic        access_log;
  logic        access_port;
  logic        access_bad;
  logic        access_window;
  logic        access_port_invalid;
  logic [1:0]  access_port_select;
  logic [5:0]  access_word;
  logic [9:0]  access_cfg_addr;

  logic [3:0]  port_open;
  logic        access_error;
  logic        error_q;
  logic        top_write;
  logic [31:0] top_value;
  logic [31:0] top_value_q;

  logic [3:0][1:0] cfg_holdoff;
  logic [4:0]  cfg_timer;

  logic [1:0]  enable_high;
  logic [12:0] irq_status;
  logic [12:0] irq_enable;
  logic [12:0] irq_set;
  logic [3:0][4:0] defects_previous;
  logic [3:0]  defect_change;

  logic [19:0] tick_period;
  logic [19:0] tick_count;
  logic [9:0]  prescale;

  // Address map
  assign top_space = addr[15:10] == 6'b000000;
  assign pm_space = addr[15:10] == 6'b000001;
  assign log_space = addr[15:10] == 6'b000010;
  assign port_space = addr[15:14] == 2'b01;
  assign word = addr[7:2];
  assign top_listed = top_space && (addr[9:8] == 2'b00) && (word < 6'(TOP_WORDS));
  assign aligned = addr[1:0] == 2'b00;
  assign port_window = (addr[11:10] == 2'b01) || (addr[11:10] == 2'b10);
  assign port_invalid = addr[11:10] == 2'b11;
  assign port_select = addr[13:12];

  // Decoded access
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_top <= 1'b0;
      access_pm <= 1'b0;
      access_log <= 1'b0;
      access_port <= 1'b0;
      access_bad <= 1'b0;
      access_window <= 1'b0;
      access_port_invalid <= 1'b0;
      access_port_select <= 2'd0;
      access_word <= 6'd0;
      access_cfg_addr <= 10'd0;
    end else if (req) begin
      access_write <= write;
      access_top <= top_listed;
      access_pm <= pm_space;
      access_log <= log_space;
      access_port <= port_space;
      access_bad <= !aligned || !(top_listed || pm_space || log_space || port_space);
      access_window <= port_window;
      access_port_invalid <= port_invalid;
      access_port_select <= port_select;
      access_word <= word;
      access_cfg_addr <= addr[11:2];
    end
  end

  // A port takes requests only with its reset released and its clamp
  // open. Test mode ignores both bits, as the resets and clamps do.
  assign port_open = (~port_soft_reset & port_enable) | {4{test_mode}};

  always_comb begin
    access_error = 1'b0;
    if (access_bad) begin
      access_error = 1'b1;
    end
    if ((access_pm || access_log) && mbist_en) begin
      access_error = 1'b1;
    end
    if (access_log && access_write) begin
      access_error = 1'b1;
    end
    if (access_port && access_port_invalid) begin
      access_error = 1'b1;
    end
    if (access_port && !port_open[access_port_select]) begin
      access_error = 1'b1;
    end
    if (access_port && access_window && mbist_en) begin
      access_error = 1'b1;
    end
  end

  assign top_write = (state == SELECT) && access_top && access_write && !error_q;

  // Access sequencer
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      rdata <= 32'd0;
      slverr <= 1'b0;
      pm_req <= 1'b0;
      pm_write <= 1'b0;
      pm_addr <= 8'd0;
      pm_wdata <= 32'd0;
      log_req <= 1'b0;
      log_addr <= 8'd0;
      cfg_timer <= 5'd0;
      error_q <= 1'b0;
      top_value_q <= 32'd0;
    end else begin
      ack <= 1'b0;
      pm_req <= 1'b0;
      log_req <= 1'b0;
      case (state)
        IDLE: begin
          if (req) begin
            state <= DECODE;
          end
        end
        // The error decision and the top register mux take a cycle of
        // their own, because both gather bits from across the band.
        DECODE: begin
          error_q <= access_error;
          top_value_q <= top_value;
          state <= SELECT;
        end
        SELECT: begin
          if (error_q) begin
            rdata <= 32'd0;
            slverr <= 1'b1;
            state <= REPLY;
          end else if (access_top) begin
            rdata <= access_write ? 32'd0 : top_value_q;
            slverr <= 1'b0;
            state <= REPLY;
          end else if (access_pm) begin
            pm_req <= 1'b1;
            pm_write <= access_write;
            pm_addr <= access_cfg_addr[7:0];
            pm_wdata <= wdata;
            state <= WAIT_PM;
          end else if (access_log) begin
            log_req <= 1'b1;
            log_addr <= access_cfg_addr[7:0];
            state <= WAIT_LOG;
          end else begin
            state <= PORT_ISSUE;
          end
        end
        WAIT_PM: begin
          if (pm_ack) begin
            rdata <= access_write ? 32'd0 : pm_rdata;
            slverr <= 1'b0;
            state <= REPLY;
          end
        end
        WAIT_LOG: begin
          if (log_ack) begin
            rdata <= log_rdata;
            slverr <= 1'b0;
            state <= REPLY;
          end
        end
        PORT_ISSUE: begin
          cfg_timer <= 5'd0;
          if (cfg_holdoff[access_port_select] == 2'd0) begin
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          cfg_timer <= cfg_timer + 5'd1;
          if (cfg_ack[access_port_select]) begin
            rdata <= access_write ? 32'd0 : cfg_rdata[access_port_select];
            slverr <= 1'b0;
            state <= REPLY;
          end else if (cfg_timer == CFG_TIMEOUT) begin
            rdata <= 32'd0;
            slverr <= 1'b1;
            state <= REPLY;
          end
        end
        default: begin
          ack <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // Port register buses
  // Each port has its own request registers, placed near its pins. A
  // request is issued only after three quiet cycles on that port.
  for (genvar p = 0; p < 4; p++) begin : g_cfg
    logic issue;

    assign issue = (state == PORT_ISSUE) && (access_port_select == p) && (cfg_holdoff[p] == 2'd0);

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        cfg_req[p] <= 1'b0;
        cfg_write[p] <= 1'b0;
        cfg_addr[p] <= 10'd0;
        cfg_wdata[p] <= 32'd0;
        cfg_holdoff[p] <= 2'd0;
      end else begin
        cfg_req[p] <= issue;
        if (issue) begin
          cfg_write[p] <= access_write;
          cfg_addr[p] <= access_cfg_addr;
          cfg_wdata[p] <= wdata;
          cfg_holdoff[p] <= 2'd3;
        end else if (cfg_holdoff[p] != 2'd0) begin
          cfg_holdoff[p] <= cfg_holdoff[p] - 2'd1;
        end
      end
    end
  end

  // Port control
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port_soft_reset <= 4'd0;
      enable_high <= 2'd0;
    end else if (top_write && (access_word == PORT_CTRL_WORD)) begin
      port_soft_reset <= wdata[3:0];
      enable_high <= wdata[7:6];
    end
  end

  assign port_enable = {enable_high, 2'b11};

  // Interrupts
  for (genvar p = 0; p < 4; p++) begin : g_defect
    assign defect_change[p] = port_defects[p] != defects_previous[p];
  end

  // Reset to the defects of a port in reset, so that leaving reset raises
  // no interrupt.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      defects_previous <= {4{DEFECTS_RESET}};
    end else if (|defect_change) begin
      defects_previous <= port_defects;
    end
  end

  assign irq_set = {mbist_finished, log_overflow_event, !log_empty, ber_change, aps_group_change, defect_change};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 13'd0;
      irq_enable <= 13'd0;
      irq_core <= 1'b0;
    end else begin
      if (top_write && (access_word == IRQ_STATUS_WORD)) begin
        irq_status <= (irq_status & ~wdata[12:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (top_write && (access_word == IRQ_ENABLE_WORD)) begin
        irq_enable <= wdata[12:0];
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Timestamp in units of 1,024 cycles
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 10'd0;
      timestamp <= 16'd0;
    end else begin
      prescale <= prescale + 10'd1;
      if (prescale == 10'd1023) begin
        timestamp <= timestamp + 16'd1;
      end
    end
  end

  // APS timer tick
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tick_period <= TICK_RESET;
      tick_count <= TICK_RESET;
      tick <= 1'b0;
    end else begin
      tick <= tick_count == 20'd0;
      // A new period restarts the count, so it acts at once.
      if (top_write && (access_word == TICK_WORD)) begin
        tick_period <= wdata[19:0];
        tick_count <= wdata[19:0];
      end else if (tick_count == 20'd0) begin
        tick_count <= tick_period;
      end else begin
        tick_count <= tick_count - 20'd1;
      end
    end
  end

  // APS words
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      aps_cfg0 <= 32'd0;
      aps_cfg1 <= 32'd0;
      aps_cmd0 <= 32'd0;
      aps_cmd1 <= 32'd0;
      aps_timer0 <= 32'd0;
      aps_timer1 <= 32'd0;
      aps_cmd_write <= 2'd0;
    end else begin
      aps_cmd_write[0] <= top_write && (access_word == APS_CMD0_WORD);
      aps_cmd_write[1] <= top_write && (access_word == APS_CMD1_WORD);
      if (top_write && (access_word == APS_CFG0_WORD)) begin
        aps_cfg0 <= wdata;
      end
      if (top_write && (access_word == APS_CFG1_WORD)) begin
        aps_cfg1 <= wdata;
      end
      if (top_write && (access_word == APS_CMD0_WORD)) begin
        aps_cmd0 <= wdata;
      end
      if (top_write && (access_word == APS_CMD1_WORD)) begin
        aps_cmd1 <= wdata;
      end
      if (top_write && (access_word == APS_TIMER0_WORD)) begin
        aps_timer0 <= wdata;
      end
      if (top_write && (access_word == APS_TIMER1_WORD)) begin
        aps_timer1 <= wdata;
      end
    end
  end

  // BER monitor settings
  // Port p owns words 16 + 4p to 19 + 4p: window, SF, SD and status.
  for (genvar p = 0; p < 4; p++) begin : g_ber
    logic window_write;
    logic sf_write;
    logic sd_write;

    assign window_write = top_write && (access_word == 6'(16 + 4 * p));
    assign sf_write = top_write && (access_word == 6'(17 + 4 * p));
    assign sd_write = top_write && (access_word == 6'(18 + 4 * p));

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        ber_window[p] <= WINDOW_RESET;
        ber_sf_set[p] <= 16'd0;
        ber_sf_clear[p] <= 16'd0;
        ber_sd_set[p] <= 16'd0;
        ber_sd_clear[p] <= 16'd0;
        ber_restart[p] <= 1'b0;
      end else begin
        ber_restart[p] <= window_write;
        if (window_write) begin
          ber_window[p] <= wdata[15:0];
        end
        if (sf_write) begin
          ber_sf_set[p] <= wdata[15:0];
          ber_sf_clear[p] <= wdata[31:16];
        end
        if (sd_write) begin
          ber_sd_set[p] <= wdata[15:0];
          ber_sd_clear[p] <= wdata[31:16];
        end
      end
    end
  end

  // BIST start
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= top_write && (access_word == MBIST_CTRL_WORD) && wdata[0];
    end
  end

  // Log pointer and overflow
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      log_pointer_write <= 1'b0;
      log_pointer_wdata <= 8'd0;
      log_overflow_clear <= 1'b0;
    end else begin
      log_pointer_write <= top_write && (access_word == LOG_READ_WORD);
      log_pointer_wdata <= wdata[7:0];
      log_overflow_clear <= top_write && (access_word == LOG_STATUS_WORD) && wdata[8];
    end
  end

  // Read multiplexer
  always_comb begin
    top_value = 32'd0;
    case (access_word)
      ID_WORD:           top_value = ID_VALUE;
      PORT_CTRL_WORD:    top_value = {24'd0, enable_high, 2'b11, port_soft_reset};
      IRQ_STATUS_WORD:   top_value = {19'd0, irq_status};
      IRQ_ENABLE_WORD:   top_value = {19'd0, irq_enable};
      MBIST_STATUS_WORD: top_value = {10'd0, mbist_status};
      TIMESTAMP_WORD:    top_value = {16'd0, timestamp};
      TICK_WORD:         top_value = {12'd0, tick_period};
      APS_CFG0_WORD:     top_value = aps_cfg0;
      APS_CFG1_WORD:     top_value = aps_cfg1;
      APS_CMD0_WORD:     top_value = aps_cmd0;
      APS_CMD1_WORD:     top_value = aps_cmd1;
      APS_STATUS0_WORD:  top_value = aps_status0;
      APS_STATUS1_WORD:  top_value = aps_status1;
      APS_TIMER0_WORD:   top_value = aps_timer0;
      APS_TIMER1_WORD:   top_value = aps_timer1;
      LOG_READ_WORD:     top_value = {24'd0, log_read_pointer};
      LOG_STATUS_WORD:   top_value = {22'd0, log_empty, log_overflow, log_write_pointer};
      default:           top_value = 32'd0;
    endcase
    if (access_word[5:4] == 2'b01) begin
      case (access_word[1:0])
        2'd0:    top_value = {16'd0, ber_window[access_word[3:2]]};
        2'd1:    top_value = {ber_sf_clear[access_word[3:2]], ber_sf_set[access_word[3:2]]};
        2'd2:    top_value = {ber_sd_clear[access_word[3:2]], ber_sd_set[access_word[3:2]]};
        default: top_value = {10'd0, ber_count[access_word[3:2]], ber_sd[access_word[3:2]], ber_sf[access_word[3:2]]};
      endcase
    end
  end

endmodule
