// Reset synchronizers of both domains and the release order of the core reset.
// The banks take the synchronized core reset and register it at their pins, so they leave reset one cycle after it.
// The top's own logic leaves reset two cycles after the banks, so that no access or fill reaches a bank still in
// reset, and enters reset at the same edge as the banks.
module mmc_reset_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic bank_reset_n,
  output logic core_alive,
  output logic core_reset,
  output logic axi_alive
);

  logic core_sync_n;
  logic [1:0] release_delay;

  // Core domain
  mmc_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_sync_n)
  );

  always_ff @(posedge clk) begin
    release_delay[0] <= core_sync_n;
    release_delay[1] <= release_delay[0] && core_sync_n;
    core_reset <= !(release_delay[1] && core_sync_n);
  end

  assign bank_reset_n = core_sync_n;
  assign core_alive = core_sync_n;

  // AXI domain
  mmc_sync u_axi_sync (
    .clk(axi_clk),
    .d(axi_rst_n),
    .q(axi_alive)
  );

endmodule
