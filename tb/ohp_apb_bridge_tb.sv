// Unit testbench of ohp_apb_bridge: core resets at every phase of an APB access.
`timescale 1ns/1ps
module ohp_apb_bridge_tb;

  localparam realtime PCLK_NS = 20.0;
  localparam int WAIT_LIMIT = 2000;
  localparam int REGISTERS = 16;

  // pclk 20 ns and clk_core 7.5 ns, with unrelated phases
  logic pclk = 1'b0;
  logic clk_core = 1'b0;

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  always #3.75 clk_core = ~clk_core;

  logic        presetn = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        core_meta;
  logic        core_sync_rst_n;
  logic        core_rst_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_slverr;

  ohp_apb_bridge dut (
    .pclk           (pclk),
    .apb_rst_n      (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .clk_core       (clk_core),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_slverr     (reg_slverr),
    .irq_core       (1'b0)
  );

  // The top's core reset synchronizer and the release register of the
  // register file's region, from the rst_core_n pin
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_meta <= 1'b0;
      core_sync_rst_n <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      core_meta <= 1'b1;
      core_sync_rst_n <= core_meta;
      core_rst_n <= core_sync_rst_n;
    end
  end

  // Register file on clk_core: sixteen words, answered three cycles after
  // the request, slave error above them
  logic [31:0] registers [REGISTERS];
  logic        pending;
  logic [1:0]  pending_delay;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      pending_delay <= 2'd0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_slverr <= 1'b0;
      for (int i = 0; i < REGISTERS; i++) registers[i] <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_slverr <= 1'b0;
      if (reg_req) begin
        pending <= 1'b1;
        pending_delay <= 2'd2;
        pending_write <= reg_write;
        pending_addr <= reg_addr;
        pending_wdata <= reg_wdata;
      end else if (pending && pending_delay != 2'd0) begin
        pending_delay <= pending_delay - 2'd1;
      end else if (pending) begin
        pending <= 1'b0;
        reg_ack <= 1'b1;
        reg_slverr <= pending_addr >= 16'(4 * REGISTERS);
        if (pending_addr < 16'(4 * REGISTERS)) begin
          if (pending_write) registers[pending_addr[5:2]] <= pending_wdata;
          else reg_rdata <= registers[pending_addr[5:2]];
        end
      end
    end
  end

  // Bookkeeping
  int errors = 0;
  int checks = 0;
  int cases_passed = 0;
  int cases_failed = 0;
  int errors_at_start = 0;
  string case_name;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR [%s] %0.1f ns: %s", case_name, $realtime, what);
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    errors_at_start = errors;
  endtask

  task automatic end_case();
    if (errors == errors_at_start) begin
      cases_passed++;
      $display("PASS %s", case_name);
    end else begin
      cases_failed++;
      $display("FAIL %s", case_name);
    end
  endtask

  // APB master
  // Signals change 1 ns after the pclk edge. The edge that samples the
  // setup phase is the accepting edge, two edges after the call.
  bit          apb_done;
  bit          apb_error;
  logic [31:0] apb_rdata;
  int          apb_cycles;

  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    apb_done = apb_pready === 1'b1;
    apb_error = apb_pslverr === 1'b1;
    apb_rdata = apb_prdata;
    apb_cycles = waits + 2;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Both resets
  task automatic restart();
    presetn = 1'b0;
    rst_core_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    rst_core_n = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // rst_core_n falls at 'fall' and is held ten pclk cycles
  task automatic core_reset_at(input realtime fall);
    #(fall - $realtime);
    rst_core_n = 1'b0;
    #(10 * PCLK_NS);
    rst_core_n = 1'b1;
  endtask

  // The split that two registers can take from one edge in hardware: the
  // pclk state machine moves on as if the core had gone, while 'request'
  // stays high. Both are forced just after the edge at 'edge_time' and keep
  // the forced values until the logic next assigns them.
  typedef enum {SPLIT_WAIT, SPLIT_RELEASE} split_t;

  task automatic split_at(input realtime edge_time, input split_t split);
    #(edge_time + 0.001 - $realtime);
    if (split == SPLIT_WAIT) force dut.apb_state = dut.APB_WAIT;
    else force dut.apb_state = dut.APB_RELEASE;
    force dut.request = 1'b1;
    #0;
    release dut.apb_state;
    release dut.request;
  endtask

  function automatic bit in_request();
    return dut.apb_state == dut.APB_REQUEST;
  endfunction

  function automatic bit in_wait();
    return dut.apb_state == dut.APB_WAIT;
  endfunction

  // The access that met the reset, then three writes and a read back
  int serial = 0;

  function automatic string outcome();
    if (!apb_done) return "no pready";
    if (apb_error) return "slave error";
    return "okay";
  endfunction

  task automatic after_reset(input string access);
    check(apb_done, $sformatf("%s: no pready in %0d pclk cycles", access, WAIT_LIMIT));
    wait (core_rst_n === 1'b1);
    for (int i = 0; i < 3; i++) begin
      serial++;
      apb_transfer(1'b1, 16'(4 * (serial % REGISTERS)), 32'h5a00_0000 | 32'(serial));
      check(apb_done && !apb_error, $sformatf("write %0d of 3 after the reset: %s after %0d pclk cycles", i + 1,
                                              outcome(), apb_cycles));
      if (!apb_done) return;
    end
    apb_transfer(1'b0, 16'(4 * (serial % REGISTERS)), 32'h0);
    check(apb_done && !apb_error && apb_rdata == (32'h5a00_0000 | 32'(serial)),
          $sformatf("read back after the reset: %h%s", apb_rdata, apb_error ? " (slave error)" : ""));
  endtask

  // An access with the core reset falling 'offset' ns after the edge 'edge_number'
  // edges from the setup edge
  task automatic reset_in_access(input int edge_number, input realtime offset);
    realtime setup_edge;
    restart();
    @(posedge pclk);
    setup_edge = $realtime + PCLK_NS;
    fork
      apb_transfer(1'b1, 16'h0004, 32'h0000_1234);
      core_reset_at(setup_edge + edge_number * PCLK_NS + offset);
    join
    after_reset($sformatf("write around the reset, %s", outcome()));
  endtask

  // The core reset falls 0.1 ns before the edge that follows the (skip+1)-th
  // edge after which the write was seen waiting, in APB_WAIT or in
  // APB_REQUEST, and the split is forced at that edge. With core_waking set
  // the write starts as the core leaves a reset, so that it has to wait.
  task automatic split_in_access(input bit waiting, input int skip, input bit core_waking, output bit reached);
    bit finished;
    int seen;
    realtime edge_time;
    restart();
    if (core_waking) begin
      rst_core_n = 1'b0;
      repeat (2) @(posedge pclk);
      #2;
      rst_core_n = 1'b1;
    end
    reached = 1'b0;
    finished = 1'b0;
    seen = 0;
    fork
      begin
        apb_transfer(1'b1, 16'h0008, 32'h0000_5678);
        finished = 1'b1;
      end
      for (int e = 0; e < 12 && !reached && !finished; e++) begin
        @(posedge pclk);
        #0.5;
        if (apb_psel === 1'b1 && (waiting ? in_wait() : in_request())) begin
          if (seen == skip) begin
            reached = 1'b1;
            edge_time = $realtime - 0.5 + PCLK_NS;
            fork
              core_reset_at(edge_time - 0.1);
              split_at(edge_time, waiting ? SPLIT_WAIT : SPLIT_RELEASE);
            join
          end
          seen++;
        end
      end
    join
    if (reached) after_reset("access met by the reset and the split");
  endtask

  // Core reset falls against each pclk edge, in ns
  localparam realtime RESET_OFFSETS [9] = '{-0.1, 0.1, 2.5, 5.0, 7.5, 10.0, 12.5, 15.0, 17.5};

  initial begin
    bit reached;
    int split_cases;

    begin_case("one write and its read back");
    restart();
    apb_transfer(1'b1, 16'h0000, 32'hcafe_0001);
    check(apb_done && !apb_error, $sformatf("write: %s", apb_done ? "done" : "no pready"));
    $display("  write took %0d pclk cycles, setup phase to pready", apb_cycles);
    apb_transfer(1'b0, 16'h0000, 32'h0);
    check(apb_done && !apb_error && apb_rdata == 32'hcafe_0001, $sformatf("read back %h", apb_rdata));
    apb_transfer(1'b0, 16'h0100, 32'h0);
    check(apb_done && apb_error, "read of an unmapped word ends with a slave error");
    end_case();

    // Core reset at each phase of a write, from the setup edge to past its end
    for (int edge_number = 0; edge_number < 8; edge_number++) begin
      begin_case($sformatf("core reset at edges %0d and %0d of a write, nine phases", edge_number,
                           edge_number + 1));
      foreach (RESET_OFFSETS[i]) reset_in_access(edge_number, RESET_OFFSETS[i]);
      end_case();
    end

    // The accepting edge taken as not ready by the state machine and as
    // ready by the request
    begin_case("split at the accepting edge: APB_WAIT with the request raised");
    restart();
    @(posedge pclk);
    fork
      apb_transfer(1'b1, 16'h000c, 32'h0000_9abc);
      core_reset_at($realtime + 2.0 * PCLK_NS - 0.1);
      split_at($realtime + 2.0 * PCLK_NS, SPLIT_WAIT);
    join
    after_reset("access met by the reset and the split");
    end_case();

    // The core's status falling at an edge in APB_REQUEST, taken by the
    // state machine and not by the request
    split_cases = 0;
    for (int skip = 0; skip < 4; skip++) begin
      begin_case($sformatf("split in APB_REQUEST, edge %0d: APB_RELEASE with the request raised", skip + 1));
      split_in_access(1'b0, skip, 1'b0, reached);
      if (reached) begin
        split_cases++;
        end_case();
      end else begin
        $display("  the write left APB_REQUEST before edge %0d", skip + 1);
      end
    end
    begin_case("split in APB_REQUEST reached");
    check(split_cases > 0, "no write was seen in APB_REQUEST");
    end_case();

    // An access that waits for the core to wake from a reset
    split_cases = 0;
    for (int skip = 0; skip < 4; skip++) begin
      begin_case($sformatf("split in APB_WAIT, edge %0d: APB_WAIT with the request raised", skip + 1));
      split_in_access(1'b1, skip, 1'b1, reached);
      if (reached) begin
        split_cases++;
        end_case();
      end else begin
        $display("  the write left APB_WAIT before edge %0d", skip + 1);
      end
    end
    begin_case("split in APB_WAIT reached");
    check(split_cases > 0, "no write was seen in APB_WAIT");
    end_case();

    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

endmodule
