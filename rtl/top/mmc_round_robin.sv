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
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic masked_any;
  logic [WIDTH-1:1] above_winner;

  // The lowest requester is never above a winner, so its mask bit is always 0.
  assign masked_request = request & {priority_mask, 1'b0};
  assign masked_any = (masked_request != '0);

  // Two priority pickers
  // Every bit looks at all lower requests at once, so that each picker is a tree and not a chain.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      masked_grant[i] = masked_request[i] && ((masked_request & WIDTH'((1 << i) - 1)) == '0);
      plain_grant[i] = request[i] && ((request & WIDTH'((1 << i) - 1)) == '0);
    end
  end

  assign grant = masked_any ? masked_grant : plain_grant;

  // Pointer moves past the winner
  always_comb begin
    for (int i = 1; i < WIDTH; i++) begin
      above_winner[i] = ((grant & WIDTH'((1 << i) - 1)) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= above_winner;
    end
  end

endmodule
