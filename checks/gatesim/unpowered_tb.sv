// Routed netlists with ports 2 and 3 unpowered: every output of u_port2 and u_port3 is X
`timescale 1ns/10ps

module unpowered_tb;
  `include "pins.svh"
  `include "apb.svh"
  `include "probes.svh"

  localparam int FRAME_WORDS = 9720;
  localparam int ROW_WORDS = 1080;
  localparam int OVERHEAD_WORDS = 36;
  localparam int FRAMES = 3;
  localparam int BUS_EDGE = 6;
  localparam int BUS_STAGES = 3;
  localparam int BIST_LIMIT = 200000;

  localparam logic [15:0] PORT_CTRL = 16'h0004;
  localparam logic [15:0] MBIST_CTRL = 16'h0010;
  localparam logic [15:0] MBIST_STATUS = 16'h0014;
  localparam logic [15:0] LOG_STATUS = 16'h0084;
  localparam logic [15:0] COUNTERS = 16'h0400;

  // Done, SRAMs 0 to 3 and 8 and 9 tested, none failed
  localparam logic [31:0] BIST_EXPECTED = {10'b0, 10'b0, 10'b11_0000_1111, 1'b0, 1'b1};

  ohp_top dut (.*);

  // Clocks stop low for a mode change
  logic clocks_running = 1;

  initial begin
    clk_core = 0;
    forever #3.75 if (clocks_running || clk_core) clk_core = ~clk_core;
  end

  initial begin
    pclk = 0;
    #3.3;
    forever #10 pclk = ~pclk;
  end

  int failures = 0;
  int core_edges = 0;
  bit checking = 0;

  task automatic fail(string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  initial force_unpowered();

  // Every output but scan_out, which in functional mode is the last flop of its chain
  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown({sel_switch, sel_bridge, sel_pass, sel_k1, sel_k2})) found = {found, " sel"};
    if ($isunknown({irq, apb_pready, apb_pslverr})) found = {found, " apb"};
    if ($isunknown({mbist_done, mbist_fail})) found = {found, " mbist"};
    if ($isunknown({dsc0_valid, dsc1_valid, dsc0_sof, dsc1_sof, dsc0_toh, dsc1_toh})) found = {found, " dsc01"};
    if ($isunknown({dsc2_valid, dsc2_data, dsc2_sof, dsc2_toh})) found = {found, " dsc2"};
    if ($isunknown({dsc3_valid, dsc3_data, dsc3_sof, dsc3_toh})) found = {found, " dsc3"};
    if (dsc0_valid && $isunknown(dsc0_data)) found = {found, " dsc0_data"};
    if (dsc1_valid && $isunknown(dsc1_data)) found = {found, " dsc1_data"};
    if ($isunknown(bus_out)) found = {found, " bus_out"};
    return found;
  endfunction

  task automatic check_flops(string when);
    int unknown;
    unknown = unknown_reset_flops(10);
    $display("%s: %0d of %0d flops with reset unknown, %0d of %0d without reset unknown (not checked)",
             when, unknown, FLOPS_WITH_RESET, unknown_other_flops(0), FLOPS_WITHOUT_RESET);
    if (unknown)
      fail($sformatf("%s: %0d flops with reset unknown", when, unknown));
  endtask

  // Outputs and bus on every core edge
  logic [271:0] bus_history [$];
  int unknown_edges = 0;
  int bus_errors = 0;

  always @(posedge clk_core) begin
    core_edges++;
    bus_history.push_back(bus_in);
  end

  always @(negedge clk_core) if (checking) begin
    string unknown;
    unknown = unknown_outputs();
    if (unknown != "") begin
      if (unknown_edges < 5)
        fail($sformatf("edge %0d: unknown%s", core_edges, unknown));
      unknown_edges++;
    end
    if (!mbist_en && bus_out !== bus_history[core_edges - BUS_STAGES]) begin
      if (bus_errors < 5)
        fail($sformatf("edge %0d: bus_out is not bus_in of edge %0d", core_edges, core_edges - BUS_STAGES + 1));
      bus_errors++;
    end
    bus_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // Receive frames: A1 and A2, then zeros, so the descrambled payload is the scrambler sequence itself
  logic scrambler [127];

  function automatic logic [31:0] sent_word(int word);
    return word < 12 ? 32'hf6f6f6f6 : word < 24 ? 32'h28282828 : 32'h0;
  endfunction

  function automatic logic [31:0] descrambled_word(int word);
    logic [31:0] expected;
    if (word < OVERHEAD_WORDS)
      return sent_word(word);
    for (int i = 0; i < 32; i++)
      expected[31 - i] = scrambler[(32 * (word - OVERHEAD_WORDS) + i) % 127];
    return sent_word(word) ^ expected;
  endfunction

  task automatic send_frames(int frames, int extra_words);
    for (int word = 0; word < frames * FRAME_WORDS + extra_words; word++) begin
      @(negedge clk_core);
      {rx0_valid, rx1_valid} = 2'b11;
      rx0_data = sent_word(word % FRAME_WORDS);
      rx1_data = rx0_data;
    end
    @(negedge clk_core);
    {rx0_valid, rx1_valid} = 2'b00;
  endtask

  // Descrambled words of ports 0 and 1
  int frame_starts [2];
  int word_index [2];
  int words_checked [2];
  int word_errors [2];

  task automatic watch_port(int port, logic valid, logic [31:0] data, logic sof, logic toh);
    if (!valid || mbist_en)
      return;
    if (sof === 1'b1) begin
      if (frame_starts[port] > 0 && word_index[port] != FRAME_WORDS)
        fail($sformatf("port %0d: frame start after %0d words", port, word_index[port]));
      frame_starts[port]++;
      word_index[port] = 0;
    end
    if (frame_starts[port] == 0)
      return;
    if (data !== descrambled_word(word_index[port] % FRAME_WORDS) ||
        toh !== (word_index[port] % ROW_WORDS < OVERHEAD_WORDS)) begin
      if (word_errors[port] < 5)
        fail($sformatf("port %0d word %0d: data %h toh %b, expected %h", port, word_index[port], data, toh,
                       descrambled_word(word_index[port] % FRAME_WORDS)));
      word_errors[port]++;
    end
    words_checked[port]++;
    word_index[port]++;
  endtask

  always @(posedge clk_core) begin
    watch_port(0, dsc0_valid, dsc0_data, dsc0_sof, dsc0_toh);
    watch_port(1, dsc1_valid, dsc1_data, dsc1_sof, dsc1_toh);
  end

  initial begin
    logic [31:0] data;
    int waited;
    int released;

    scrambler[0:6] = '{default: 1'b1};
    for (int i = 7; i < 127; i++)
      scrambler[i] = scrambler[i - 6] ^ scrambler[i - 7];

    quiet_inputs();
    rst_core_n = 0;
    presetn = 0;
    repeat (4) @(posedge pclk);
    @(negedge clk_core);
    rst_core_n = 1;
    released = core_edges;
    @(negedge pclk);
    presetn = 1;
    wait (core_edges >= released + BUS_EDGE);
    @(negedge clk_core);
    checking = 1;

    if (forced_known() != 0)
      fail($sformatf("%0d of %0d outputs of the unpowered ports are not X", forced_known(), FORCED_NETS));

    // After the counter SRAM has cleared itself
    repeat (300) @(posedge clk_core);
    @(negedge clk_core);
    check_flops("after reset");
    apb_read(PORT_CTRL, data);
    if (data !== 32'h30)
      fail($sformatf("PORT_CTRL reads %h", data));

    send_frames(FRAMES, 100);
    repeat (20) @(posedge clk_core);
    for (int port = 0; port < 2; port++) begin
      $display("port %0d: %0d frame starts, %0d descrambled words checked, %0d wrong", port, frame_starts[port],
               words_checked[port], word_errors[port]);
      if (frame_starts[port] < 2 || words_checked[port] < FRAME_WORDS)
        fail($sformatf("port %0d passed too few words", port));
    end
    @(negedge clk_core);
    check_flops("after traffic");

    apb_read(COUNTERS + 4 * (64 * 2 + 52), data);
    if (data !== 32'h0)
      fail($sformatf("port 2 LOS counter reads %h", data));
    apb_read(COUNTERS + 4 * (64 * 0 + 61), data);
    $display("port 0 frames counter reads %0d", data);
    apb_read(LOG_STATUS, data);
    $display("LOG_STATUS reads %h", data);

    // Into mbist mode with the clocks stopped
    checking = 0;
    clocks_running = 0;
    #100;
    mbist_en = 1;
    #100;
    clocks_running = 1;
    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1;

    apb_write(MBIST_CTRL, 32'h1);
    waited = 0;
    do begin
      repeat (100) @(posedge pclk);
      waited += 100;
      apb_read(MBIST_STATUS, data);
    end while (data[0] !== 1'b1 && waited < BIST_LIMIT);
    $display("MBIST_STATUS %h after about %0d pclk cycles: tested %b, failed %b, pins done %b fail %b", data,
             waited, data[11:2], data[21:12], mbist_done, mbist_fail);
    if (data !== BIST_EXPECTED || mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("MBIST_STATUS %h, expected %h", data, BIST_EXPECTED));

    apb_read(PORT_CTRL, data);
    if (data !== 32'h30)
      fail($sformatf("PORT_CTRL reads %h at the end", data));
    @(negedge clk_core);
    check_flops("after BIST");

    $display("%0d core edges, %0d with an unknown output", core_edges, unknown_edges);
    failures += apb_errors + bus_errors;
    if (failures) begin
      $error("%0d failures", failures);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end
endmodule
