// Simulation model of the kit macro fakeram_32x46: a write overwrites the word, and a cycle
// without a read, or a word never written, gives X on rd_out so that no idle read can hit.
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0] addr_in,
  input  logic we_in,
  input  logic [45:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [45:0] memory [32];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in) && we_in === 1'b0)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;

    // An unknown address or write enable corrupts the whole array, as in the macro
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && ($isunknown(we_in) || (we_in !== 1'b0 && $isunknown(addr_in)))) begin
      for (int i = 0; i < 32; i++)
        memory[i] <= 'x;
    end
  end

endmodule
