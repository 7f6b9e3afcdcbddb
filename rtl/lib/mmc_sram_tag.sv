// Tag SRAM of one way, 32 words of a 38-bit tag; the macro's upper 8 bits are written 0
module mmc_sram_tag (
  input  logic clk,
  input  logic read,
  input  logic write,
  input  logic [4:0] address,
  input  logic [37:0] write_data,
  output logic [37:0] read_data
);

  logic chip_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chip_enable = read | write;
  assign read_data = macro_data[37:0];

  fakeram_32x46 u_macro (
    .rd_out(macro_data),
    .addr_in(address),
    .we_in(write),
    .wd_in({8'h00, write_data}),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
