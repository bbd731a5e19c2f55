// Unit testbench of ohp_aps: one controller with its port inputs driven directly,
// for the hold-off and the 1+1 far-end decode.
`timescale 1ns/1ps
module ohp_aps_direct_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // tick every 8 cycles
  logic tick;
  int tick_count = 0;
  always @(posedge clk) begin
    tick_count <= (tick_count == 7) ? 0 : tick_count + 1;
  end
  assign tick = (tick_count == 7);

  // DUT
  logic [3:0]  sf;
  logic [3:0]  sd;
  logic [3:0]  k_valid;
  logic [31:0] rx_k1;
  logic [31:0] rx_k2;
  logic [31:0] cfg0;
  logic [31:0] cfg1;
  logic [31:0] timer0;
  logic [31:0] timer1;
  logic [3:0]  sel_switch;
  logic [3:0]  sel_bridge;
  logic [1:0]  sel_pass;
  logic [31:0] sel_k1;
  logic [31:0] sel_k2;
  logic [31:0] status0;
  logic [31:0] status1;
  logic [1:0]  group_change;

  ohp_aps u_aps (
    .clk_core     (clk),
    .rst_n        (rst_n),
    .tick         (tick),
    .sf           (sf),
    .sd           (sd),
    .k_valid      (k_valid),
    .rx_k1        (rx_k1),
    .rx_k2        (rx_k2),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .cmd0         (32'd0),
    .cmd1         (32'd0),
    .cmd_write    (2'b00),
    .timer0       (timer0),
    .timer1       (timer1),
    .sel_switch   (sel_switch),
    .sel_bridge   (sel_bridge),
    .sel_pass     (sel_pass),
    .sel_k1       (sel_k1),
    .sel_k2       (sel_k2),
    .status0      (status0),
    .status1      (status1),
    .group_change (group_change)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;
  int tests_failed = 0;
  int tests_passed = 0;
  int errors_at_start = 0;
  string test_name;

  task automatic fail_check(input string what);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, what);
  endtask

  task automatic expect_bit(input logic got, input logic want, input string what);
    checks++;
    if (got !== want) fail_check($sformatf("%s is %b, expected %b", what, got, want));
  endtask

  task automatic expect_byte(input logic [7:0] got, input logic [7:0] want, input string what);
    checks++;
    if (got !== want) fail_check($sformatf("%s is %02h, expected %02h", what, got, want));
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors_at_start = errors;
  endtask

  task automatic end_test();
    if (errors == errors_at_start) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s", test_name);
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Every port up, or every port failed as the partitions report before
  // they frame
  task automatic reset_all(input logic failed);
    rst_n = 1'b0;
    cfg0 = '0;
    cfg1 = '0;
    timer0 = 32'd10;
    timer1 = 32'd10;
    sf = {4{failed}};
    k_valid = {4{!failed}};
    sd = 4'b0000;
    rx_k1 = '0;
    rx_k2 = '0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Edges from a change of a port's fail to a change of the K1 bytes sent
  task automatic measure_k1(input int p, input logic value, input int limit, input string what);
    logic [31:0] previous;
    int edges;
    previous = sel_k1;
    @(negedge clk);
    sf[p] = value;
    k_valid[p] = !value;
    edges = 0;
    while (edges < 10) begin
      @(posedge clk);
      #1;
      edges++;
      if (sel_k1 != previous) break;
    end
    checks++;
    if (edges > limit) fail_check($sformatf("%s took %0d edges, limit %0d", what, edges, limit));
  endtask

  // Far-end K1 of a revertive bidirectional 1+1 group that requests nothing
  // itself: the K-byte error flag and the K1 sent back. LP and NR are sent
  // on channel 0, the other requests on channel 1.
  localparam int K1_CASES = 28;
  localparam logic [7:0] K1_RECEIVED [K1_CASES] = '{
    8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h20, 8'h21, 8'h30, 8'h40, 8'h41, 8'h50, 8'h60, 8'h61, 8'h62,
    8'h70, 8'h80, 8'h81, 8'h90, 8'ha0, 8'ha1, 8'hb1, 8'hc0, 8'hc1, 8'hd1, 8'he0, 8'he1, 8'hf0, 8'hf1};
  localparam logic K1_FLAGGED [K1_CASES] = '{
    1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1,
    1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
  localparam logic [7:0] K1_ANSWER [K1_CASES] = '{
    8'h00, 8'h00, 8'h00, 8'h21, 8'h21, 8'h00, 8'h00, 8'h00, 8'h21, 8'h21, 8'h00, 8'h21, 8'h21, 8'h00,
    8'h00, 8'h20, 8'h21, 8'h00, 8'h20, 8'h21, 8'h21, 8'h20, 8'h21, 8'h21, 8'h21, 8'h21, 8'h20, 8'h20};

  initial begin
    // A fail on group 0's working line and a degrade on group 1's, both
    // acted on with no hold-off, must stay acted on when a hold-off is
    // written, and drop as soon as they clear.
    begin_test("1+1 hold-off written while a fail and a degrade are acted on");
    reset_all(1'b0);
    timer0 = 32'd0;
    timer1 = 32'd0;
    cfg0 = 32'h4;
    cfg1 = 32'h0;
    wait_cycles(6);
    @(negedge clk);
    sf[0] = 1'b1;
    k_valid[0] = 1'b0;
    sd[2] = 1'b1;
    wait_cycles(4);
    expect_byte(sel_k1[15:8], 8'hc1, "group 0 K1 SF channel 1 with no hold-off");
    expect_byte(sel_k1[31:24], 8'ha1, "group 1 K1 SD channel 1 with no hold-off");
    @(negedge clk);
    timer0 = 32'h0500_0000;
    timer1 = 32'h0500_0000;
    begin
      int fail_moved;
      int degrade_moved;
      fail_moved = 0;
      degrade_moved = 0;
      repeat (80) begin
        @(posedge clk);
        #1;
        if (sel_switch[1:0] !== 2'b01 || sel_k1[15:0] !== 16'hc1c1) fail_moved++;
        if (sel_switch[3:2] !== 2'b01 || sel_k1[31:16] !== 16'ha1a1) degrade_moved++;
      end
      checks += 2;
      if (fail_moved != 0)
        fail_check($sformatf("group 0 left SF-W in %0d of the 80 cycles after a hold-off of 5 ticks was written",
                             fail_moved));
      if (degrade_moved != 0)
        fail_check($sformatf("group 1 left SD-W in %0d of the 80 cycles after a hold-off of 5 ticks was written",
                             degrade_moved));
    end
    measure_k1(0, 1'b0, 3, "working line fail cleared to group 0 K1, hold-off 5 ticks");
    @(negedge clk);
    sd[2] = 1'b0;
    wait_cycles(3);
    expect_byte(sel_k1[31:24], 8'h11, "group 1 drops SD-W at once and sends DNR");
    end_test();

    // The fails that each group holds from reset are acted on, so a
    // hold-off written before the ports come up leaves them in place.
    begin_test("hold-off written while every port is still failed from reset");
    reset_all(1'b1);
    @(negedge clk);
    timer0 = 32'h0500_0000;
    timer1 = 32'h0500_0000;
    wait_cycles(4);
    begin
      int moved;
      moved = 0;
      repeat (80) begin
        @(posedge clk);
        #1;
        if (sel_switch !== 4'b0000 || sel_bridge !== 4'b0101 || sel_k1 !== 32'hc0c0_c0c0) moved++;
      end
      checks++;
      if (moved != 0)
        fail_check($sformatf("outputs left the reset fails in %0d of the 80 cycles after a hold-off of 5 ticks was written",
                             moved));
    end
    @(negedge clk);
    sf = 4'b0000;
    k_valid = 4'b1111;
    wait_cycles(3);
    expect_byte(sel_k1[15:8], 8'h00, "group 0 drops the fails at once when the ports come up");
    expect_byte(sel_k1[31:24], 8'h00, "group 1 drops the fails at once when the ports come up");
    end_test();

    begin_test("1+1 K-byte error for codes and channels that 1+1 never sends");
    reset_all(1'b0);
    cfg0 = 32'h6;
    rx_k2[15:8] = 8'h05;
    wait_cycles(6);
    for (int i = 0; i < K1_CASES; i++) begin
      @(negedge clk);
      rx_k1[15:8] = K1_RECEIVED[i];
      wait_cycles(4);
      expect_bit(status0[23], K1_FLAGGED[i], $sformatf("K-byte error for a received K1 of %02h", K1_RECEIVED[i]));
      expect_byte({4'd0, status0[7:4]}, {4'd0, K1_RECEIVED[i][7:4]},
                  $sformatf("received request code for a received K1 of %02h", K1_RECEIVED[i]));
      expect_byte(sel_k1[15:8], K1_ANSWER[i], $sformatf("K1 sent for a received K1 of %02h", K1_RECEIVED[i]));
    end
    end_test();

    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
