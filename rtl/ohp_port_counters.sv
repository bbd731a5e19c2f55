// Performance counter accumulation and drain. The 64 counters are summed over a frame
// in saturating accumulators, moved to a drain buffer at frame end and sent to the
// top in index order, non-zero counts only, one every 16 cycles. A frame end that
// finds the drain still busy is held until it finishes, and the counts keep
// accumulating meanwhile.
module ohp_port_counters (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        frame_end,
  input  logic        b1_valid,
  input  logic [3:0]  b1_errors,
  input  logic        b2_valid,
  input  logic [3:0]  b2_group,
  input  logic [15:0] b2_errors,
  input  logic        rei_valid,
  input  logic [7:0]  rei_count,
  input  logic        oof_declared,
  input  logic        los_declared,
  input  logic        lof_declared,
  input  logic        ais_l_frame,
  input  logic        rdi_l_frame,
  input  logic        good_frame,
  input  logic        ptr_frame,
  input  logic [5:0]  ptr_inc,
  input  logic [5:0]  ptr_dec,
  input  logic [5:0]  ptr_ndf,
  input  logic [5:0]  ptr_ais_frames,
  input  logic [5:0]  ptr_lop_frames,
  input  logic        dcc_section_lost,
  input  logic        dcc_line_lost,
  output logic        pm_valid,
  output logic [5:0]  pm_index,
  output logic [15:0] pm_delta
);

  // Widths hold the most that one accumulation can collect, a frame or a
  // 32,768-cycle move while out of frame: REI 255, B2 384, 48 STS-1s for the
  // pointer counts, 8 B1 errors, four section DCC bytes (two words complete in
  // a frame) and twelve line DCC bytes (three words). Every per-frame result
  // arrives once a frame and well away from the frame end, so a held transfer
  // never adds a second frame, and saturation is only a guard.
  function automatic int counter_width(input int index);
    if (index < 49) begin
      return 4;
    end
    case (index)
      49: return 9;
      50: return 8;
      56, 57, 58, 59, 60: return 6;
      62: return 3;
      63: return 4;
      default: return 2;
    endcase
  endfunction

  // Byte position of STS-1 number i + 1, as in the pointer merge
  function automatic int position_of(input int i);
    return (i % 3) * 16 + i / 3;
  endfunction

  // Amount per counter
  logic [5:0]       b2_sum;
  logic [63:0][8:0] amount;

  assign b2_sum = ({2'b00, b2_errors[15:12]} + {2'b00, b2_errors[11:8]})
                + ({2'b00, b2_errors[7:4]} + {2'b00, b2_errors[3:0]});

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      amount[i] = '0;
      if (b2_valid && b2_group == 4'(position_of(i) / 4)) begin
        amount[i][3:0] = b2_errors[12 - 4 * (position_of(i) % 4) +: 4];
      end
    end
    amount[48] = b1_valid ? {5'd0, b1_errors} : 9'd0;
    amount[49] = b2_valid ? {3'd0, b2_sum} : 9'd0;
    amount[50] = rei_valid ? {1'b0, rei_count} : 9'd0;
    amount[51] = {8'd0, oof_declared};
    amount[52] = {8'd0, los_declared};
    amount[53] = {8'd0, lof_declared};
    amount[54] = {8'd0, ais_l_frame};
    amount[55] = {8'd0, rdi_l_frame};
    amount[56] = ptr_frame ? {3'd0, ptr_inc} : 9'd0;
    amount[57] = ptr_frame ? {3'd0, ptr_dec} : 9'd0;
    amount[58] = ptr_frame ? {3'd0, ptr_ndf} : 9'd0;
    amount[59] = ptr_frame ? {3'd0, ptr_ais_frames} : 9'd0;
    amount[60] = ptr_frame ? {3'd0, ptr_lop_frames} : 9'd0;
    amount[61] = {8'd0, good_frame};
    amount[62] = {8'd0, dcc_section_lost};
    amount[63] = {8'd0, dcc_line_lost};
  end

  // Transfer to the drain buffer
  logic        busy;
  logic        transfer;
  logic        transfer_wait;
  logic        request;
  logic [14:0] idle_timer;

  // Out of frame no frame end arrives, so the idle timer forces a transfer every
  // 32,768 cycles (about two frames) to let declarations reach the top while the
  // line is down.
  assign request = frame_end || idle_timer == 15'h7fff;
  assign transfer = (request || transfer_wait) && !busy;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      transfer_wait <= 1'b0;
      idle_timer <= 15'd0;
    end else begin
      transfer_wait <= (request || transfer_wait) && busy;
      if (transfer) begin
        idle_timer <= 15'd0;
      end else if (idle_timer != 15'h7fff) begin
        idle_timer <= idle_timer + 15'd1;
      end
    end
  end

  // Accumulators and drain buffer
  // The added counts change only on one of their strobes or a transfer.
  logic [63:0]       nonzero;
  logic [63:0][15:0] held_value;
  logic              add_enable;
  logic              accumulate;

  assign add_enable = b1_valid || b2_valid || rei_valid || oof_declared || los_declared
                   || lof_declared || ais_l_frame || rdi_l_frame || ptr_frame || good_frame
                   || dcc_section_lost || dcc_line_lost;
  assign accumulate = transfer || add_enable;

  for (genvar i = 0; i < 64; i++) begin : g_counter
    localparam int WIDTH = counter_width(i);
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] held;
    logic [WIDTH-1:0] next_total;
    logic             load;

    // A per-STS-1 B2 count comes once a frame, so it is loaded, not added.
    if (i < 48) begin : g_load
      assign load = transfer || (b2_valid && b2_group == 4'(position_of(i) / 4));
      assign next_total = amount[i][WIDTH-1:0];
    end else begin : g_add
      logic [WIDTH:0] sum;
      assign load = accumulate;
      assign sum = {1'b0, total} + {1'b0, amount[i][WIDTH-1:0]};
      assign next_total = transfer ? amount[i][WIDTH-1:0] : sum[WIDTH] ? '1 : sum[WIDTH-1:0];
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else if (load) begin
        total <= next_total;
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else if (transfer) begin
        held <= total;
      end
    end

    assign nonzero[i] = |total;
    assign held_value[i] = 16'(held);
  end

  // Drain, one update every 16 cycles
  logic [63:0] waiting;
  logic        selected;
  logic [5:0]  selected_index;
  logic [5:0]  first_index;
  logic [3:0]  hold;
  logic        select;

  assign busy = |waiting || selected;
  assign select = !selected && |waiting && hold <= 4'd1;

  always_comb begin
    first_index = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (waiting[i]) begin
        first_index = 6'(i);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      selected <= 1'b0;
      selected_index <= 6'd0;
      hold <= 4'd0;
      pm_valid <= 1'b0;
      pm_index <= 6'd0;
      pm_delta <= 16'd0;
    end else begin
      pm_valid <= 1'b0;
      if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end

      // The whole vector is written under one condition, so that it shares
      // clock gates rather than a multiplexer per bit. first_index is the
      // lowest waiting counter, so clearing the lowest set bit clears it.
      if (transfer) begin
        waiting <= nonzero;
      end else if (select) begin
        selected <= 1'b1;
        selected_index <= first_index;
        waiting <= waiting & (waiting - 64'd1);
      end

      if (selected && hold == 4'd0) begin
        selected <= 1'b0;
        hold <= 4'd15;
        pm_valid <= 1'b1;
        pm_index <= selected_index;
        pm_delta <= held_value[selected_index];
      end
    end
  end

endmodule
