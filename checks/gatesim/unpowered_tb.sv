// Routed netlists with ports 2 and 3 clamped, and unpowered (their outputs X) unless +powered is given
`timescale 1ns/10ps

module unpowered_tb;
  `include "pins.svh"
  `include "apb.svh"
  `include "probes.svh"

  localparam int FRAME_WORDS = 9720;
  localparam int ROW_WORDS = 1080;
  localparam int OVERHEAD_WORDS = 36;
  localparam int FRAMES = 5;
  localparam int BUS_EDGE = 6;
  localparam int BUS_STAGES = 3;
  localparam int BIST_LIMIT = 200000;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] PORT_CTRL = 16'h0004;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000c;
  localparam logic [15:0] MBIST_CTRL = 16'h0010;
  localparam logic [15:0] MBIST_STATUS = 16'h0014;
  localparam logic [15:0] TIMESTAMP = 16'h0018;
  localparam logic [15:0] TICK = 16'h001c;
  localparam logic [15:0] APS_CFG = 16'h0020;
  localparam logic [15:0] APS_CMD = 16'h0028;
  localparam logic [15:0] APS_STATUS = 16'h0030;
  localparam logic [15:0] APS_TIMER = 16'h0038;
  localparam logic [15:0] BER_WINDOW = 16'h0040;
  localparam logic [15:0] BER_SF = 16'h0044;
  localparam logic [15:0] BER_SD = 16'h0048;
  localparam logic [15:0] BER_STATUS = 16'h004c;
  localparam logic [15:0] LOG_READ = 16'h0080;
  localparam logic [15:0] LOG_STATUS = 16'h0084;
  localparam logic [15:0] UNLISTED = 16'h0088;
  localparam logic [15:0] COUNTERS = 16'h0400;
  localparam logic [15:0] LOG_ENTRIES = 16'h0800;
  localparam logic [15:0] PORTS = 16'h4000;

  // Port registers, as byte offsets in a port's region
  localparam logic [15:0] PORT_STATUS = 16'h000;
  localparam logic [15:0] PORT_STICKY = 16'h004;
  localparam logic [15:0] PORT_CONFIG = 16'h00c;
  localparam logic [15:0] PORT_DCC_SECTION = 16'h010;
  localparam logic [15:0] PORT_DCC_LINE = 16'h014;
  localparam logic [15:0] PORT_STS1 = 16'h100;
  localparam logic [15:0] PORT_SECTION_SRAM = 16'h400;
  localparam logic [15:0] PORT_LINE_SRAM = 16'h800;

  localparam logic [31:0] ID_VALUE = 32'h4f485031;
  // Descrambler on, lof_set 24, lof_clear 1: LOF clears one frame after framing
  localparam logic [31:0] PORT_CONFIG_VALUE = 32'h00011801;
  localparam logic [31:0] APS_1PLUS1 = 32'h6;
  localparam logic [31:0] APS_RING = 32'h2131;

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
  bit powered;
  string run;

  task automatic fail(string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // Powered ports run their own netlist and stay clamped like the unpowered ones
  initial begin
    powered = $test$plusargs("powered");
    run = powered ? "powered" : "unpowered";
    if (!powered)
      force_unpowered();
  end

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
    $display("%s: %0d of %0d flops with reset unknown, %0d of %0d without reset unknown, %0d of %0d top registers unknown",
             when, unknown, FLOPS_WITH_RESET, unknown_other_flops(0), FLOPS_WITHOUT_RESET,
             unknown_top_registers(0), TOP_REGISTERS);
    if (unknown)
      fail($sformatf("%s: %0d flops with reset unknown", when, unknown));
  endtask

  // APB helpers on top of apb.svh
  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic write_and_check(logic [15:0] address, logic [31:0] data, string name);
    apb_write(address, data);
    expect_read(address, data, name);
  endtask

  task automatic expect_slave_error(logic write, logic [15:0] address, string name);
    logic [31:0] unused;
    logic slave_error;
    apb_access(write, address, 32'h0, unused, slave_error);
    if (slave_error !== 1'b1)
      fail($sformatf("%s %s %h ends with pslverr %b", write ? "write to" : "read of", name, address, slave_error));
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

  // Every writable top register, before the traffic
  task automatic set_up_registers();
    // Ports 0 and 1 through a software reset; port_enable[3:2] stays 0, so ports 2 and 3 stay clamped
    apb_write(PORT_CTRL, 32'h03);
    expect_read(PORT_CTRL, 32'h33, "PORT_CTRL");
    repeat (10) @(posedge pclk);
    apb_write(PORT_CTRL, 32'h00);
    expect_read(PORT_CTRL, 32'h30, "PORT_CTRL");

    write_and_check(IRQ_ENABLE, 32'h1fff, "IRQ_ENABLE");
    write_and_check(TICK, 32'd99, "TICK");
    write_and_check(APS_TIMER, 32'h0000_0002, "APS_TIMER0");
    write_and_check(APS_TIMER + 4, 32'h0100_0003, "APS_TIMER1");
    write_and_check(APS_CFG, APS_1PLUS1, "APS_CFG0");
    write_and_check(APS_CFG + 4, 32'h0, "APS_CFG1");
    apb_write(APS_CMD + 4, 32'h0);

    // Port 0 declares SF and port 1 SD at the first errored frame; ports 2 and 3 must never count
    write_and_check(BER_WINDOW, 32'd2, "BER_WINDOW port 0");
    write_and_check(BER_SF, 32'h0000_0001, "BER_SF port 0");
    write_and_check(BER_SD, 32'h0002_0004, "BER_SD port 0");
    write_and_check(BER_WINDOW + 16, 32'd1, "BER_WINDOW port 1");
    write_and_check(BER_SF + 16, 32'h0010_0020, "BER_SF port 1");
    write_and_check(BER_SD + 16, 32'h0000_0001, "BER_SD port 1");
    for (int port = 2; port < 4; port++) begin
      write_and_check(BER_WINDOW + 16 * port, 32'd80, $sformatf("BER_WINDOW port %0d", port));
      write_and_check(BER_SF + 16 * port, 32'h00c8_0320, $sformatf("BER_SF port %0d", port));
      write_and_check(BER_SD + 16 * port, 32'h0000_0001, $sformatf("BER_SD port %0d", port));
    end

    write_and_check(LOG_READ, 32'h0, "LOG_READ");
    apb_write(LOG_STATUS, 32'h100);

    // Start acts only in mbist mode
    apb_write(MBIST_CTRL, 32'h1);
    expect_read(MBIST_STATUS, 32'h0, "MBIST_STATUS outside mbist mode");

    for (int port = 0; port < 2; port++)
      write_and_check(PORTS + 16'h1000 * port + PORT_CONFIG, PORT_CONFIG_VALUE, $sformatf("CONFIG of port %0d", port));

    // Clamped ports and unlisted addresses answer with an error, decided in the top
    for (int port = 2; port < 4; port++) begin
      expect_slave_error(1, PORTS + 16'h1000 * port + PORT_CONFIG, $sformatf("port %0d", port));
      expect_slave_error(0, PORTS + 16'h1000 * port + PORT_STATUS, $sformatf("port %0d", port));
    end
    expect_slave_error(0, UNLISTED, "an unlisted address");
  endtask

  task automatic show_aps(string after);
    logic [31:0] data;
    apb_read(APS_STATUS, data);
    $display("APS_STATUS0 %h after %s", data, after);
  endtask

  // Every DCC buffer of ports 0 and 1 made full, with its overflow flag cleared: the next captured
  // word is dropped, counted in counter 62 or 63, and logged as event 0x0b
  task automatic fill_dcc();
    logic [31:0] pointers;
    for (int port = 0; port < 2; port++)
      for (int line = 0; line < 2; line++) begin
        logic [15:0] address;
        address = PORTS + 16'h1000 * port + (line ? PORT_DCC_LINE : PORT_DCC_SECTION);
        apb_read(address, pointers);
        apb_write(address, {15'h0, 1'b1, pointers[7:0] + 8'd1, 8'h0});
      end
  endtask

  // Register traffic while ports 0 and 1 carry frames, one frame start at a time
  bit frames_sent = 0;

  task automatic exercise_during_traffic();
    for (int frame = 1; frame < FRAMES; frame++) begin
      wait (frame_starts[0] >= frame || frames_sent);
      if (frames_sent)
        return;
      fill_dcc();
      if (frame == 3)
        exercise_aps();
    end
  endtask

  // Commands on group 0 in 1+1 and ring mode
  task automatic exercise_aps();
    logic [31:0] data;
    logic [31:0] linear_commands [9] = '{2, 0, 3, 0, 4, 5, 0, 1, 0};
    logic [31:0] ring_commands [5] = '{32'h102, 32'h0, 32'h001, 32'h0, 32'h103};

    apb_write(APS_CMD, 32'h6);
    apb_read(APS_STATUS, data);
    if (data[20] !== 1'b1)
      fail($sformatf("APS_STATUS0 %h after command 6, expected the rejected bit", data));
    apb_write(APS_CMD, 32'h0);
    apb_read(APS_STATUS, data);
    if (data[20] !== 1'b0)
      fail($sformatf("APS_STATUS0 %h after a clear, expected no rejected bit", data));
    apb_write(APS_CMD, 32'h2);
    show_aps("FS with the BER defects of both lines");

    // BER defects off, so that the commands below can be served, and a new window for port 1
    for (int port = 0; port < 2; port++) begin
      apb_write(BER_SF + 16 * port, 32'h0);
      apb_write(BER_SD + 16 * port, 32'h0);
    end
    apb_write(BER_WINDOW + 16, 32'd3);

    // FS, MS, MS to working, EXER and LP, with clears between
    foreach (linear_commands[i]) begin
      apb_write(APS_CMD, linear_commands[i]);
      show_aps($sformatf("command %0d", linear_commands[i]));
    end

    write_and_check(APS_CFG, APS_RING, "APS_CFG0 ring");
    // FS-R east, LP-S west and MS-R east, with clears between; the next APS_CFG write clears MS-R
    foreach (ring_commands[i]) begin
      apb_write(APS_CMD, ring_commands[i]);
      show_aps($sformatf("ring command %h", ring_commands[i]));
    end
    write_and_check(APS_CFG, APS_1PLUS1, "APS_CFG0");

    apb_read(IRQ_STATUS, data);
    $display("IRQ_STATUS %h, irq %b, during traffic", data, irq);
    apb_write(IRQ_STATUS, 32'h1fff);
  endtask

  // Counters, log and port registers, after the traffic
  task automatic read_back();
    logic [31:0] data;
    logic [31:0] status;
    int entries;
    int logged [4];
    int codes [16];
    string code_list = "";

    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 64; index++) begin
        apb_read(COUNTERS + 4 * (64 * port + index), data);
        if (port >= 2 && data !== 32'h0)
          fail($sformatf("port %0d counter %0d reads %h", port, index, data));
        if (port < 2 && index inside {49, 61})
          $display("port %0d counter %0d reads %0d", port, index, data);
      end
    apb_write(COUNTERS + 4 * 61, 32'h0);
    expect_read(COUNTERS + 4 * 61, 32'h0, "port 0 counter 61 after a write of 0");

    apb_read(LOG_STATUS, status);
    entries = status[8] ? 256 : status[7:0];
    for (int entry = 0; entry < entries; entry++) begin
      apb_read(LOG_ENTRIES + 4 * entry, data);
      logged[data[15:14]]++;
      codes[data[11:8]]++;
    end
    foreach (codes[code])
      if (codes[code])
        code_list = {code_list, $sformatf(" %0d of 0x%02h", codes[code], 8'(code))};
    $display("LOG_STATUS %h: %0d entries from ports 0 to 3: %0d %0d %0d %0d, events%s", status, entries,
             logged[0], logged[1], logged[2], logged[3], code_list);
    if (entries == 0 || logged[2] || logged[3])
      fail("the log should hold events of ports 0 and 1 only");
    apb_write(LOG_READ, status[7:0]);
    apb_read(LOG_STATUS, status);
    if (status[9] !== 1'b1)
      fail($sformatf("LOG_STATUS %h after the read pointer reached the write pointer", status));
    apb_write(LOG_STATUS, 32'h100);

    for (int port = 0; port < 2; port++) begin
      logic [15:0] base;
      base = PORTS + 16'h1000 * port;
      for (int offset = 0; offset < 32; offset += 4) begin
        apb_read(base + offset, data);
        $display("port %0d register %h reads %h", port, offset / 4, data);
      end
      for (int channel = 0; channel < 48; channel += 7)
        apb_read(base + PORT_STS1 + 4 * channel, data);
      apb_write(base + PORT_STICKY, 32'h1f);
      apb_read(base + PORT_DCC_SECTION, status);
      if (status[7:0] != 0)
        apb_read(base + PORT_SECTION_SRAM, data);
      apb_write(base + PORT_DCC_SECTION, {15'h0, 1'b1, status[7:0], 8'h0});
      apb_read(base + PORT_DCC_LINE, status);
      if (status[7:0] != 0)
        apb_read(base + PORT_LINE_SRAM, data);
      apb_write(base + PORT_DCC_LINE, {15'h0, 1'b1, status[7:0], 8'h0});
    end

    for (int port = 0; port < 4; port++) begin
      apb_read(BER_STATUS + 16 * port, data);
      $display("BER_STATUS of port %0d reads %h", port, data);
      if (port >= 2 && data !== 32'h0)
        fail($sformatf("BER_STATUS of port %0d reads %h", port, data));
    end
    apb_read(APS_STATUS + 4, data);
    $display("APS_STATUS1 reads %h", data);
    apb_read(TIMESTAMP, data);
    apb_read(IRQ_STATUS, data);
    $display("IRQ_STATUS %h, irq %b, after traffic", data, irq);
    apb_write(IRQ_STATUS, 32'h1fff);
    expect_read(ID, ID_VALUE, "ID");
  endtask

  // Registers and outputs at the end, and the files that the report and the other run compare
  task automatic check_end();
    string folder;
    int unknown;
    int fd;

    if (!$value$plusargs("state=%s", folder)) begin
      fail("no +state folder");
      return;
    end
    fd = $fopen({folder, "/unknown_registers.txt"}, "w");
    if (!fd) begin
      fail($sformatf("cannot write to %s", folder));
      return;
    end
    $fdisplay(fd, "# %0d top registers", TOP_REGISTERS);
    unknown = unknown_top_registers(fd);
    $fdisplay(fd, "# end");
    $fclose(fd);
    $display("%s run: %0d of %0d top registers known at the end", run, TOP_REGISTERS - unknown, TOP_REGISTERS);
    if (unknown)
      fail($sformatf("%0d top registers unknown at the end", unknown));

    fd = $fopen({folder, "/net_values.txt"}, "w");
    dump_nets(fd);
    $fclose(fd);

    if ($isunknown(scan_out))
      fail($sformatf("scan_out %b at the end", scan_out));
    if ($isunknown({dsc0_data, dsc1_data}) || unknown_outputs() != "")
      fail($sformatf("unknown outputs at the end:%s%s", unknown_outputs(),
                     $isunknown({dsc0_data, dsc1_data}) ? " dsc01_data" : ""));
  endtask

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

    if (!powered && forced_known() != 0)
      fail($sformatf("%0d of %0d outputs of the unpowered ports are not X", forced_known(), FORCED_NETS));

    // After the counter SRAM has cleared itself
    repeat (300) @(posedge clk_core);
    @(negedge clk_core);
    check_flops("after reset");
    expect_read(PORT_CTRL, 32'h30, "PORT_CTRL");
    expect_read(ID, ID_VALUE, "ID");

    set_up_registers();
    fork
      begin
        send_frames(FRAMES, 100);
        frames_sent = 1;
      end
      exercise_during_traffic();
    join
    repeat (20) @(posedge clk_core);
    for (int port = 0; port < 2; port++) begin
      $display("port %0d: %0d frame starts, %0d descrambled words checked, %0d wrong", port, frame_starts[port],
               words_checked[port], word_errors[port]);
      if (frame_starts[port] < 2 || words_checked[port] < FRAME_WORDS)
        fail($sformatf("port %0d passed too few words", port));
    end
    @(negedge clk_core);
    check_flops("after traffic");
    read_back();
    check_flops("after the register reads");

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

    expect_read(PORT_CTRL, 32'h30, "PORT_CTRL at the end");
    @(negedge clk_core);
    check_flops("after BIST");
    check_end();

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
