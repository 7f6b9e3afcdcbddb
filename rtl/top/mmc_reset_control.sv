// Reset synchronizers of both domains and the release order of the core reset.
// Both resets assert with their pins and release through the synchronizer stages. The core synchronizer's last
// stage is the banks' reset, which each bank passes through a reset synchronizer of its own, and it quiets the
// top's ports at once. On release the top's logic stays in reset four edges longer than the banks' reset, two
// cycles after the banks leave reset, so that no access or fill reaches a bank still in reset. The AXI slave
// reads the core reset only through a data synchronizer on axi_clk, because the pin sets it at any time.
module mmc_reset_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic bank_reset_n,
  output logic core_alive,
  output logic core_reset,
  output logic axi_alive,
  output logic axi_core_reset
);

  logic core_sync_n;
  logic [3:0] release_delay;

  // Core domain
  mmc_reset_sync #(
    .STAGES(3)
  ) u_core_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset_n_sync(core_sync_n)
  );

  always_ff @(posedge clk) begin
    release_delay[0] <= core_sync_n;
    release_delay[1] <= release_delay[0] && core_sync_n;
    release_delay[2] <= release_delay[1] && core_sync_n;
    release_delay[3] <= release_delay[2] && core_sync_n;
  end

  assign bank_reset_n = core_sync_n;
  assign core_alive = core_sync_n;
  assign core_reset = !(core_sync_n && release_delay[3]);

  // AXI domain
  mmc_reset_sync #(
    .STAGES(2)
  ) u_axi_sync (
    .clk(axi_clk),
    .reset_n(axi_rst_n),
    .reset_n_sync(axi_alive)
  );

  // Core reset as the AXI slave sees it
  mmc_sync #(
    .STAGES(2)
  ) u_core_reset_axi (
    .clk(axi_clk),
    .d(core_reset),
    .q(axi_core_reset)
  );

endmodule
