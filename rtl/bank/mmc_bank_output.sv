// Output queues: level-1 accesses, level-2 accesses and responses wait apart and leave through
// registered pins against the top's credits. One access leaves a cycle, level 2 first whenever it
// has a credit, so a waiting level-1 access never blocks a level-2 one. An empty queue passes a new
// entry straight to its pin register.
module mmc_bank_output
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic checks_off,
  input  logic scan_en,

  // From extract
  input  logic next_valid,
  input  access_t next_access,
  input  logic response_valid,
  input  bank_response_t response,

  // Credits from the top, registered at the pins
  input  logic credit_level1,
  input  logic credit_level2,
  input  logic credit_response,

  // Entries that left this cycle
  output logic sent_level1,
  output logic sent_level2,
  output logic sent_response,

  // Pin registers
  output logic acc_out_valid,
  output logic [2:0] acc_out_bank,
  output logic [95:0] acc_out_data,
  output logic rsp_valid,
  output logic [18:0] rsp_data
);

  localparam int HOLD_BITS = $clog2(HOLD_DEPTH + 1);
  localparam int MERGE_BITS = $clog2(MERGE_DEPTH + 1);

  logic level1_valid;
  access_t level1_head;
  logic level2_valid;
  access_t level2_head;
  logic response_head_valid;
  bank_response_t response_head;
  logic [HOLD_BITS-1:0] level1_credits;
  logic [HOLD_BITS-1:0] level2_credits;
  logic [MERGE_BITS-1:0] response_credits;
  access_t sent;

  // Queues
  mmc_bank_queue #(
    .WIDTH($bits(access_t)),
    .DEPTH(LEVEL1_DEPTH)
  ) u_level1 (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .push(next_valid && next_access.level == LEVEL_DESCRIPTOR),
    .push_data(next_access),
    .pop(sent_level1),
    .head_valid(level1_valid),
    .head_data(level1_head)
  );

  mmc_bank_queue #(
    .WIDTH($bits(access_t)),
    .DEPTH(LEVEL2_DEPTH)
  ) u_level2 (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .push(next_valid && next_access.level == LEVEL_STATE),
    .push_data(next_access),
    .pop(sent_level2),
    .head_valid(level2_valid),
    .head_data(level2_head)
  );

  mmc_bank_queue #(
    .WIDTH($bits(bank_response_t)),
    .DEPTH(RESPONSE_DEPTH)
  ) u_response (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .push(response_valid),
    .push_data(response),
    .pop(sent_response),
    .head_valid(response_head_valid),
    .head_data(response_head)
  );

  // Choice of the access that leaves
  assign sent_level2 = level2_valid && (level2_credits != '0);
  assign sent_level1 = level1_valid && (level1_credits != '0) && !sent_level2;
  assign sent_response = response_head_valid && (response_credits != '0);
  assign sent = sent_level2 ? level2_head : level1_head;

  // Credits held for the top's holding and merge queues
  always_ff @(posedge clk) begin
    if (reset) begin
      level1_credits <= HOLD_BITS'(HOLD_DEPTH);
      level2_credits <= HOLD_BITS'(HOLD_DEPTH);
      response_credits <= MERGE_BITS'(MERGE_DEPTH);
    end else begin
      level1_credits <= level1_credits + HOLD_BITS'(credit_level1) - HOLD_BITS'(sent_level1);
      level2_credits <= level2_credits + HOLD_BITS'(credit_level2) - HOLD_BITS'(sent_level2);
      response_credits <= response_credits + MERGE_BITS'(credit_response) - MERGE_BITS'(sent_response);
    end
  end

  // Pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_out_valid <= 1'b0;
      acc_out_bank <= '0;
      acc_out_data <= '0;
      rsp_valid <= 1'b0;
      rsp_data <= '0;
    end else begin
      acc_out_valid <= sent_level1 || sent_level2;
      if (sent_level1 || sent_level2) begin
        acc_out_bank <= bank_of(sent.address);
        acc_out_data <= sent;
      end
      rsp_valid <= sent_response;
      if (sent_response)
        rsp_data <= response_head;
    end
  end

  // Credits stay within their depth
  assert property (@(posedge clk) disable iff (checks_off) !(credit_level1 && !sent_level1 && level1_credits == HOLD_BITS'(HOLD_DEPTH)));
  assert property (@(posedge clk) disable iff (checks_off) !(credit_level2 && !sent_level2 && level2_credits == HOLD_BITS'(HOLD_DEPTH)));
  assert property (@(posedge clk) disable iff (checks_off) !(credit_response && !sent_response && response_credits == MERGE_BITS'(MERGE_DEPTH)));

endmodule
