// Performance counters, 64 a port, in one 256x32 SRAM at word 64p + index.
// The SRAM runs a fixed schedule of 16 cycles: phase 2p reads the counter
// of port p's waiting update, phase 2p+1 writes port p's previous update,
// and phases 8 to 15 serve register accesses. An update therefore sits in
// a per-port pending register from its read until its write one schedule
// later, and register writes and the next update of the same counter take
// their base from there. After reset all 256 words are cleared first.

module ohp_pm_counters (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             mbist_en,

  input  logic [3:0]       pm_valid,
  input  logic [3:0][5:0]  pm_index,
  input  logic [3:0][15:0] pm_delta,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_din,
  output logic [31:0]      bist_dout
);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_UPDATE,
    OP_REGISTER
  } op_t;

  logic [3:0]        phase;
  logic              clearing;
  logic [7:0]        clear_addr;
  logic              serving;

  logic [3:0]        hold_valid;
  logic [3:0][5:0]   hold_index;
  logic [3:0][15:0]  hold_delta;

  logic [3:0]        pend_valid;
  logic [3:0]        pend_known;
  logic [3:0][5:0]   pend_index;
  logic [3:0][15:0]  pend_delta;
  logic [3:0][31:0]  pend_base;

  logic              request_valid;
  logic              request_write;
  logic [7:0]        request_addr;
  logic [31:0]       request_wdata;

  logic [1:0]        slot_port;
  logic              read_slot;
  logic              write_slot;
  logic              register_slot;
  logic              issue_read;
  logic              issue_write;
  logic              issue_register;
  logic [31:0]       operand_base;
  logic [15:0]       operand_delta;
  logic [31:0]       write_sum;

  logic              sram_men;
  logic              sram_wen;
  logic              sram_ren;
  logic [7:0]        sram_addr;
  logic [31:0]       sram_din;
  logic [31:0]       sram_dout;

  op_t               op1;
  logic [1:0]        port1;
  logic [5:0]        index1;
  logic [15:0]       delta1;
  op_t               op2;
  logic [1:0]        port2;
  op_t               op3;
  logic [1:0]        port3;
  logic [31:0]       read_data;
  logic              write_ack;

  // Schedule
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      clearing <= 1'b1;
      clear_addr <= 8'd0;
    end else begin
      phase <= phase + 4'd1;
      if (clearing) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // The functional port of the SRAM is cut off in BIST mode.
  assign serving = !clearing && !mbist_en;
  assign slot_port = phase[2:1];
  assign read_slot = serving && !phase[3] && !phase[0];
  assign write_slot = serving && !phase[3] && phase[0];
  assign register_slot = serving && phase[3];

  assign issue_read = read_slot && hold_valid[slot_port];
  assign issue_write = write_slot && pend_valid[slot_port];
  assign issue_register = register_slot && request_valid;

  // Write data
  // The pending update of port p is picked in phase 2p and added in phase
  // 2p+1, so the multiplexer and the adder get a cycle each. Nothing
  // changes a port's pending base between those two phases. The sum is
  // used only in phases 1, 3, 5 and 7, so the operands load only at the end
  // of phases 0, 2, 4 and 6 and keep their clock gate shut otherwise.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      operand_base <= 32'd0;
      operand_delta <= 16'd0;
    end else if (!phase[3] && !phase[0]) begin
      operand_base <= pend_base[slot_port];
      operand_delta <= pend_delta[slot_port];
    end
  end

  assign write_sum = operand_base + {16'd0, operand_delta};

  // Holding registers
  // A port sends at most once in 16 cycles and its read slot comes once in
  // 16 cycles, so one entry is enough. A new update may arrive in the
  // cycle its predecessor leaves.
  for (genvar p = 0; p < 4; p++) begin : g_hold
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[p] <= 1'b0;
        hold_index[p] <= 6'd0;
        hold_delta[p] <= 16'd0;
      end else begin
        if (issue_read && (slot_port == p)) begin
          hold_valid[p] <= 1'b0;
        end
        if (pm_valid[p] && !mbist_en) begin
          hold_valid[p] <= 1'b1;
          hold_index[p] <= pm_index[p];
          hold_delta[p] <= pm_delta[p];
        end
      end
    end
  end

  // Pending updates
  // An update enters its pending register in the cycle after its read,
  // which is the cycle that writes the previous update of the port. When
  // both hit one counter the SRAM read missed that write, so the new base
  // is the sum being written. A register write to a pending counter
  // becomes its base, so the update lands on top of the written value.
  for (genvar p = 0; p < 4; p++) begin : g_pend
    logic allocate;
    logic forward;
    logic rebase;

    assign allocate = (op1 == OP_UPDATE) && (port1 == p);
    assign forward = pend_valid[p] && (pend_index[p] == index1);
    assign rebase = issue_register && request_write && pend_valid[p] && (request_addr == {2'(p), pend_index[p]});

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        pend_valid[p] <= 1'b0;
        pend_known[p] <= 1'b0;
        pend_index[p] <= 6'd0;
        pend_delta[p] <= 16'd0;
        pend_base[p] <= 32'd0;
      end else if (allocate) begin
        pend_valid[p] <= 1'b1;
        pend_known[p] <= forward;
        pend_index[p] <= index1;
        pend_delta[p] <= delta1;
        pend_base[p] <= write_sum;
      end else begin
        if (issue_write && (slot_port == p)) begin
          pend_valid[p] <= 1'b0;
        end
        if (rebase) begin
          pend_known[p] <= 1'b1;
          pend_base[p] <= request_wdata;
        end else if ((op3 == OP_UPDATE) && (port3 == p) && !pend_known[p]) begin
          pend_known[p] <= 1'b1;
          pend_base[p] <= read_data;
        end
      end
    end
  end

  // Register request
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 8'd0;
      request_wdata <= 32'd0;
    end else if (reg_req) begin
      request_valid <= 1'b1;
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end else if (issue_register) begin
      request_valid <= 1'b0;
    end
  end

  // SRAM commands
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= 8'd0;
      sram_din <= 32'd0;
      op1 <= OP_NONE;
      port1 <= 2'd0;
      index1 <= 6'd0;
      delta1 <= 16'd0;
    end else begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      op1 <= OP_NONE;
      port1 <= slot_port;
      if (clearing) begin
        sram_men <= 1'b1;
        sram_wen <= 1'b1;
        sram_addr <= clear_addr;
        sram_din <= 32'd0;
      end else if (issue_read) begin
        sram_men <= 1'b1;
        sram_ren <= 1'b1;
        sram_addr <= {slot_port, hold_index[slot_port]};
        op1 <= OP_UPDATE;
        index1 <= hold_index[slot_port];
        delta1 <= hold_delta[slot_port];
      end else if (issue_write) begin
        sram_men <= 1'b1;
        sram_wen <= 1'b1;
        sram_addr <= {slot_port, pend_index[slot_port]};
        sram_din <= write_sum;
      end else if (issue_register) begin
        sram_men <= 1'b1;
        sram_wen <= request_write;
        sram_ren <= !request_write;
        sram_addr <= request_addr;
        sram_din <= request_wdata;
        op1 <= request_write ? OP_NONE : OP_REGISTER;
      end
    end
  end

  ohp_sram_256x32 u_sram (
    .clk       (clk_core),
    .mbist_en  (mbist_en),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .dout      (sram_dout),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_dout = sram_dout;

  // Read data, registered beside the macro
  always_ff @(posedge clk_core) begin
    if (op2 != OP_NONE) begin
      read_data <= sram_dout;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      op2 <= OP_NONE;
      port2 <= 2'd0;
      op3 <= OP_NONE;
      port3 <= 2'd0;
      write_ack <= 1'b0;
    end else begin
      op2 <= op1;
      port2 <= port1;
      op3 <= op2;
      port3 <= port2;
      write_ack <= issue_register && request_write;
    end
  end

  assign reg_ack = write_ack || (op3 == OP_REGISTER);
  assign reg_rdata = read_data;

endmodule
