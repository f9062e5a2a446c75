module fse_value_bank
  import fse_pkg::*;
(
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [ROW_BITS-1:0] row,
  input  logic [LANES-1:0] write_data,
  output logic [LANES-1:0] read_data
);

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
