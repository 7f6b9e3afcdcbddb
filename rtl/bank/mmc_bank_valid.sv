// Sector-valid flops of every set, way and sector
module mmc_bank_valid
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic checks_off,
  input  logic flush,

  // Read at the lookup's set and sector
  input  logic [4:0] read_set,
  input  logic [1:0] read_sector,
  output logic [WAYS-1:0] sector_valid,
  output logic [WAYS-1:0] occupied,

  // Claim of a victim way
  input  logic clear,
  input  logic [4:0] clear_set,
  input  logic [1:0] clear_way,

  // Fill done
  input  logic fill,
  input  logic [4:0] fill_set,
  input  logic [1:0] fill_way,
  input  logic [1:0] fill_sector
);

  logic [SETS-1:0][WAYS-1:0][SECTORS-1:0] valid;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sector_valid[w] = valid[read_set][w][read_sector];
      occupied[w] = |valid[read_set][w];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      valid <= '0;
    end else begin
      if (clear)
        valid[clear_set][clear_way] <= '0;
      if (fill)
        valid[fill_set][fill_way][fill_sector] <= 1'b1;
    end
  end

  // A claimed way is never filled in the cycle of its claim
  assert property (@(posedge clk) disable iff (checks_off) !(clear && fill && clear_set == fill_set && clear_way == fill_way));

endmodule
