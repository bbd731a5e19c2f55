// Every pin of ohp_top, for `ohp_top dut (.*)`

logic         clk_core;
logic         rst_core_n;
logic         pclk;
logic         presetn;
logic         rx0_valid, rx1_valid, rx2_valid, rx3_valid;
logic [31:0]  rx0_data, rx1_data, rx2_data, rx3_data;
wire          dsc0_valid, dsc1_valid, dsc2_valid, dsc3_valid;
wire  [31:0]  dsc0_data, dsc1_data, dsc2_data, dsc3_data;
wire          dsc0_sof, dsc1_sof, dsc2_sof, dsc3_sof;
wire          dsc0_toh, dsc1_toh, dsc2_toh, dsc3_toh;
wire  [3:0]   sel_switch;
wire  [3:0]   sel_bridge;
wire  [1:0]   sel_pass;
wire  [31:0]  sel_k1;
wire  [31:0]  sel_k2;
logic [271:0] bus_in;
wire  [271:0] bus_out;
logic         apb_psel;
logic         apb_penable;
logic         apb_pwrite;
logic [15:0]  apb_paddr;
logic [31:0]  apb_pwdata;
wire  [31:0]  apb_prdata;
wire          apb_pready;
wire          apb_pslverr;
wire          irq;
logic         test_mode;
logic         scan_en;
logic [10:0]  scan_in;
wire  [10:0]  scan_out;
logic         mbist_en;
wire          mbist_done;
wire          mbist_fail;

task automatic quiet_inputs();
  {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
  {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
  bus_in = '0;
  {apb_psel, apb_penable, apb_pwrite} = '0;
  apb_paddr = '0;
  apb_pwdata = '0;
  test_mode = 0;
  scan_en = 0;
  scan_in = '0;
  mbist_en = 0;
endtask
