// Round-robin arbiter, with priority from the requester after the last winner
module mmc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:1] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic masked_any;
  logic [WIDTH-1:1] above_winner;

  // The lowest requester is never above a winner, so its mask bit is always 0.
  assign masked_request = request & {priority_mask, 1'b0};
  assign masked_any = (masked_request != '0);

  // Two priority pickers
  // Every bit looks at all lower requests at once, so that each picker is a tree and not a chain.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      masked_below[i] = ((masked_request & WIDTH'((1 << i) - 1)) != '0);
      plain_below[i] = ((request & WIDTH'((1 << i) - 1)) != '0);
    end
  end

  assign grant = masked_any ? (masked_request & ~masked_below) : (request & ~plain_below);

  // Pointer moves past the winner
  // The winner is the lowest request of its picker, so the requests below a bit tell whether the winner is below it.
  assign above_winner = masked_any ? masked_below[WIDTH-1:1] : plain_below[WIDTH-1:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= above_winner;
    end
  end

endmodule
