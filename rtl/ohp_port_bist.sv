// Memory BIST of the two partition SRAMs

module ohp_port_bist (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic        mbist_start,

  input  logic [15:0] section_dout,
  output logic        section_men,
  output logic        section_wen,
  output logic        section_ren,
  output logic [7:0]  section_addr,
  output logic [15:0] section_din,

  input  logic [31:0] line_dout,
  output logic        line_men,
  output logic        line_wen,
  output logic        line_ren,
  output logic [7:0]  line_addr,
  output logic [31:0] line_din,

  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        section_fail,
  output logic        line_fail
);

  logic start;
  logic section_done;
  logic line_done;
  logic section_running;
  logic line_running;
  logic march_enable;
  logic march_clk;

  // The BIST port is only selected while mbist_en is high, so a start
  // outside BIST mode would test nothing and is ignored.
  assign start = mbist_start && mbist_en;

  // Both engines sit behind one gate that opens on a start and stays open
  // until the last compare has settled done and fail. Between runs nothing
  // in them changes, and read_data is only compared while running.
  // As at every gate of the partition, the clock also runs in reset.
  assign march_enable = start || section_running || line_running || !rst_n;

  ohp_clock_gate u_march_gate (
    .clk         (clk_core),
    .enable      (march_enable),
    .test_enable (scan_en),
    .gclk        (march_clk)
  );

  ohp_march #(
    .WIDTH (16)
  ) u_section_march (
    .clk_core  (march_clk),
    .rst_n     (rst_n),
    .start     (start),
    .bist_dout (section_dout),
    .done      (section_done),
    .fail      (section_fail),
    .running   (section_running),
    .bist_men  (section_men),
    .bist_wen  (section_wen),
    .bist_ren  (section_ren),
    .bist_addr (section_addr),
    .bist_din  (section_din)
  );

  ohp_march #(
    .WIDTH (32)
  ) u_line_march (
    .clk_core  (march_clk),
    .rst_n     (rst_n),
    .start     (start),
    .bist_dout (line_dout),
    .done      (line_done),
    .fail      (line_fail),
    .running   (line_running),
    .bist_men  (line_men),
    .bist_wen  (line_wen),
    .bist_ren  (line_ren),
    .bist_addr (line_addr),
    .bist_din  (line_din)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= section_done && line_done;
      mbist_fail <= section_fail || line_fail;
    end
  end

endmodule
