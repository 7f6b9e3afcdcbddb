// SRAM read cycle: tag compare, sector-valid check and way select, registered for extract.
// Every field of a lookup lies in one 8-byte half of its word, so only that half is kept.
// The valid flops gate every compare, so the X of an idle or unwritten macro never makes a hit.
module mmc_bank_lookup
  import mmc_pkg::*;
#(
  parameter int POOL_BITS = 4
) (
  input  logic clk,
  input  logic reset,

  // Lookup register
  input  logic lookup_valid,
  input  access_t lookup_access,
  input  logic lookup_replay,
  input  logic [POOL_BITS-1:0] lookup_slot,

  // Macro outputs and valid flops
  input  logic [WAYS-1:0][TAG_BITS-1:0] tag_data,
  input  logic [WAYS-1:0][127:0] word_data,
  input  logic [WAYS-1:0] sector_valid,
  input  logic [WAYS-1:0] occupied,

  // Extract register
  output logic extract_valid,
  output access_t extract_access,
  output logic extract_replay,
  output logic [POOL_BITS-1:0] extract_slot,
  output logic extract_hit,
  output logic [63:0] extract_word,
  output logic [WAYS-1:0] extract_line_equal,
  output logic [WAYS-1:0] extract_occupied
);

  logic [TAG_BITS-1:0] tag;
  logic [WAYS-1:0] tag_equal;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] line_equal;
  logic [63:0] word;

  assign tag = lookup_access.address[52:15];

  // Compare
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_equal[w] = (tag_data[w] == tag);
      way_hit[w] = lookup_valid && sector_valid[w] && tag_equal[w];
      line_equal[w] = occupied[w] && tag_equal[w];
    end
  end

  // Way select of the addressed half
  always_comb begin
    word = '0;
    for (int w = 0; w < WAYS; w++)
      word = word | ({64{way_hit[w]}} & word_data[w][64*lookup_access.address[3] +: 64]);
  end

  // Extract register
  always_ff @(posedge clk) begin
    if (reset)
      extract_valid <= 1'b0;
    else
      extract_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    extract_access <= lookup_access;
    extract_replay <= lookup_replay;
    extract_slot <= lookup_slot;
    extract_hit <= |way_hit;
    extract_word <= word;
    extract_line_equal <= line_equal;
    extract_occupied <= occupied;
  end

endmodule
