module plu_sram_256x34
  import plu_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [WAITER_WIDTH-1:0] write_data,
  output logic [WAITER_WIDTH-1:0] read_data
);

  fakeram7_256x34 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
