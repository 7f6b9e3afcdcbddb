// Miss requests of the eight banks, merged into the memory request stream at the east edge.
// Each bank has a small queue that it fills against credits. A round-robin pick moves one head a cycle into a
// two-entry output queue, whose head drives the port, so that valid and data stay stable until ready.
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
  logic output_valid;
  logic output_full;

  // Bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mmc_fifo #(
      .WIDTH(53),
      .DEPTH(MISS_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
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

    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(miss_valid[b] && head_full[b]));
  end

  // Pick
  assign candidate = output_full ? '0 : head_valid;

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
  mmc_fifo #(
    .WIDTH(56),
    .DEPTH(2)
  ) u_output (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(pick != '0),
    .push_data(picked),
    .pop(mem_req_valid && mem_req_ready),
    .head_valid(output_valid),
    .head_data(mem_req_data),
    .full(output_full)
  );

  assign mem_req_valid = output_valid && core_alive;

endmodule
