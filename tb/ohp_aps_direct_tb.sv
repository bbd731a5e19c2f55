// Unit testbench of ohp_aps: one controller with its port inputs driven directly,
// for the hold-off, the 1+1 far-end decode and changes of mode.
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
  logic [31:0] cmd0;
  logic [31:0] cmd1;
  logic [1:0]  cmd_write;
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
    .cmd0         (cmd0),
    .cmd1         (cmd1),
    .cmd_write    (cmd_write),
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

  // Change flag and unknown outputs, watched in every test once reset ends.
  // The flag must rise within CHANGE_EDGES edges of a change of a group's
  // selector outputs or status bits 23:0, and be low once they have held
  // for STEADY_EDGES edges.
  localparam int CHANGE_EDGES = 3;
  localparam int STEADY_EDGES = 4;

  logic [28:0] watched_last [2];
  int steady_edges [2] = '{0, 0};
  int flag_wait [2] = '{0, 0};
  string monitor_test = "";
  int monitor_reports = 0;

  function automatic logic [28:0] watched(input int g);
    return {sel_switch[2 * g +: 2], sel_bridge[2 * g +: 2], sel_pass[g], (g == 0) ? status0[23:0] : status1[23:0]};
  endfunction

  // Only the first three failures of a test are printed, but all count
  task automatic monitor_fail(input string what);
    if (monitor_test != test_name) begin
      monitor_test = test_name;
      monitor_reports = 0;
    end
    monitor_reports++;
    if (monitor_reports <= 3) fail_check(what);
    else errors++;
  endtask

  always @(negedge clk) begin
    logic [28:0] now;
    if (!rst_n) begin
      for (int g = 0; g < 2; g++) begin
        watched_last[g] = watched(g);
        steady_edges[g] = STEADY_EDGES;
        flag_wait[g] = 0;
      end
    end else begin
      checks++;
      if ($isunknown({group_change, sel_switch, sel_bridge, sel_pass, sel_k1, sel_k2, status0[23:0], status1[23:0]}))
        monitor_fail($sformatf("unknown output: change %b switch %b bridge %b pass %b k1 %h k2 %h status %h %h",
                               group_change, sel_switch, sel_bridge, sel_pass, sel_k1, sel_k2, status0[23:0],
                               status1[23:0]));
      for (int g = 0; g < 2; g++) begin
        now = watched(g);
        if (flag_wait[g] > 0) begin
          if (group_change[g] === 1'b1) begin
            flag_wait[g] = 0;
          end else begin
            flag_wait[g]--;
            if (flag_wait[g] == 0)
              monitor_fail($sformatf("group %0d change flag not raised within %0d edges of a change", g,
                                     CHANGE_EDGES));
          end
        end
        if (now !== watched_last[g]) begin
          steady_edges[g] = 0;
          flag_wait[g] = CHANGE_EDGES;
        end else if (steady_edges[g] < STEADY_EDGES) begin
          steady_edges[g]++;
        end
        if (steady_edges[g] >= STEADY_EDGES && group_change[g] !== 1'b0)
          monitor_fail($sformatf("group %0d change flag %b with outputs and status held for %0d edges", g,
                                 group_change[g], STEADY_EDGES));
        watched_last[g] = now;
      end
    end
  end

  // Every port up, or every port failed as the partitions report before
  // they frame
  task automatic reset_all(input logic failed);
    rst_n = 1'b0;
    cfg0 = '0;
    cfg1 = '0;
    cmd0 = '0;
    cmd1 = '0;
    cmd_write = 2'b00;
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

  // One group's selector outputs, K bytes sent and status word
  typedef struct packed {
    logic [1:0]  switch_bits;
    logic [1:0]  bridge_bits;
    logic        pass;
    logic [15:0] k1;
    logic [15:0] k2;
    logic [23:0] status;
  } group_view_t;

  function automatic group_view_t group_view(input int g);
    group_view_t view;
    view.switch_bits = sel_switch[2 * g +: 2];
    view.bridge_bits = sel_bridge[2 * g +: 2];
    view.pass = sel_pass[g];
    view.k1 = sel_k1[16 * g +: 16];
    view.k2 = sel_k2[16 * g +: 16];
    view.status = (g == 0) ? status0[23:0] : status1[23:0];
    return view;
  endfunction

  // K bytes are given as {odd port, even port}
  function automatic group_view_t make_view(input logic [1:0] switch_bits, input logic [1:0] bridge_bits,
                                            input logic [15:0] k1, input logic [15:0] k2, input logic [23:0] status);
    group_view_t view;
    view.switch_bits = switch_bits;
    view.bridge_bits = bridge_bits;
    view.pass = 1'b0;
    view.k1 = k1;
    view.k2 = k2;
    view.status = status;
    return view;
  endfunction

  function automatic string show(input group_view_t view);
    return $sformatf("switch %b bridge %b pass %b k1 %h k2 %h status %h", view.switch_bits, view.bridge_bits,
                     view.pass, view.k1, view.k2, view.status);
  endfunction

  task automatic expect_view(input int g, input group_view_t want, input string what);
    group_view_t got;
    got = group_view(g);
    checks++;
    if (got !== want) fail_check($sformatf("group %0d %s: %s, expected %s", g, what, show(got), show(want)));
  endtask

  // Ring node 1 of a group, west neighbour 0 and east neighbour 2, both idle
  localparam logic [31:0] RING_NODE1 = 32'h0000_2011;

  // The states that the mode changes start from and end in. The ring bytes
  // stay on the protection line in 1+1, where K1 0x01 is a code that 1+1
  // never sends (status bit 23) and K2 0x20 confirms channel 2 (bit 22).
  function automatic group_view_t ring_idle();
    return make_view(2'b00, 2'b00, 16'h0200, 16'h1010, 24'h000000);
  endfunction

  function automatic group_view_t linear_clear(input logic [31:0] mode);
    return make_view(2'b00, 2'b01, 16'h0000, {2{8'h14 | 8'(mode[1])}}, 24'hc00400);
  endfunction

  function automatic group_view_t ring_forced_east();
    return make_view(2'b00, 2'b10, 16'hd2d2, 16'h1119, 24'h0a080d);
  endfunction

  task automatic set_config(input int g, input logic [31:0] value);
    if (g == 0) cfg0 = value;
    else cfg1 = value;
  endtask

  task automatic set_timer(input int g, input logic [31:0] value);
    if (g == 0) timer0 = value;
    else timer1 = value;
  endtask

  task automatic receive(input int g, input logic [7:0] k1_even, input logic [7:0] k2_even,
                         input logic [7:0] k1_odd, input logic [7:0] k2_odd);
    rx_k1[16 * g +: 16] = {k1_odd, k1_even};
    rx_k2[16 * g +: 16] = {k2_odd, k2_even};
  endtask

  task automatic fail_port(input int p, input logic value);
    sf[p] = value;
    k_valid[p] = !value;
  endtask

  // A command word and a write pulse of one cycle, as the register file
  // gives them, and time for the command to act
  task automatic write_command(input int g, input logic [31:0] value);
    @(negedge clk);
    if (g == 0) cmd0 = value;
    else cmd1 = value;
    cmd_write[g] = 1'b1;
    @(negedge clk);
    cmd_write[g] = 1'b0;
    wait_cycles(6);
  endtask

  task automatic start_ring(input int g);
    reset_all(1'b0);
    receive(g, 8'h01, 8'h00, 8'h01, 8'h20);
    set_config(g, RING_NODE1);
    wait_cycles(8);
    expect_view(g, ring_idle(), "idle ring node 1");
  endtask

  // A new mode written to APS_CFG. The controller copies it at the next
  // edge, so that edge must still show the old state, and every edge from
  // the one after it, the first that acts on the new mode, must show
  // 'want'. No command, rejection or wait-to-restore may show in the
  // status either.
  task automatic change_mode(input int g, input logic [31:0] value, input group_view_t want, input int edges);
    group_view_t previous;
    group_view_t got;
    int wrong;
    int stale;
    @(negedge clk);
    previous = group_view(g);
    set_config(g, value);
    @(posedge clk);
    #1;
    expect_view(g, previous, $sformatf("at the edge that copies APS_CFG = %h", value));
    wrong = 0;
    stale = 0;
    for (int e = 1; e <= edges; e++) begin
      @(posedge clk);
      #1;
      got = group_view(g);
      if (got.status[20:15] != 6'd0) stale++;
      if (got !== want) begin
        wrong++;
        if (wrong <= 3)
          fail_check($sformatf("group %0d edge %0d of mode %h: %s, expected %s", g, e, value, show(got), show(want)));
      end
    end
    checks += 2;
    if (wrong > 3) fail_check($sformatf("group %0d wrong at %0d of %0d edges of mode %h", g, wrong, edges, value));
    if (stale != 0)
      fail_check($sformatf("group %0d status bits 20:15 set at %0d of %0d edges of mode %h", g, stale, edges, value));
  endtask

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

    // Mode changes with a command in effect
    begin_test("ring FS-R east to non-revertive unidirectional 1+1");
    start_ring(0);
    write_command(0, 32'h102);
    expect_view(0, ring_forced_east(), "FS-R east accepted");
    change_mode(0, 32'h0, linear_clear(32'h0), 300);
    end_test();

    // MS-R west in group 0 and MS-R east in group 1
    begin_test("ring MS-R on either span to non-revertive unidirectional 1+1");
    for (int g = 0; g < 2; g++) begin
      start_ring(g);
      write_command(g, {23'd0, g[0], 8'h03});
      expect_view(g, g ? make_view(2'b00, 2'b10, 16'h6262, 16'h1119, 24'h0b0806)
                       : make_view(2'b00, 2'b01, 16'h6060, 16'h1911, 24'h030406),
                  g ? "MS-R east accepted" : "MS-R west accepted");
      change_mode(g, 32'h0, linear_clear(32'h0), 300);
    end
    end_test();

    begin_test("ring FS-R east to non-revertive bidirectional 1+1");
    start_ring(0);
    write_command(0, 32'h102);
    expect_view(0, ring_forced_east(), "FS-R east accepted");
    change_mode(0, 32'h2, linear_clear(32'h2), 300);
    end_test();

    begin_test("ring FS-R east to revertive 1+1, unidirectional and bidirectional");
    for (int i = 0; i < 2; i++) begin
      start_ring(0);
      write_command(0, 32'h102);
      expect_view(0, ring_forced_east(), "FS-R east accepted");
      change_mode(0, i ? 32'h6 : 32'h4, linear_clear(i ? 32'h6 : 32'h4), 300);
    end
    end_test();

    begin_test("1+1 forced switch to ring");
    reset_all(1'b0);
    receive(0, 8'h01, 8'h00, 8'h01, 8'h20);
    cfg0 = 32'h6;
    wait_cycles(8);
    write_command(0, 32'h2);
    expect_view(0, make_view(2'b01, 2'b01, 16'he1e1, 16'h1515, 24'hc2050e), "forced switch accepted");
    change_mode(0, RING_NODE1, ring_idle(), 300);
    end_test();

    // Wait-to-restore of 100 ticks, so that it still runs for the whole watch
    begin_test("1+1 wait-to-restore running when the group becomes a ring");
    reset_all(1'b0);
    receive(0, 8'h01, 8'h00, 8'h01, 8'h20);
    timer0 = 32'd100;
    cfg0 = 32'h4;
    wait_cycles(8);
    @(negedge clk);
    fail_port(0, 1'b1);
    wait_cycles(6);
    expect_byte(sel_k1[7:0], 8'hc1, "K1 for SF on the working line");
    @(negedge clk);
    fail_port(0, 1'b0);
    wait_cycles(6);
    expect_byte(sel_k1[7:0], 8'h61, "K1 for wait-to-restore");
    expect_bit(status0[15], 1'b1, "status bit 15 with wait-to-restore running");
    expect_bit(sel_switch[0], 1'b1, "selector on the protection line during wait-to-restore");
    change_mode(0, RING_NODE1, ring_idle(), 300);
    end_test();

    // The far end's long-path SF-R, bridged and switched, arrives on the
    // east span while the west span fails and recovers.
    begin_test("ring wait-to-restore running when the group becomes 1+1");
    start_ring(0);
    set_timer(0, 32'd100);
    @(negedge clk);
    fail_port(0, 1'b1);
    receive(0, 8'h01, 8'h00, 8'hb1, 8'h0a);
    wait_cycles(6);
    expect_view(0, make_view(2'b01, 2'b01, 16'hb0b0, 16'h1a12, 24'h00050b), "switched west for SF-R");
    @(negedge clk);
    fail_port(0, 1'b0);
    wait_cycles(6);
    expect_view(0, make_view(2'b01, 2'b01, 16'h5050, 16'h1a12, 24'h008505), "wait-to-restore on the west span");
    change_mode(0, 32'h4, make_view(2'b00, 2'b01, 16'h0000, 16'h1414, 24'h8004b0), 300);
    end_test();

    // A rejected command under a forced switch, and a rejected code with no
    // command in effect, in group 1
    begin_test("command, span and rejection cleared in the first status after a mode change");
    start_ring(1);
    write_command(1, 32'h102);
    expect_view(1, ring_forced_east(), "FS-R east accepted");
    write_command(1, 32'h003);
    expect_view(1, make_view(2'b00, 2'b10, 16'hd2d2, 16'h1119, 24'h1a080d), "MS-R west rejected under FS-R east");
    change_mode(1, 32'h4, linear_clear(32'h4), 300);
    reset_all(1'b0);
    receive(1, 8'h01, 8'h00, 8'h01, 8'h20);
    wait_cycles(8);
    write_command(1, 32'h6);
    expect_view(1, make_view(2'b00, 2'b01, 16'h0000, 16'h1414, 24'hd00400), "command code 6 rejected");
    change_mode(1, 32'h2, linear_clear(32'h2), 300);
    end_test();

    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
