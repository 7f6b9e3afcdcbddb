// Round-robin arbiter; the requester after the last winner has priority
module mmc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // Lowest request at or above the pointer, else the lowest request
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // Pointer moves past the winner in the cycle of the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
