// Two reset domains: the AXI reset reaches a gated clk register through a synchronizer and
// straight, and the core reset reaches an axi_clk register straight
module reset_crossing_case (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic data,
  output logic [3:0] result
);

  logic core_alive;
  logic axi_alive;
  logic gated_clk;
  logic axi_alive_core;
  logic core_flop;
  logic axi_flop;
  logic direct_flop;

  mmc_reset_sync #(
    .STAGES(3)
  ) u_core_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset_n_sync(core_alive)
  );

  mmc_reset_sync #(
    .STAGES(2)
  ) u_axi_sync (
    .clk(axi_clk),
    .reset_n(axi_rst_n),
    .reset_n_sync(axi_alive)
  );

  mmc_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Legal: own domain, and the other domain through a synchronizer
  mmc_sync #(
    .STAGES(2)
  ) u_alive_sync (
    .clk(clk),
    .d(axi_alive),
    .q(axi_alive_core)
  );

  always_ff @(posedge gated_clk) begin
    core_flop <= core_alive ? data && axi_alive_core : 1'b0;
  end

  // Offences: the other domain's reset sampled straight
  always_ff @(posedge gated_clk) begin
    direct_flop <= data && axi_alive;
  end

  always_ff @(posedge axi_clk) begin
    axi_flop <= axi_alive && !core_alive;
  end

  assign result = {axi_alive_core, core_flop, direct_flop, axi_flop};

endmodule
