// Four-state reset of the routed netlists from X
`timescale 1ns/10ps

module reset_tb;
  `include "pins.svh"
  `include "apb.svh"
  `include "probes.svh"

  localparam int CHECKED_CYCLES = 600;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SELECT_EDGE = 4;
  localparam int BUS_EDGE = 6;
  localparam int BUS_STAGES = 3;

  ohp_top dut (.*);

  initial begin
    clk_core = 0;
    forever #3.75 clk_core = ~clk_core;
  end

  initial begin
    pclk = 0;
    #3.3;
    forever #10 pclk = ~pclk;
  end

  // Outputs that must never be X or Z once the reset has taken effect
  function automatic string unknown_controls();
    string found = "";
    if ($isunknown(sel_switch)) found = {found, " sel_switch"};
    if ($isunknown(sel_bridge)) found = {found, " sel_bridge"};
    if ($isunknown(sel_pass)) found = {found, " sel_pass"};
    if ($isunknown(sel_k1)) found = {found, " sel_k1"};
    if ($isunknown(sel_k2)) found = {found, " sel_k2"};
    if ($isunknown(irq)) found = {found, " irq"};
    if ($isunknown(apb_pready)) found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    if ($isunknown(mbist_done)) found = {found, " mbist_done"};
    if ($isunknown(mbist_fail)) found = {found, " mbist_fail"};
    if ($isunknown({dsc0_valid, dsc1_valid, dsc2_valid, dsc3_valid})) found = {found, " dsc_valid"};
    if ($isunknown({dsc0_sof, dsc1_sof, dsc2_sof, dsc3_sof})) found = {found, " dsc_sof"};
    if ($isunknown({dsc0_toh, dsc1_toh, dsc2_toh, dsc3_toh})) found = {found, " dsc_toh"};
    if ($isunknown(bus_out)) found = {found, " bus_out"};
    return found;
  endfunction

  int core_edges = 0;
  int failures = 0;
  int unknown_cycles = 0;
  int bus_errors = 0;
  logic [271:0] bus_history [$];

  task automatic fail(string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // Core side: bus data, output checks
  initial begin
    quiet_inputs();
    rst_core_n = 0;
    presetn = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    if (sel_bridge !== 4'b0 || sel_switch !== 4'b0 || sel_k1 !== 32'b0 || bus_out !== 272'b0)
      fail($sformatf("outputs in reset: sel_bridge %b sel_switch %b sel_k1 %h", sel_bridge, sel_switch, sel_k1));
    @(negedge clk_core);
    rst_core_n = 1;

    repeat (CHECKED_CYCLES) begin
      @(posedge clk_core);
      core_edges++;
      bus_history.push_back(bus_in);
      @(negedge clk_core);
      if (core_edges == SELECT_EDGE) begin
        if (sel_bridge !== 4'b0101 || sel_switch !== 4'b0 || sel_pass !== 2'b0 ||
            sel_k1 !== 32'hc0c0c0c0 || sel_k2 !== 32'h04040404)
          fail($sformatf("edge %0d: sel_bridge %b sel_switch %b sel_pass %b sel_k1 %h sel_k2 %h",
                         core_edges, sel_bridge, sel_switch, sel_pass, sel_k1, sel_k2));
        else
          $display("edge %0d after release: sel_bridge %b, K1 %h, K2 %h  ok", core_edges, sel_bridge, sel_k1, sel_k2);
      end
      if (core_edges >= BUS_EDGE) begin
        string unknown;
        unknown = unknown_controls();
        if (unknown != "") begin
          if (unknown_cycles < 5)
            fail($sformatf("edge %0d: unknown%s", core_edges, unknown));
          unknown_cycles++;
        end
      end
      // The word taken at edge e leaves the third stage at edge e + 2
      if (core_edges < BUS_EDGE ? bus_out !== 272'b0 : bus_out !== bus_history[core_edges - BUS_STAGES]) begin
        if (bus_errors < 5)
          fail($sformatf("edge %0d: bus_out %h is not bus_in of edge %0d", core_edges, bus_out[31:0],
                         core_edges - BUS_STAGES + 1));
        bus_errors++;
      end
      bus_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // APB side
  initial begin
    logic [31:0] data;
    #1;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    wait (core_edges == 300);
    apb_read(16'h0000, data);
    if (data !== 32'h4f485031)
      fail($sformatf("ID reads %h", data));
    apb_read(16'h0004, data);
    if (data !== 32'h00000030)
      fail($sformatf("PORT_CTRL reads %h", data));
  end

  initial begin
    int unknown_reset, unknown_other;
    wait (core_edges == CHECKED_CYCLES);
    @(negedge clk_core);
    unknown_reset = unknown_reset_flops(10);
    unknown_other = unknown_other_flops(0);
    $display("%0d edges checked after release, %0d with an unknown control output", core_edges - BUS_EDGE + 1,
             unknown_cycles);
    $display("flops with reset: %0d of %0d unknown; flops without reset: %0d of %0d unknown (not checked)",
             unknown_reset, FLOPS_WITH_RESET, unknown_other, FLOPS_WITHOUT_RESET);
    if (unknown_reset)
      fail($sformatf("%0d flops with reset are unknown", unknown_reset));
    failures += apb_errors + bus_errors;
    if (failures) begin
      $error("%0d failures", failures);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end
endmodule
