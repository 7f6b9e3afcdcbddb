// Merge queue for the finished lookups of one bank, with the credit back to the bank
module mmc_merge_queue
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic rsp_valid,
  input  logic [18:0] rsp_data,
  output logic rsp_credit,
  output logic [PORTS-1:0] head_ready,
  output logic [17:0] head_data,
  input  logic head_take
);

  logic head_valid;
  logic full;
  bank_response_t head;

  mmc_fifo #(
    .WIDTH(19),
    .DEPTH(MERGE_DEPTH)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(rsp_valid),
    .push(rsp_valid),
    .push_data(rsp_data),
    .pop(head_take),
    .head_valid(head_valid),
    .head_data(head),
    .full(full)
  );

  // Head for the named port
  assign head_ready[0] = head_valid && !head.port;
  assign head_ready[1] = head_valid && head.port;
  assign head_data = {head.slot, head.tag, head.state};

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_credit <= 1'b0;
    end else begin
      rsp_credit <= head_take;
    end
  end

  // Queue check
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(rsp_valid && full));

endmodule
