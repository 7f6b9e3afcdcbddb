// Miss requests of the eight banks, merged into the memory request stream at the east edge.
// Each bank has a small queue that it fills against credits. A round-robin pick moves one head a cycle into a
// two-entry output queue at the east edge. Its head register drives the port, so that valid and data come from
// flops and stay stable until ready.
module mmc_miss_arbiter
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic core_alive,

  // Banks
  input  logic [BANKS-1:0] miss_valid,
  input  logic [BANKS-1:0][52:0] miss_data,
  output logic [BANKS-1:0] miss_credit,

  // Memory fabric
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic [55:0] mem_req_data
);

  logic [BANKS-1:0] head_valid;
  logic [BANKS-1:0][52:0] head_data;
  logic [BANKS-1:0] head_full;
  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0] pick;
  logic [55:0] picked;
  logic push;
  logic pop;
  logic head_free;
  logic head_load;
  logic spare_load;
  logic output_valid;
  logic spare_valid;
  logic [55:0] spare_data;
  logic head_clk;
  logic spare_clk;

  // Bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mmc_fifo #(
      .WIDTH(53),
      .DEPTH(MISS_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write(miss_valid[b]),
      .push(miss_valid[b]),
      .push_data(miss_data[b]),
      .pop(pick[b]),
      .head_valid(head_valid[b]),
      .head_data(head_data[b]),
      .full(head_full[b])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        miss_credit[b] <= 1'b0;
      end else begin
        miss_credit[b] <= pick[b];
      end
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(miss_valid[b] && head_full[b]));
  end

  // Pick while there is room
  assign candidate = (output_valid && spare_valid) ? '0 : head_valid;

  mmc_round_robin #(
    .WIDTH(BANKS)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request(candidate),
    .grant(pick)
  );

  always_comb begin
    picked = '0;
    for (int b = 0; b < BANKS; b++) begin
      picked = picked | ({56{pick[b]}} & {3'(b), head_data[b]});
    end
  end

  // Output queue at the east edge
  assign push = (pick != '0);
  assign pop = mem_req_valid && mem_req_ready;
  assign head_free = !output_valid || pop;
  assign head_load = head_free && (spare_valid || push);
  assign spare_load = push && !(head_free && !spare_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        output_valid <= spare_valid || push;
      end
      spare_valid <= spare_load || (spare_valid && !head_free);
    end
  end

  mmc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  mmc_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    mem_req_data <= spare_valid ? spare_data : picked;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= picked;
  end

  assign mem_req_valid = output_valid && core_alive;

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(spare_load && spare_valid && !head_free));

endmodule
