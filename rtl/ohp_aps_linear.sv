// Next state of a 1+1 line protection group, from one cycle's registered
// inputs. The local request is compared with the far end's request from the
// protection line's K1, the higher one is served and a lower end answers with
// a reverse request. The selector follows the served request at once, since
// the head end bridges permanently.
module ohp_aps_linear (
  input  logic       bidirectional,
  input  logic       revertive,
  input  logic       fail_working,
  input  logic       fail_protection,
  input  logic       degrade_working,
  input  logic       degrade_protection,
  input  logic       usable,
  input  logic [7:0] rx_k1,
  input  logic [7:0] rx_k2,
  input  logic [2:0] command,
  input  logic [2:0] write_command,
  input  logic       wtr,
  input  logic       last_fail,
  input  logic       selected,
  output logic       wtr_next,
  output logic       selected_next,
  output logic [7:0] tx_k1,
  output logic [7:0] tx_k2,
  output logic       command_drop,
  output logic       write_accept,
  output logic [3:0] own_code,
  output logic [3:0] far_code,
  output logic       mode_mismatch,
  output logic       channel_mismatch,
  output logic       k_error
);

  // request codes, K1 bits 1-4
  localparam logic [3:0] LP   = 4'b1111;
  localparam logic [3:0] FS   = 4'b1110;
  localparam logic [3:0] SF_H = 4'b1101;
  localparam logic [3:0] SF   = 4'b1100;
  localparam logic [3:0] SD_H = 4'b1011;
  localparam logic [3:0] SD   = 4'b1010;
  localparam logic [3:0] MS   = 4'b1000;
  localparam logic [3:0] WTR  = 4'b0110;
  localparam logic [3:0] EXER = 4'b0100;
  localparam logic [3:0] RR   = 4'b0010;
  localparam logic [3:0] DNR  = 4'b0001;
  localparam logic [3:0] NR   = 4'b0000;

  localparam logic [2:0] CMD_CLEAR = 3'd0;
  localparam logic [2:0] CMD_LP    = 3'd1;
  localparam logic [2:0] CMD_FS    = 3'd2;
  localparam logic [2:0] CMD_MS    = 3'd3;
  localparam logic [2:0] CMD_MSW   = 3'd4;
  localparam logic [2:0] CMD_EXER  = 3'd5;

  // A request weighs {priority, channel}: the higher weight wins, and of two
  // equal priorities the request for channel 1 does. Signal fail and degrade
  // of the protection line rank above the working line's, and signal fail of
  // protection above a forced switch.
  localparam logic [4:0] P_LP   = 5'd30;
  localparam logic [4:0] P_SF_P = 5'd29;
  localparam logic [4:0] P_FS   = 5'd28;
  localparam logic [4:0] P_SF_W = 5'd24;
  localparam logic [4:0] P_SD_P = 5'd21;
  localparam logic [4:0] P_SD_W = 5'd20;
  localparam logic [4:0] P_MS   = 5'd16;
  localparam logic [4:0] P_WTR  = 5'd12;
  localparam logic [4:0] P_EXER = 5'd8;
  localparam logic [4:0] P_DNR  = 5'd2;
  localparam logic [4:0] P_NR   = 5'd0;

  function automatic logic [5:0] command_weight(input logic [2:0] value);
    case (value)
      CMD_LP:   command_weight = {P_LP, 1'b0};
      CMD_FS:   command_weight = {P_FS, 1'b1};
      CMD_MS:   command_weight = {P_MS, 1'b1};
      CMD_MSW:  command_weight = {P_MS, 1'b0};
      CMD_EXER: command_weight = {P_EXER, 1'b1};
      default:  command_weight = {P_NR, 1'b0};
    endcase
  endfunction

  function automatic logic [3:0] weight_code(input logic [5:0] weight);
    case (weight[5:1])
      P_LP:    weight_code = LP;
      P_SF_P:  weight_code = SF;
      P_FS:    weight_code = FS;
      P_SF_W:  weight_code = SF;
      P_SD_P:  weight_code = SD;
      P_SD_W:  weight_code = SD;
      P_MS:    weight_code = MS;
      P_WTR:   weight_code = WTR;
      P_EXER:  weight_code = EXER;
      P_DNR:   weight_code = DNR;
      default: weight_code = NR;
    endcase
  endfunction

  function automatic logic moves_selector(input logic [5:0] weight);
    logic [4:0] priority_value;
    priority_value = weight[5:1];
    moves_selector = weight[0] && ((priority_value == P_FS) || (priority_value == P_SF_W)
                                   || (priority_value == P_SD_W) || (priority_value == P_MS)
                                   || (priority_value == P_WTR) || (priority_value == P_DNR));
  endfunction

  // far end's request
  logic [3:0] rx_code;
  logic [3:0] rx_channel;
  logic       channel_one;
  logic [5:0] far_weight;
  logic       far_error;

  assign rx_code = rx_k1[7:4];
  assign rx_channel = rx_k1[3:0];
  assign channel_one = (rx_channel == 4'd1);

  always_comb begin
    far_weight = {P_NR, 1'b0};
    far_error = 1'b0;
    case (rx_code)
      LP: begin
        far_weight = {P_LP, 1'b0};
        far_error = (rx_channel != 4'd0);
      end
      FS: begin
        far_weight = {P_FS, 1'b1};
        far_error = !channel_one;
      end
      SF, SF_H: begin
        far_weight = channel_one ? {P_SF_W, 1'b1} : {P_SF_P, 1'b0};
        far_error = (rx_code == SF_H);
      end
      SD, SD_H: begin
        far_weight = channel_one ? {P_SD_W, 1'b1} : {P_SD_P, 1'b0};
        far_error = (rx_code == SD_H);
      end
      MS: far_weight = {P_MS, channel_one};
      WTR: begin
        far_weight = {P_WTR, 1'b1};
        far_error = !channel_one;
      end
      EXER: begin
        far_weight = {P_EXER, 1'b1};
        far_error = !channel_one;
      end
      DNR: begin
        far_weight = {P_DNR, 1'b1};
        far_error = !channel_one;
      end
      RR: far_weight = {P_NR, 1'b0};
      NR: far_error = (rx_channel != 4'd0);
      default: far_error = 1'b1;
    endcase
    if (rx_channel > 4'd1) begin
      far_error = 1'b1;
      far_weight = {P_NR, 1'b0};
    end
  end

  // A bidirectional end that hears a unidirectional far end works
  // unidirectionally. RDI-L and AIS-L in K2 bits 6-8 carry no mode.
  logic       two_way;
  logic [5:0] far_request;

  assign mode_mismatch = bidirectional && usable && (rx_k2[2:0] == 3'b100);
  assign two_way = bidirectional && !mode_mismatch;
  assign far_request = (usable && two_way) ? far_weight : {P_NR, 1'b0};
  assign k_error = usable && (far_error || rx_k2[3]);
  assign far_code = usable ? rx_code : NR;

  // local request
  logic [5:0] plain;

  always_comb begin
    plain = {P_NR, 1'b0};
    if (command == CMD_EXER) begin
      plain = {P_EXER, 1'b1};
    end
    if (command == CMD_MSW) begin
      plain = {P_MS, 1'b0};
    end
    if (command == CMD_MS) begin
      plain = {P_MS, 1'b1};
    end
    if (degrade_working) begin
      plain = {P_SD_W, 1'b1};
    end
    if (degrade_protection) begin
      plain = {P_SD_P, 1'b0};
    end
    if (fail_working) begin
      plain = {P_SF_W, 1'b1};
    end
    if (command == CMD_FS) begin
      plain = {P_FS, 1'b1};
    end
    if (fail_protection) begin
      plain = {P_SF_P, 1'b0};
    end
    if (command == CMD_LP) begin
      plain = {P_LP, 1'b0};
    end
  end

  // wait-to-restore and do-not-revert
  // WTR starts when our own fail or degrade of the working line clears while
  // it is served, and not when the far end holds a higher request.
  logic       fail_now;
  logic [5:0] own;

  assign fail_now = fail_working || degrade_working;

  always_comb begin
    wtr_next = wtr;
    if (wtr && ((plain > {P_WTR, 1'b1}) || !selected)) begin
      wtr_next = 1'b0;
    end
    if (revertive && last_fail && !fail_now && selected
        && (far_request <= {P_SF_W, 1'b1}) && (plain <= {P_WTR, 1'b1})) begin
      wtr_next = 1'b1;
    end

    own = plain;
    if (wtr_next && (plain <= {P_WTR, 1'b1})) begin
      own = {P_WTR, 1'b1};
    end else if (!revertive && selected && (plain <= {P_DNR, 1'b1})) begin
      own = {P_DNR, 1'b1};
    end
  end

  assign own_code = weight_code(own);

  // served request and K bytes
  logic [5:0] served;
  logic [3:0] sent_channel;
  logic [3:0] received_channel;

  always_comb begin
    if (far_request > own) begin
      served = far_request;
      tx_k1 = {RR, 3'b000, far_request[0]};
    end else begin
      served = own;
      tx_k1 = {weight_code(own), 3'b000, own[0]};
    end
  end

  assign sent_channel = tx_k1[3:0];
  assign received_channel = usable ? rx_channel : 4'd0;
  assign tx_k2 = {received_channel, 1'b0, 2'b10, bidirectional};
  assign selected_next = moves_selector(served);
  assign channel_mismatch = usable && (rx_k2[7:4] != sent_channel);

  // commands
  logic [5:0] written;

  assign written = command_weight(write_command);
  assign write_accept = (write_command == CMD_CLEAR) || (write_command == command)
                        || ((written != {P_NR, 1'b0}) && (written > served));
  assign command_drop = ((command == CMD_MS) || (command == CMD_MSW) || (command == CMD_EXER))
                        && (served > command_weight(command));

endmodule
