// Memory BIST controller for the ten SRAMs.
// A start in BIST mode takes a snapshot of which ports are open, starts
// their engines and the top's two, and waits for each engine's done to
// fall and rise again. A port that was clamped or in software reset at the
// start counts as done and not failed, and its SRAMs stay marked as not
// tested.

module ohp_mbist_ctrl (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        start,
  input  logic [3:0]  port_open,

  output logic [3:0]  port_start,
  input  logic [3:0]  port_done,
  input  logic [3:0]  port_fail,

  output logic [1:0]  march_start,
  input  logic [1:0]  march_done,
  input  logic [1:0]  march_fail,

  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [21:0] status,
  output logic        finished
);

  logic       running;
  logic [5:0] armed;
  logic [5:0] complete;
  logic [5:0] unit_done;
  logic [5:0] unit_fail;
  logic [9:0] tested;
  logic [9:0] failed;
  logic       begin_run;

  // Units 0 to 3 are the ports, 4 the counter SRAM and 5 the log SRAM.
  assign unit_done = {march_done, port_done};
  assign unit_fail = {march_fail, port_fail};
  assign begin_run = start && mbist_en && !running;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      mbist_done <= 1'b0;
      finished <= 1'b0;
      armed <= 6'd0;
      complete <= 6'd0;
      tested <= 10'd0;
      failed <= 10'd0;
      port_start <= 4'd0;
      march_start <= 2'd0;
    end else begin
      port_start <= 4'd0;
      march_start <= 2'd0;
      finished <= 1'b0;
      if (begin_run) begin
        running <= 1'b1;
        mbist_done <= 1'b0;
        armed <= 6'd0;
        complete <= {2'b00, ~port_open};
        tested <= 10'd0;
        failed <= 10'd0;
        port_start <= port_open;
        march_start <= 2'b11;
      end else if (running && mbist_en) begin
        for (int u = 0; u < 6; u++) begin
          if (!unit_done[u]) begin
            armed[u] <= 1'b1;
          end
          if (armed[u] && unit_done[u] && !complete[u]) begin
            complete[u] <= 1'b1;
            if (u < 4) begin
              tested[2 * u] <= 1'b1;
              tested[2 * u + 1] <= 1'b1;
              failed[2 * u] <= unit_fail[u];
              failed[2 * u + 1] <= unit_fail[u];
            end else begin
              tested[u + 4] <= 1'b1;
              failed[u + 4] <= unit_fail[u];
            end
          end
        end
        if (&complete) begin
          running <= 1'b0;
          mbist_done <= 1'b1;
          finished <= 1'b1;
        end
      end else begin
        running <= 1'b0;
      end
    end
  end

  assign mbist_fail = |failed;
  assign status = {failed, tested, running, mbist_done};

endmodule
