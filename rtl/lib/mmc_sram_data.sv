// Data SRAM of one way, 256 words of 128 bits
module mmc_sram_data (
  input  logic clk,
  input  logic read,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic chip_enable;

  assign chip_enable = read | write;

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
