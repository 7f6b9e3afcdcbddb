// Shadow copies of the slot registers, read in the SRAM cycle and registered for the extract stage
module mmc_bank_shadow
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Shadow write
  input  logic write,
  input  logic [1:0] write_slot,
  input  logic write_index_size,
  input  logic [ADDRESS_BITS-1:3] write_desc_base,
  input  logic [ADDRESS_BITS-1:0] write_data_base,

  // Read at the lookup's slot
  input  logic [1:0] read_slot,
  output logic index_size,
  output logic [ADDRESS_BITS-1:3] desc_base,
  output logic [ADDRESS_BITS-1:0] data_base
);

  logic [SLOTS-1:0] slot_index_size;
  logic [SLOTS-1:0][ADDRESS_BITS-1:3] slot_desc_base;
  logic [SLOTS-1:0][ADDRESS_BITS-1:0] slot_data_base;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clock;
    logic size;
    logic [ADDRESS_BITS-1:3] desc;
    logic [ADDRESS_BITS-1:0] data;

    // Reset opens the gate, so that every copy clears
    mmc_clock_gate u_gate (
      .clk(clk),
      .enable(reset || (write && write_slot == 2'(s))),
      .scan_en(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (reset) begin
        size <= 1'b0;
        desc <= '0;
        data <= '0;
      end else begin
        size <= write_index_size;
        desc <= write_desc_base;
        data <= write_data_base;
      end
    end

    assign slot_index_size[s] = size;
    assign slot_desc_base[s] = desc;
    assign slot_data_base[s] = data;
  end

  // The copies change only while no lookup is in flight, so the read can run a cycle early
  always_ff @(posedge clk) begin
    index_size <= slot_index_size[read_slot];
    desc_base <= slot_desc_base[read_slot];
    data_base <= slot_data_base[read_slot];
  end

endmodule
