// APB3 slave on pclk and its crossing into clk_core.
// The pclk side loads address and data into holding registers and raises a
// level request, then holds pready low until the core side acknowledges, in
// a four-phase handshake (request high, acknowledge high, request low,
// acknowledge low). The core side copies the holding registers, passes the
// access to the register file and keeps its answer still while the
// acknowledge is high. An access that meets a core reset ends with pslverr.

module ohp_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_sync_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_slverr,
  input  logic        irq_core
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  typedef enum logic [2:0] {
    CORE_SETTLE,
    CORE_IDLE,
    CORE_CHECK,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  apb_state_t  apb_state;
  core_state_t core_state;

  logic        request;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        accept;

  logic        acknowledge;
  logic        core_ready;
  logic        request_core;
  logic        dropped;
  logic [31:0] answer_rdata;
  logic        answer_slverr;

  logic [1:0]  core_status;
  logic        acknowledge_apb;
  logic        core_ok;
  logic        core_released;
  logic [1:0]  wait_count;
  logic        irq_sync;

  // Core status seen from pclk
  // Both synchronizers are reset by presetn alone, so a core reset reaches
  // the state machine only at a pclk edge. A reset that cleared them between
  // edges could be taken by one state register and not another, and leave a
  // request raised that nothing clears. A core reset clears the readiness,
  // which stays low until the request falls, so a request in flight that
  // meets a core reset of any length still ends with pslverr.
  ohp_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b0)
  ) u_core_status_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     ({acknowledge, core_ready}),
    .q     (core_status)
  );

  assign acknowledge_apb = core_status[1];
  assign core_ok = core_status[0];

  // Release of the core reset synchronizer seen from pclk
  ohp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_release_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_sync_rst_n),
    .q     (core_released)
  );

  // APB slave
  // The access phase in which pready is already high is the end of the
  // previous transfer, not a new one.
  assign accept = apb_psel && !(apb_penable && apb_pready) && !acknowledge_apb && (apb_state == APB_IDLE);

  // An access that finds the core not ready waits three cycles, long enough
  // for the synchronizer to show a release that came just before the access.
  // It then ends with pslverr if the core reset is still asserted, or waits
  // for the core to come out of reset.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      wait_count <= 2'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      case (apb_state)
        APB_IDLE: begin
          wait_count <= 2'd2;
          request <= 1'b0;
          if (accept && core_ok) begin
            request <= 1'b1;
            apb_state <= APB_REQUEST;
          end else if (accept) begin
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          request <= 1'b0;
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else if (core_ok && !acknowledge_apb) begin
            request <= 1'b1;
            apb_state <= APB_REQUEST;
          end else if (!core_released) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_IDLE;
          end
        end
        APB_REQUEST: begin
          if (acknowledge_apb) begin
            apb_pready <= 1'b1;
            apb_pslverr <= answer_slverr;
            apb_prdata <= answer_rdata;
            request <= 1'b0;
            apb_state <= APB_RELEASE;
          end else if (!core_ok) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            request <= 1'b0;
            apb_state <= APB_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_apb) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Holding registers
  // No reset, so that presetn in the middle of a handshake cannot change
  // what the core side is about to copy.
  always_ff @(posedge pclk) begin
    if (accept) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  // Request into clk_core
  // Resets to 1, so that the core waits to see the request low before it
  // takes one, and never serves a request raised before its own reset.
  ohp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Core side
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_SETTLE;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      dropped <= 1'b0;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= 32'd0;
    end else begin
      reg_req <= 1'b0;
      case (core_state)
        CORE_SETTLE: begin
          if (!request_core) begin
            core_ready <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          dropped <= 1'b0;
          if (request_core) begin
            reg_write <= hold_write;
            reg_addr <= hold_addr;
            reg_wdata <= hold_wdata;
            core_state <= CORE_CHECK;
          end
        end
        CORE_CHECK: begin
          if (request_core) begin
            reg_req <= 1'b1;
            core_state <= CORE_BUSY;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_BUSY: begin
          // A request that falls while the register file works was reset
          // on the pclk side. Its answer is thrown away, because the pclk
          // side may already have raised a new request.
          if (!request_core) begin
            dropped <= 1'b1;
          end
          if (reg_ack && (dropped || !request_core)) begin
            core_state <= CORE_IDLE;
          end else if (reg_ack) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Answer registers
  // No reset: they only change while the acknowledge is low, and a core
  // reset must not change an answer that the pclk side is sampling.
  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_BUSY) && reg_ack) begin
      answer_rdata <= reg_rdata;
      answer_slverr <= reg_slverr;
    end
  end

  // Interrupt
  ohp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (irq_core),
    .q     (irq_sync)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
