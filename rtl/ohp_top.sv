// Pielinen-OHP top: four port partitions, the APS controller and the
// shared units of the top band.
// Every output of ports 2 and 3 passes an isolation clamp. The st_, pm_,
// ev_, cfg_ and BIST outputs of every port are then captured once in the
// top and gated with that port's registered reset and clamp bits, so that
// a port in reset or clamped reads as signal fail with invalid K bytes and
// sends no counts or events.

module ohp_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         rx0_valid,
  input  logic [31:0]  rx0_data,
  input  logic         rx1_valid,
  input  logic [31:0]  rx1_data,
  input  logic         rx2_valid,
  input  logic [31:0]  rx2_data,
  input  logic         rx3_valid,
  input  logic [31:0]  rx3_data,

  output logic         dsc0_valid,
  output logic [31:0]  dsc0_data,
  output logic         dsc0_sof,
  output logic         dsc0_toh,
  output logic         dsc1_valid,
  output logic [31:0]  dsc1_data,
  output logic         dsc1_sof,
  output logic         dsc1_toh,
  output logic         dsc2_valid,
  output logic [31:0]  dsc2_data,
  output logic         dsc2_sof,
  output logic         dsc2_toh,
  output logic         dsc3_valid,
  output logic [31:0]  dsc3_data,
  output logic         dsc3_sof,
  output logic         dsc3_toh,

  output logic [3:0]   sel_switch,
  output logic [3:0]   sel_bridge,
  output logic [1:0]   sel_pass,
  output logic [31:0]  sel_k1,
  output logic [31:0]  sel_k2,

  input  logic [271:0] bus_in,
  output logic [271:0] bus_out,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Width of the outputs that clamp to 0
  localparam int AND_WIDTH = 139;

  // Top band regions with a release register each
  localparam int REGION_REGS = 0;
  localparam int REGION_APS = 1;
  localparam int REGION_CAPTURE = 2;
  localparam int REGION_COUNTERS = 3;
  localparam int REGION_LOG = 4;
  localparam int REGION_BUS = 5;
  localparam int REGIONS = 6;

  logic               core_rst_n;
  logic               apb_rst_n;
  logic [REGIONS-1:0] region_release;
  logic [REGIONS-1:0] region_rst_n;
  logic [3:0]         port_release;
  logic [3:0]         port_rst_n;
  logic [3:0]         port_live;
  logic [3:0]         port_open;
  logic [3:2]         clamp_enable;

  // Port pins as arrays
  logic [3:0]         rx_valid;
  logic [3:0][31:0]   rx_data;

  // Partition outputs
  logic [3:0][1:0]    port_scan_out;
  logic [3:0]         port_dsc_valid;
  logic [3:0][31:0]   port_dsc_data;
  logic [3:0]         port_dsc_sof;
  logic [3:0]         port_dsc_toh;
  logic [3:0]         port_cfg_ack;
  logic [3:0][31:0]   port_cfg_rdata;
  logic [3:0]         port_los;
  logic [3:0]         port_lof;
  logic [3:0]         port_oof;
  logic [3:0]         port_ais_l;
  logic [3:0]         port_rdi_l;
  logic [3:0]         port_sf;
  logic [3:0][7:0]    port_k1;
  logic [3:0][7:0]    port_k2;
  logic [3:0]         port_k_valid;
  logic [3:0]         port_frame;
  logic [3:0][8:0]    port_b2_errors;
  logic [3:0]         port_pm_valid;
  logic [3:0][5:0]    port_pm_index;
  logic [3:0][15:0]   port_pm_delta;
  logic [3:0]         port_ev_valid;
  logic [3:0][5:0]    port_ev_code;
  logic [3:0][7:0]    port_ev_data;
  logic [3:0]         port_mbist_done;
  logic [3:0]         port_mbist_fail;

  // Partition outputs after the clamps
  logic [3:0][1:0]    safe_scan_out;
  logic [3:0]         safe_dsc_valid;
  logic [3:0][31:0]   safe_dsc_data;
  logic [3:0]         safe_dsc_sof;
  logic [3:0]         safe_dsc_toh;
  logic [3:0]         safe_cfg_ack;
  logic [3:0][31:0]   safe_cfg_rdata;
  logic [3:0]         safe_los;
  logic [3:0]         safe_lof;
  logic [3:0]         safe_oof;
  logic [3:0]         safe_ais_l;
  logic [3:0]         safe_rdi_l;
  logic [3:0]         safe_sf;
  logic [3:0][7:0]    safe_k1;
  logic [3:0][7:0]    safe_k2;
  logic [3:0]         safe_k_valid;
  logic [3:0]         safe_frame;
  logic [3:0][8:0]    safe_b2_errors;
  logic [3:0]         safe_pm_valid;
  logic [3:0][5:0]    safe_pm_index;
  logic [3:0][15:0]   safe_pm_delta;
  logic [3:0]         safe_ev_valid;
  logic [3:0][5:0]    safe_ev_code;
  logic [3:0][7:0]    safe_ev_data;
  logic [3:0]         safe_mbist_done;
  logic [3:0]         safe_mbist_fail;

  // Captured and gated port outputs
  logic [3:0]         cap_los;
  logic [3:0]         cap_lof;
  logic [3:0]         cap_oof;
  logic [3:0]         cap_ais_l;
  logic [3:0]         cap_rdi_l;
  logic [3:0]         cap_aps_sf;
  logic [3:0][7:0]    cap_k1;
  logic [3:0][7:0]    cap_k2;
  logic [3:0]         cap_k_valid;
  logic [3:0]         cap_frame;
  logic [3:0][8:0]    cap_b2_errors;
  logic [3:0]         cap_pm_valid;
  logic [3:0][5:0]    cap_pm_index;
  logic [3:0][15:0]   cap_pm_delta;
  logic [3:0]         cap_ev_valid;
  logic [3:0][5:0]    cap_ev_code;
  logic [3:0][7:0]    cap_ev_data;
  logic [3:0]         cap_cfg_ack;
  logic [3:0][31:0]   cap_cfg_rdata;
  logic [3:0]         cap_mbist_done;
  logic [3:0]         cap_mbist_fail;
  logic [3:0][4:0]    cap_defects;

  // Register bus and register file outputs
  logic               reg_req;
  logic               reg_write;
  logic [15:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic               reg_slverr;
  logic               irq_core;
  logic [3:0]         port_soft_reset;
  logic [3:0]         port_enable;
  logic [3:0]         cfg_req;
  logic [3:0]         cfg_write;
  logic [3:0][9:0]    cfg_addr;
  logic [3:0][31:0]   cfg_wdata;
  logic [15:0]        timestamp;

  // APS
  logic               tick;
  logic [31:0]        aps_cfg0;
  logic [31:0]        aps_cfg1;
  logic [31:0]        aps_cmd0;
  logic [31:0]        aps_cmd1;
  logic [1:0]         aps_cmd_write;
  logic [31:0]        aps_timer0;
  logic [31:0]        aps_timer1;
  logic [31:0]        aps_status0;
  logic [31:0]        aps_status1;
  logic [1:0]         aps_group_change;

  // BER monitors
  logic [3:0][15:0]   ber_window;
  logic [3:0][15:0]   ber_sf_set;
  logic [3:0][15:0]   ber_sf_clear;
  logic [3:0][15:0]   ber_sd_set;
  logic [3:0][15:0]   ber_sd_clear;
  logic [3:0]         ber_restart;
  logic [3:0]         ber_sf;
  logic [3:0]         ber_sd;
  logic [3:0][19:0]   ber_count;
  logic [3:0]         ber_change;

  // Counters and log
  logic               pm_req;
  logic               pm_write;
  logic [7:0]         pm_addr;
  logic [31:0]        pm_wdata;
  logic               pm_ack;
  logic [31:0]        pm_rdata;
  logic               log_req;
  logic [7:0]         log_addr;
  logic               log_ack;
  logic [31:0]        log_rdata;
  logic               log_pointer_write;
  logic [7:0]         log_pointer_wdata;
  logic               log_overflow_clear;
  logic [7:0]         log_write_pointer;
  logic [7:0]         log_read_pointer;
  logic               log_overflow;
  logic               log_empty;
  logic               log_overflow_event;

  // Memory BIST
  logic               mbist_start;
  logic [21:0]        mbist_status;
  logic               mbist_finished;
  logic [3:0]         port_mbist_start;
  logic [1:0]         march_start;
  logic [1:0]         march_done;
  logic [1:0]         march_fail;
  logic [1:0]         march_men;
  logic [1:0]         march_wen;
  logic [1:0]         march_ren;
  logic [1:0][7:0]    march_addr;
  logic [1:0][31:0]   march_din;
  logic [1:0][31:0]   march_dout;
  logic [1:0]         march_running;
  logic               bist_clock_enable;
  logic               bist_clock;

  // Reset synchronizers
  ohp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ohp_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Release registers
  // Each region of the band and each port leaves reset from its own
  // register, one cycle after the synchronizer. A port's register also
  // applies its software reset bit. In test mode all of them are bypassed
  // so that the rst_core_n pin alone controls every reset.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      region_release <= '0;
      port_release <= 4'd0;
    end else begin
      region_release <= '1;
      port_release <= ~port_soft_reset;
    end
  end

  // The bypass is one kit mux a reset. Written as logic, synthesis folded
  // rst_core_n into a capture region's reset as an AND with its release
  // register, where test_mode no longer blocks the pin and the raw reset
  // reached the capture registers in the functional modes.
  ohp_reset_bypass #(.WIDTH(REGIONS)) u_region_bypass (
    .test_mode     (test_mode),
    .pin_rst_n     (rst_core_n),
    .release_rst_n (region_release),
    .rst_n         (region_rst_n)
  );

  ohp_reset_bypass #(.WIDTH(4)) u_port_bypass (
    .test_mode     (test_mode),
    .pin_rst_n     (rst_core_n),
    .release_rst_n (port_release),
    .rst_n         (port_rst_n)
  );

  // Clamps are held open in test mode.
  assign clamp_enable = port_enable[3:2] | {2{test_mode}};
  assign port_open = (~port_soft_reset & port_enable) | {4{test_mode}};

  // Stream gate
  // Changes in the same cycle as the port's release register, so the
  // capture registers ignore the port from the first cycle its outputs
  // may be clearing.
  always_ff @(posedge clk_core or negedge region_rst_n[REGION_CAPTURE]) begin
    if (!region_rst_n[REGION_CAPTURE]) begin
      port_live <= 4'd0;
    end else begin
      port_live <= port_open;
    end
  end

  // Pins to arrays
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};

  // Port partitions
  ohp_port u_port0 (
    .clk_core     (clk_core),
    .rst_n        (port_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (port_scan_out[0]),
    .rx_valid     (rx_valid[0]),
    .rx_data      (rx_data[0]),
    .dsc_valid    (port_dsc_valid[0]),
    .dsc_data     (port_dsc_data[0]),
    .dsc_sof      (port_dsc_sof[0]),
    .dsc_toh      (port_dsc_toh[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (port_cfg_ack[0]),
    .cfg_rdata    (port_cfg_rdata[0]),
    .st_los       (port_los[0]),
    .st_lof       (port_lof[0]),
    .st_oof       (port_oof[0]),
    .st_ais_l     (port_ais_l[0]),
    .st_rdi_l     (port_rdi_l[0]),
    .st_sf        (port_sf[0]),
    .st_k1        (port_k1[0]),
    .st_k2        (port_k2[0]),
    .st_k_valid   (port_k_valid[0]),
    .st_s1        (),
    .st_frame     (port_frame[0]),
    .st_b2_errors (port_b2_errors[0]),
    .pm_valid     (port_pm_valid[0]),
    .pm_index     (port_pm_index[0]),
    .pm_delta     (port_pm_delta[0]),
    .ev_valid     (port_ev_valid[0]),
    .ev_code      (port_ev_code[0]),
    .ev_data      (port_ev_data[0]),
    .mbist_en     (mbist_en),
    .mbist_start  (port_mbist_start[0]),
    .mbist_done   (port_mbist_done[0]),
    .mbist_fail   (port_mbist_fail[0])
  );

  ohp_port u_port1 (
    .clk_core     (clk_core),
    .rst_n        (port_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (port_scan_out[1]),
    .rx_valid     (rx_valid[1]),
    .rx_data      (rx_data[1]),
    .dsc_valid    (port_dsc_valid[1]),
    .dsc_data     (port_dsc_data[1]),
    .dsc_sof      (port_dsc_sof[1]),
    .dsc_toh      (port_dsc_toh[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (port_cfg_ack[1]),
    .cfg_rdata    (port_cfg_rdata[1]),
    .st_los       (port_los[1]),
    .st_lof       (port_lof[1]),
    .st_oof       (port_oof[1]),
    .st_ais_l     (port_ais_l[1]),
    .st_rdi_l     (port_rdi_l[1]),
    .st_sf        (port_sf[1]),
    .st_k1        (port_k1[1]),
    .st_k2        (port_k2[1]),
    .st_k_valid   (port_k_valid[1]),
    .st_s1        (),
    .st_frame     (port_frame[1]),
    .st_b2_errors (port_b2_errors[1]),
    .pm_valid     (port_pm_valid[1]),
    .pm_index     (port_pm_index[1]),
    .pm_delta     (port_pm_delta[1]),
    .ev_valid     (port_ev_valid[1]),
    .ev_code      (port_ev_code[1]),
    .ev_data      (port_ev_data[1]),
    .mbist_en     (mbist_en),
    .mbist_start  (port_mbist_start[1]),
    .mbist_done   (port_mbist_done[1]),
    .mbist_fail   (port_mbist_fail[1])
  );

  ohp_port u_port2 (
    .clk_core     (clk_core),
    .rst_n        (port_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (port_scan_out[2]),
    .rx_valid     (rx_valid[2]),
    .rx_data      (rx_data[2]),
    .dsc_valid    (port_dsc_valid[2]),
    .dsc_data     (port_dsc_data[2]),
    .dsc_sof      (port_dsc_sof[2]),
    .dsc_toh      (port_dsc_toh[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (port_cfg_ack[2]),
    .cfg_rdata    (port_cfg_rdata[2]),
    .st_los       (port_los[2]),
    .st_lof       (port_lof[2]),
    .st_oof       (port_oof[2]),
    .st_ais_l     (port_ais_l[2]),
    .st_rdi_l     (port_rdi_l[2]),
    .st_sf        (port_sf[2]),
    .st_k1        (port_k1[2]),
    .st_k2        (port_k2[2]),
    .st_k_valid   (port_k_valid[2]),
    .st_s1        (),
    .st_frame     (port_frame[2]),
    .st_b2_errors (port_b2_errors[2]),
    .pm_valid     (port_pm_valid[2]),
    .pm_index     (port_pm_index[2]),
    .pm_delta     (port_pm_delta[2]),
    .ev_valid     (port_ev_valid[2]),
    .ev_code      (port_ev_code[2]),
    .ev_data      (port_ev_data[2]),
    .mbist_en     (mbist_en),
    .mbist_start  (port_mbist_start[2]),
    .mbist_done   (port_mbist_done[2]),
    .mbist_fail   (port_mbist_fail[2])
  );

  ohp_port u_port3 (
    .clk_core     (clk_core),
    .rst_n        (port_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (port_scan_out[3]),
    .rx_valid     (rx_valid[3]),
    .rx_data      (rx_data[3]),
    .dsc_valid    (port_dsc_valid[3]),
    .dsc_data     (port_dsc_data[3]),
    .dsc_sof      (port_dsc_sof[3]),
    .dsc_toh      (port_dsc_toh[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (port_cfg_ack[3]),
    .cfg_rdata    (port_cfg_rdata[3]),
    .st_los       (port_los[3]),
    .st_lof       (port_lof[3]),
    .st_oof       (port_oof[3]),
    .st_ais_l     (port_ais_l[3]),
    .st_rdi_l     (port_rdi_l[3]),
    .st_sf        (port_sf[3]),
    .st_k1        (port_k1[3]),
    .st_k2        (port_k2[3]),
    .st_k_valid   (port_k_valid[3]),
    .st_s1        (),
    .st_frame     (port_frame[3]),
    .st_b2_errors (port_b2_errors[3]),
    .pm_valid     (port_pm_valid[3]),
    .pm_index     (port_pm_index[3]),
    .pm_delta     (port_pm_delta[3]),
    .ev_valid     (port_ev_valid[3]),
    .ev_code      (port_ev_code[3]),
    .ev_data      (port_ev_data[3]),
    .mbist_en     (mbist_en),
    .mbist_start  (port_mbist_start[3]),
    .mbist_done   (port_mbist_done[3]),
    .mbist_fail   (port_mbist_fail[3])
  );

  // Isolation clamps
  // Ports 2 and 3 sit in the switched domain. Fail flags clamp to 1 and
  // everything else to 0, which is what a port in reset drives. Ports 0
  // and 1 pass straight through.
  for (genvar p = 0; p < 4; p++) begin : g_isolation
    logic [AND_WIDTH-1:0] and_in;
    logic [AND_WIDTH-1:0] and_out;
    logic [3:0]           or_in;
    logic [3:0]           or_out;

    assign and_in = {
      port_scan_out[p],
      port_dsc_valid[p],
      port_dsc_data[p],
      port_dsc_sof[p],
      port_dsc_toh[p],
      port_cfg_ack[p],
      port_cfg_rdata[p],
      port_ais_l[p],
      port_rdi_l[p],
      port_k1[p],
      port_k2[p],
      port_k_valid[p],
      port_frame[p],
      port_b2_errors[p],
      port_pm_valid[p],
      port_pm_index[p],
      port_pm_delta[p],
      port_ev_valid[p],
      port_ev_code[p],
      port_ev_data[p],
      port_mbist_done[p],
      port_mbist_fail[p]
    };

    assign or_in = {port_los[p], port_lof[p], port_oof[p], port_sf[p]};

    if (p >= 2) begin : g_clamp
      ohp_clamp_and #(
        .WIDTH (AND_WIDTH)
      ) u_clamp_and (
        .data_in  (and_in),
        .enable   (clamp_enable[p]),
        .data_out (and_out)
      );

      ohp_clamp_or #(
        .WIDTH (4)
      ) u_clamp_or (
        .data_in  (or_in),
        .enable   (clamp_enable[p]),
        .data_out (or_out)
      );
    end else begin : g_direct
      assign and_out = and_in;
      assign or_out = or_in;
    end

    assign {
      safe_scan_out[p],
      safe_dsc_valid[p],
      safe_dsc_data[p],
      safe_dsc_sof[p],
      safe_dsc_toh[p],
      safe_cfg_ack[p],
      safe_cfg_rdata[p],
      safe_ais_l[p],
      safe_rdi_l[p],
      safe_k1[p],
      safe_k2[p],
      safe_k_valid[p],
      safe_frame[p],
      safe_b2_errors[p],
      safe_pm_valid[p],
      safe_pm_index[p],
      safe_pm_delta[p],
      safe_ev_valid[p],
      safe_ev_code[p],
      safe_ev_data[p],
      safe_mbist_done[p],
      safe_mbist_fail[p]
    } = and_out;

    assign {safe_los[p], safe_lof[p], safe_oof[p], safe_sf[p]} = or_out;
  end

  // Descrambled words and scan chains to the pins
  assign {dsc3_valid, dsc2_valid, dsc1_valid, dsc0_valid} = safe_dsc_valid;
  assign {dsc3_data, dsc2_data, dsc1_data, dsc0_data} = safe_dsc_data;
  assign {dsc3_sof, dsc2_sof, dsc1_sof, dsc0_sof} = safe_dsc_sof;
  assign {dsc3_toh, dsc2_toh, dsc1_toh, dsc0_toh} = safe_dsc_toh;

  // The top's own chains (8 and 9 on clk_core, 10 on pclk) are stitched
  // in layout, so they read 0 here.
  assign scan_out = {3'b000, safe_scan_out[3], safe_scan_out[2], safe_scan_out[1], safe_scan_out[0]};

  // Capture registers
  // One register stage after the partition's own output register, with a
  // port that is not live forced to its reset values. The APS signal fail
  // also takes the BER monitor's, in the same stage.
  for (genvar p = 0; p < 4; p++) begin : g_capture
    always_ff @(posedge clk_core or negedge region_rst_n[REGION_CAPTURE]) begin
      if (!region_rst_n[REGION_CAPTURE]) begin
        cap_los[p] <= 1'b1;
        cap_lof[p] <= 1'b1;
        cap_oof[p] <= 1'b1;
        cap_ais_l[p] <= 1'b0;
        cap_rdi_l[p] <= 1'b0;
        cap_aps_sf[p] <= 1'b1;
        cap_k_valid[p] <= 1'b0;
        cap_frame[p] <= 1'b0;
        cap_pm_valid[p] <= 1'b0;
        cap_ev_valid[p] <= 1'b0;
        cap_cfg_ack[p] <= 1'b0;
        cap_mbist_done[p] <= 1'b0;
        cap_mbist_fail[p] <= 1'b0;
      end else begin
        cap_los[p] <= safe_los[p] || !port_live[p];
        cap_lof[p] <= safe_lof[p] || !port_live[p];
        cap_oof[p] <= safe_oof[p] || !port_live[p];
        cap_ais_l[p] <= safe_ais_l[p] && port_live[p];
        cap_rdi_l[p] <= safe_rdi_l[p] && port_live[p];
        cap_aps_sf[p] <= safe_sf[p] || !port_live[p] || ber_sf[p];
        cap_k_valid[p] <= safe_k_valid[p] && port_live[p];
        cap_frame[p] <= safe_frame[p] && port_live[p];
        cap_pm_valid[p] <= safe_pm_valid[p] && port_live[p];
        cap_ev_valid[p] <= safe_ev_valid[p] && port_live[p];
        cap_cfg_ack[p] <= safe_cfg_ack[p] && port_live[p];
        cap_mbist_done[p] <= safe_mbist_done[p];
        cap_mbist_fail[p] <= safe_mbist_fail[p];
      end
    end

    assign cap_defects[p] = {cap_rdi_l[p], cap_ais_l[p], cap_oof[p], cap_lof[p], cap_los[p]};

    // Payload captures
    // Each field sits behind a clock gate of its own in the RTL, because
    // synthesis leaves an enable that comes straight from the partition's
    // pins as a multiplexer. The B2 count, PM and event fields and the read
    // data load only with their strobe, which is the only cycle the BER
    // monitor, the counters, the log and the register file sample them.
    // The K bytes load only when they change.
    logic [7:0] k1_next;
    logic [7:0] k2_next;
    logic       k_clock_enable;
    logic       k_clock;
    logic       b2_clock;
    logic       pm_clock;
    logic       ev_clock;
    logic       cfg_clock;

    assign k1_next = port_live[p] ? safe_k1[p] : 8'd0;
    assign k2_next = port_live[p] ? safe_k2[p] : 8'd0;
    // Every capture gate also runs in reset, because a reset held from
    // power-up has no falling edge in simulation, and the registers behind
    // a stopped gate would not take it.
    logic capture_reset;

    assign capture_reset = !region_rst_n[REGION_CAPTURE];
    assign k_clock_enable = (k1_next != cap_k1[p]) || (k2_next != cap_k2[p]) || capture_reset;

    ohp_clock_gate u_k_clock_gate (
      .clk         (clk_core),
      .enable      (k_clock_enable),
      .test_enable (scan_en),
      .gclk        (k_clock)
    );

    ohp_clock_gate u_b2_clock_gate (
      .clk         (clk_core),
      .enable      ((safe_frame[p] && port_live[p]) || capture_reset),
      .test_enable (scan_en),
      .gclk        (b2_clock)
    );

    ohp_clock_gate u_pm_clock_gate (
      .clk         (clk_core),
      .enable      ((safe_pm_valid[p] && port_live[p]) || capture_reset),
      .test_enable (scan_en),
      .gclk        (pm_clock)
    );

    ohp_clock_gate u_ev_clock_gate (
      .clk         (clk_core),
      .enable      ((safe_ev_valid[p] && port_live[p]) || capture_reset),
      .test_enable (scan_en),
      .gclk        (ev_clock)
    );

    ohp_clock_gate u_cfg_clock_gate (
      .clk         (clk_core),
      .enable      ((safe_cfg_ack[p] && port_live[p]) || capture_reset),
      .test_enable (scan_en),
      .gclk        (cfg_clock)
    );

    always_ff @(posedge k_clock or negedge region_rst_n[REGION_CAPTURE]) begin
      if (!region_rst_n[REGION_CAPTURE]) begin
        cap_k1[p] <= 8'd0;
        cap_k2[p] <= 8'd0;
      end else begin
        cap_k1[p] <= k1_next;
        cap_k2[p] <= k2_next;
      end
    end

    always_ff @(posedge b2_clock or negedge region_rst_n[REGION_CAPTURE]) begin
      if (!region_rst_n[REGION_CAPTURE]) begin
        cap_b2_errors[p] <= 9'd0;
      end else begin
        cap_b2_errors[p] <= safe_b2_errors[p];
      end
    end

    always_ff @(posedge pm_clock or negedge region_rst_n[REGION_CAPTURE]) begin
      if (!region_rst_n[REGION_CAPTURE]) begin
        cap_pm_index[p] <= 6'd0;
        cap_pm_delta[p] <= 16'd0;
      end else begin
        cap_pm_index[p] <= safe_pm_index[p];
        cap_pm_delta[p] <= safe_pm_delta[p];
      end
    end

    always_ff @(posedge ev_clock or negedge region_rst_n[REGION_CAPTURE]) begin
      if (!region_rst_n[REGION_CAPTURE]) begin
        cap_ev_code[p] <= 6'd0;
        cap_ev_data[p] <= 8'd0;
      end else begin
        cap_ev_code[p] <= safe_ev_code[p];
        cap_ev_data[p] <= safe_ev_data[p];
      end
    end

    always_ff @(posedge cfg_clock or negedge region_rst_n[REGION_CAPTURE]) begin
      if (!region_rst_n[REGION_CAPTURE]) begin
        cap_cfg_rdata[p] <= 32'd0;
      end else begin
        cap_cfg_rdata[p] <= safe_cfg_rdata[p];
      end
    end
  end

  // APB bridge and registers
  ohp_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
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
    .core_rst_n     (region_rst_n[REGION_REGS]),
    .core_sync_rst_n (core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_slverr     (reg_slverr),
    .irq_core       (irq_core)
  );

  ohp_regs u_regs (
    .clk_core           (clk_core),
    .rst_n              (region_rst_n[REGION_REGS]),
    .test_mode          (test_mode),
    .mbist_en           (mbist_en),
    .req                (reg_req),
    .write              (reg_write),
    .addr               (reg_addr),
    .wdata              (reg_wdata),
    .ack                (reg_ack),
    .rdata              (reg_rdata),
    .slverr             (reg_slverr),
    .irq_core           (irq_core),
    .port_soft_reset    (port_soft_reset),
    .port_enable        (port_enable),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cap_cfg_ack),
    .cfg_rdata          (cap_cfg_rdata),
    .port_defects       (cap_defects),
    .tick               (tick),
    .aps_cfg0           (aps_cfg0),
    .aps_cfg1           (aps_cfg1),
    .aps_cmd0           (aps_cmd0),
    .aps_cmd1           (aps_cmd1),
    .aps_cmd_write      (aps_cmd_write),
    .aps_timer0         (aps_timer0),
    .aps_timer1         (aps_timer1),
    .aps_status0        (aps_status0),
    .aps_status1        (aps_status1),
    .aps_group_change   (aps_group_change),
    .ber_window         (ber_window),
    .ber_sf_set         (ber_sf_set),
    .ber_sf_clear       (ber_sf_clear),
    .ber_sd_set         (ber_sd_set),
    .ber_sd_clear       (ber_sd_clear),
    .ber_restart        (ber_restart),
    .ber_sf             (ber_sf),
    .ber_sd             (ber_sd),
    .ber_count          (ber_count),
    .ber_change         (ber_change),
    .mbist_start        (mbist_start),
    .mbist_status       (mbist_status),
    .mbist_finished     (mbist_finished),
    .pm_req             (pm_req),
    .pm_write           (pm_write),
    .pm_addr            (pm_addr),
    .pm_wdata           (pm_wdata),
    .pm_ack             (pm_ack),
    .pm_rdata           (pm_rdata),
    .log_req            (log_req),
    .log_addr           (log_addr),
    .log_ack            (log_ack),
    .log_rdata          (log_rdata),
    .log_pointer_write  (log_pointer_write),
    .log_pointer_wdata  (log_pointer_wdata),
    .log_overflow_clear (log_overflow_clear),
    .log_write_pointer  (log_write_pointer),
    .log_read_pointer   (log_read_pointer),
    .log_overflow       (log_overflow),
    .log_empty          (log_empty),
    .log_overflow_event (log_overflow_event),
    .timestamp          (timestamp)
  );

  // APS controller
  ohp_aps u_aps (
    .clk_core     (clk_core),
    .rst_n        (region_rst_n[REGION_APS]),
    .tick         (tick),
    .sf           (cap_aps_sf),
    .sd           (ber_sd),
    .k_valid      (cap_k_valid),
    .rx_k1        (cap_k1),
    .rx_k2        (cap_k2),
    .cfg0         (aps_cfg0),
    .cfg1         (aps_cfg1),
    .cmd0         (aps_cmd0),
    .cmd1         (aps_cmd1),
    .cmd_write    (aps_cmd_write),
    .timer0       (aps_timer0),
    .timer1       (aps_timer1),
    .sel_switch   (sel_switch),
    .sel_bridge   (sel_bridge),
    .sel_pass     (sel_pass),
    .sel_k1       (sel_k1),
    .sel_k2       (sel_k2),
    .status0      (aps_status0),
    .status1      (aps_status1),
    .group_change (aps_group_change)
  );

  // BER monitors
  for (genvar p = 0; p < 4; p++) begin : g_ber
    ohp_ber_monitor u_ber_monitor (
      .clk_core (clk_core),
      .rst_n    (region_rst_n[REGION_CAPTURE]),
      .frame    (cap_frame[p]),
      .errors   (cap_b2_errors[p]),
      .restart  (ber_restart[p]),
      .window   (ber_window[p]),
      .sf_set   (ber_sf_set[p]),
      .sf_clear (ber_sf_clear[p]),
      .sd_set   (ber_sd_set[p]),
      .sd_clear (ber_sd_clear[p]),
      .sf       (ber_sf[p]),
      .sd       (ber_sd[p]),
      .count    (ber_count[p]),
      .change   (ber_change[p])
    );
  end

  // Performance counters
  ohp_pm_counters u_pm_counters (
    .clk_core  (clk_core),
    .rst_n     (region_rst_n[REGION_COUNTERS]),
    .mbist_en  (mbist_en),
    .pm_valid  (cap_pm_valid),
    .pm_index  (cap_pm_index),
    .pm_delta  (cap_pm_delta),
    .reg_req   (pm_req),
    .reg_write (pm_write),
    .reg_addr  (pm_addr),
    .reg_wdata (pm_wdata),
    .reg_ack   (pm_ack),
    .reg_rdata (pm_rdata),
    .bist_men  (march_men[0]),
    .bist_wen  (march_wen[0]),
    .bist_ren  (march_ren[0]),
    .bist_addr (march_addr[0]),
    .bist_din  (march_din[0]),
    .bist_dout (march_dout[0])
  );

  // Event log
  ohp_event_log u_event_log (
    .clk_core       (clk_core),
    .rst_n          (region_rst_n[REGION_LOG]),
    .mbist_en       (mbist_en),
    .timestamp      (timestamp),
    .ev_valid       (cap_ev_valid),
    .ev_code        (cap_ev_code),
    .ev_data        (cap_ev_data),
    .reg_req        (log_req),
    .reg_addr       (log_addr),
    .reg_ack        (log_ack),
    .reg_rdata      (log_rdata),
    .pointer_write  (log_pointer_write),
    .pointer_wdata  (log_pointer_wdata),
    .overflow_clear (log_overflow_clear),
    .write_pointer  (log_write_pointer),
    .read_pointer   (log_read_pointer),
    .overflow       (log_overflow),
    .empty          (log_empty),
    .overflow_event (log_overflow_event),
    .bist_men       (march_men[1]),
    .bist_wen       (march_wen[1]),
    .bist_ren       (march_ren[1]),
    .bist_addr      (march_addr[1]),
    .bist_din       (march_din[1]),
    .bist_dout      (march_dout[1])
  );

  // Memory BIST
  // The march engines and the controller sit behind one clock gate, so
  // their whole tree stops while BIST is idle. It opens for a start in BIST
  // mode, while the controller or an engine runs, and for the one cycle
  // that clears the controller's finished pulse, and in reset, as the
  // capture gates do. Every register below is
  // then at rest, apart from an engine's read data register, which nothing
  // reads outside a run.
  assign bist_clock_enable = (mbist_start && mbist_en) || mbist_status[1] || mbist_finished
                             || (|march_running) || !region_rst_n[REGION_LOG]
                             || !region_rst_n[REGION_COUNTERS];

  ohp_clock_gate u_bist_clock_gate (
    .clk         (clk_core),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gclk        (bist_clock)
  );

  ohp_march #(
    .WIDTH (32)
  ) u_march_counters (
    .clk_core  (bist_clock),
    .rst_n     (region_rst_n[REGION_COUNTERS]),
    .start     (march_start[0]),
    .bist_dout (march_dout[0]),
    .done      (march_done[0]),
    .fail      (march_fail[0]),
    .running   (march_running[0]),
    .bist_men  (march_men[0]),
    .bist_wen  (march_wen[0]),
    .bist_ren  (march_ren[0]),
    .bist_addr (march_addr[0]),
    .bist_din  (march_din[0])
  );

  ohp_march #(
    .WIDTH (32)
  ) u_march_log (
    .clk_core  (bist_clock),
    .rst_n     (region_rst_n[REGION_LOG]),
    .start     (march_start[1]),
    .bist_dout (march_dout[1]),
    .done      (march_done[1]),
    .fail      (march_fail[1]),
    .running   (march_running[1]),
    .bist_men  (march_men[1]),
    .bist_wen  (march_wen[1]),
    .bist_ren  (march_ren[1]),
    .bist_addr (march_addr[1]),
    .bist_din  (march_din[1])
  );

  ohp_mbist_ctrl u_mbist_ctrl (
    .clk_core    (bist_clock),
    .rst_n       (region_rst_n[REGION_LOG]),
    .mbist_en    (mbist_en),
    .start       (mbist_start),
    .port_open   (port_open),
    .port_start  (port_mbist_start),
    .port_done   (cap_mbist_done),
    .port_fail   (cap_mbist_fail),
    .march_start (march_start),
    .march_done  (march_done),
    .march_fail  (march_fail),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .status      (mbist_status),
    .finished    (mbist_finished)
  );

  // Cross-connect bus
  ohp_bus_pipe u_bus_pipe (
    .clk_core (clk_core),
    .rst_n    (region_rst_n[REGION_BUS]),
    .bus_in   (bus_in),
    .bus_out  (bus_out)
  );

endmodule
