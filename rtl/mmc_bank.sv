// Bank partition, placed eight times (port list only; the body follows)
module mmc_bank
  import mmc_pkg::*;
#(
  parameter int ENTRIES = MISS_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // Crossbar into the bank, and the credits it returns
  input  logic acc_in_valid,
  input  logic [95:0] acc_in_data,
  output logic acc_in_free_input,
  output logic [1:0] acc_in_free_level1,
  output logic [1:0] acc_in_free_level2,
  output logic [1:0] acc_in_free_response,
  output logic [1:0] acc_in_free_pool,
  output logic [1:0] acc_in_free_entry,

  // Accesses out of the bank, with a credit back for each level
  output logic acc_out_valid,
  output logic [2:0] acc_out_bank,
  output logic [95:0] acc_out_data,
  input  logic acc_out_credit_level1,
  input  logic acc_out_credit_level2,

  // Finished lookups
  output logic rsp_valid,
  output logic [18:0] rsp_data,
  input  logic rsp_credit,

  // Miss requests
  output logic miss_valid,
  output logic [52:0] miss_data,
  input  logic miss_credit,

  // Fills
  input  logic fill_valid,
  input  logic [4:0] fill_entry,
  input  logic [255:0] fill_data,
  output logic fill_credit,

  // Slot shadow writes and flush
  input  logic cfg_valid,
  input  logic [107:0] cfg_data,
  input  logic cfg_flush
);

  assign scan_out = '0;
  assign acc_in_free_input = 1'b0;
  assign acc_in_free_level1 = '0;
  assign acc_in_free_level2 = '0;
  assign acc_in_free_response = '0;
  assign acc_in_free_pool = '0;
  assign acc_in_free_entry = '0;
  assign acc_out_valid = 1'b0;
  assign acc_out_bank = '0;
  assign acc_out_data = '0;
  assign rsp_valid = 1'b0;
  assign rsp_data = '0;
  assign miss_valid = 1'b0;
  assign miss_data = '0;
  assign fill_credit = 1'b0;

endmodule
