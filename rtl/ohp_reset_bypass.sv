// Test-mode reset bypass from kit multiplexer cells

module ohp_reset_bypass #(
  parameter int WIDTH = 1
) (
  input  logic             test_mode,
  input  logic             pin_rst_n,
  input  logic [WIDTH-1:0] release_rst_n,
  output logic [WIDTH-1:0] rst_n
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_mux2_1 u_cell (
      .A0 (release_rst_n[i]),
      .A1 (pin_rst_n),
      .S  (test_mode),
      .X  (rst_n[i])
    );
  end

endmodule
