// Scan shift through all eleven chains of the routed netlists
`timescale 1ns/10ps

module scan_tb;
  `include "pins.svh"

  localparam int CHAINS = 11;
  localparam int MARGIN = 64;
  localparam int WRONG_LIMIT = 4000;
  localparam real PERIOD = 50.0;

  ohp_top dut (.*);

  int length [CHAINS];
  int longest, longest_port;
  logic stream_in [CHAINS][$];
  int mismatches [CHAINS];
  int first_known [CHAINS];
  int early [CHAINS];
  logic [31:0] prbs [CHAINS];

  // Both clocks run together at the shift rate
  logic shift_clock = 0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;
  assign clk_core = shift_clock;
  assign pclk = shift_clock;

  function automatic logic next_bit(int chain);
    prbs[chain] ^= prbs[chain] << 13;
    prbs[chain] ^= prbs[chain] >> 17;
    prbs[chain] ^= prbs[chain] << 5;
    return prbs[chain][0];
  endfunction

  // Stimulus kinds per chain
  typedef enum {PATTERN, ONES, ZEROS} fill_t;

  // A broken chain stops the run early, to keep a failing run short
  int wrong_bits = 0;

  task automatic shift(int cycles, fill_t port_fill, fill_t top_fill);
    repeat (cycles) begin
      if (wrong_bits > WRONG_LIMIT)
        return;
      for (int chain = 0; chain < CHAINS; chain++) begin
        fill_t fill;
        logic value;
        fill = chain < 8 ? port_fill : top_fill;
        value = fill == ONES ? 1'b1 : fill == ZEROS ? 1'b0 : next_bit(chain);
        scan_in[chain] = value;
        stream_in[chain].push_back(value);
      end
      @(posedge shift_clock);
      @(negedge shift_clock);
      compare();
    end
  endtask

  // After s shifts the last flop holds the bit that went in s - length shifts ago
  task automatic compare();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifts = stream_in[chain].size();
      logic seen = scan_out[chain];
      if (first_known[chain] < 0 && !$isunknown(seen))
        first_known[chain] = shifts;
      if (shifts < length[chain]) begin
        if (!$isunknown(seen))
          early[chain]++;
      end else if (seen !== stream_in[chain][shifts - length[chain]]) begin
        if (mismatches[chain] < 5)
          $display("chain %0d: shift %0d gives %b, expected %b", chain, shifts, seen,
                   stream_in[chain][shifts - length[chain]]);
        mismatches[chain]++;
        wrong_bits++;
      end
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    quiet_inputs();
    test_mode = 1;
    scan_en = 1;
    rst_core_n = 1;
    presetn = 1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      prbs[chain] = 32'h9e3779b9 * (chain + 1);
      first_known[chain] = -1;
    end
    longest = 0;
    longest_port = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      if (chain < 8)
        longest_port = length[chain] > longest_port ? length[chain] : longest_port;
    end

    // From X, then every flop at 1
    shift(longest + MARGIN, PATTERN, PATTERN);
    shift(longest + MARGIN, ONES, ONES);

    // Software resets and port enables held at 1, then at 0, while the ports shift
    shift(2 * longest_port + MARGIN, PATTERN, ONES);
    shift(longest + MARGIN, ONES, PATTERN);
    shift(2 * longest_port + MARGIN, PATTERN, ZEROS);
    shift(longest + MARGIN, PATTERN, PATTERN);

    if (wrong_bits > WRONG_LIMIT)
      $display("stopped after %0d wrong bits", wrong_bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = mismatches[chain] == 0 && early[chain] == 0 && first_known[chain] == length[chain] ? "ok" : "FAIL";
      $display("chain %0d length %0d: first known bit after %0d shifts, %0d known before, %0d of %0d bits wrong  %s",
               chain, length[chain], first_known[chain], early[chain], mismatches[chain],
               stream_in[chain].size() - length[chain] + 1, verdict);
      if (verdict != "ok")
        failed++;
    end
    if (failed) begin
      $error("%0d chains failed", failed);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end
endmodule
