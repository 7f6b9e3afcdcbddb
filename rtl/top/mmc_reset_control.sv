// Reset synchronizers of both domains and the release order of the core reset.
// The synchronized core reset quiets the ports at once and resets the top's logic from the next edge, and a
// distribution register carries it to the banks, which register it again at their pins. On release the top's
// logic stays in reset four edges longer than the synchronizer output, which is two cycles after the banks, so
// that no access or fill reaches a bank still in reset.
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
  logic [2:0] release_delay;

  // Core domain
  mmc_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_sync_n)
  );

  always_ff @(posedge clk) begin
    bank_reset_n <= core_sync_n;
    release_delay[0] <= bank_reset_n && core_sync_n;
    release_delay[1] <= release_delay[0] && core_sync_n;
    release_delay[2] <= release_delay[1] && core_sync_n;
  end

  assign core_alive = core_sync_n;
  assign core_reset = !(core_sync_n && release_delay[2]);

  // AXI domain
  mmc_sync u_axi_sync (
    .clk(axi_clk),
    .d(axi_rst_n),
    .q(axi_alive)
  );

endmodule
