// Flow table SRAM wrapper

module msf_flow_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Keep the macro idle during reset
  logic access;

  assign access = enable & rst_n;

  // Read data appears one cycle after the access and is undefined after an idle cycle or a write
  fakeram7_128x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (access)
  );

endmodule
