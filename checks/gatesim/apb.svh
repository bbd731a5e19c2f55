// APB3 master on pclk, for the gate-level testbenches

int apb_errors = 0;

task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic slave_error);
  int waited = 0;
  @(negedge pclk);
  apb_psel = 1;
  apb_penable = 0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = data;
  @(negedge pclk);
  apb_penable = 1;
  forever begin
    @(posedge pclk);
    if ($isunknown(apb_pready)) begin
      $display("apb: pready unknown at %0t", $time);
      apb_errors++;
      break;
    end
    if (apb_pready)
      break;
    if (++waited > 2000) begin
      $display("apb: no pready after %0d cycles, address %h", waited, address);
      apb_errors++;
      break;
    end
  end
  read_data = apb_prdata;
  slave_error = apb_pslverr;
  if (!write && $isunknown(apb_prdata)) begin
    $display("apb: read of %h returns %h", address, apb_prdata);
    apb_errors++;
  end
  if ($isunknown(apb_pslverr)) begin
    $display("apb: pslverr unknown, address %h", address);
    apb_errors++;
  end
  @(negedge pclk);
  apb_psel = 0;
  apb_penable = 0;
endtask

task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
  logic [31:0] unused;
  logic slave_error;
  apb_access(1, address, data, unused, slave_error);
  if (slave_error !== 1'b0) begin
    $display("apb: write of %h to %h ends with pslverr %b", data, address, slave_error);
    apb_errors++;
  end
endtask

task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
  logic slave_error;
  apb_access(0, address, 32'h0, data, slave_error);
  if (slave_error !== 1'b0) begin
    $display("apb: read of %h ends with pslverr %b", address, slave_error);
    apb_errors++;
  end
endtask
