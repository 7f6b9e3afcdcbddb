// Reset synchronizer: asserts with the pin, releases on the clock
module mmc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset_n_sync
);

  logic [STAGES-1:0] stage;

  // The pin clears every stage at once, so that the logic behind is held from power-up and not only
  // from the second clock edge, and the release passes through all the stages.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign reset_n_sync = stage[STAGES-1];

endmodule
