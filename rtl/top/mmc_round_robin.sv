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
  logic [WIDTH-1:1] above_winner;

  // Lowest request from the pointer up
  // The lowest requester is never above a winner, so its mask bit is always 0.
  assign masked_request = request & {priority_mask, 1'b0};

  always_comb begin
    logic masked_seen;
    logic plain_seen;
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_below[i] = masked_seen;
      plain_below[i] = plain_seen;
      masked_seen = masked_seen || masked_request[i];
      plain_seen = plain_seen || request[i];
    end
  end

  assign grant = (masked_request != '0) ? (masked_request & ~masked_below) : (request & ~plain_below);

  // Pointer moves past the winner
  always_comb begin
    logic winner_seen;
    winner_seen = 1'b0;
    for (int i = 1; i < WIDTH; i++) begin
      winner_seen = winner_seen || grant[i-1];
      above_winner[i] = winner_seen;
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
