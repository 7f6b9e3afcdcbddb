// Holding queues of one bank source, placed beside the bank's output pins.
// Each level has its own queue, so that a waiting level-1 access never blocks a level-2 one. An access arriving
// from the bank is offered in the same cycle when its queue is empty, and is written only if it is not granted.
// The level-2 candidate goes first when the hint, a registered copy of each destination's credit state kept beside
// the source, says that its destination has room, else the level-1 one.
module mmc_hold_queue
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Bank outputs
  input  logic acc_out_valid,
  input  logic [2:0] acc_out_bank,
  input  logic [95:0] acc_out_data,
  output logic acc_out_credit_level1,
  output logic acc_out_credit_level2,

  // Crossbar source
  input  logic [BANKS-1:0] room,
  output logic [BANKS-1:0] offer_request,
  output logic [1:0] offer_level,
  output logic [95:0] offer_data,
  input  logic offer_grant
);

  logic [BANKS-1:0] room_hint;
  logic arriving_level2;
  logic level1_valid;
  logic level2_valid;
  logic [98:0] level1_head;
  logic [98:0] level2_head;
  logic level1_full;
  logic level2_full;
  logic candidate1_valid;
  logic candidate2_valid;
  logic candidate1_arriving;
  logic candidate2_arriving;
  logic [BANKS-1:0] arriving_request;
  logic [BANKS-1:0] candidate1_request;
  logic [BANKS-1:0] candidate2_request;
  logic candidate2_room;
  logic select_level1_head;
  logic select_level2_head;
  logic select_arriving;
  logic choose_level2;
  logic grant_level1;
  logic grant_level2;
  logic push_level1;
  logic push_level2;

  assign arriving_level2 = (acc_out_data[95:94] == LEVEL_STATE);

  // Credit hint
  // The copy is registered here, so that the wire from the crossbar ports stays out of the grant loop.
  always_ff @(posedge clk) begin
    if (reset) begin
      room_hint <= '0;
    end else begin
      room_hint <= room;
    end
  end

  // Candidates, queue head first
  assign candidate1_arriving = !level1_valid && acc_out_valid && !arriving_level2;
  assign candidate2_arriving = !level2_valid && acc_out_valid && arriving_level2;
  assign candidate1_valid = level1_valid || candidate1_arriving;
  assign candidate2_valid = level2_valid || candidate2_arriving;
  assign arriving_request = BANKS'(1) << acc_out_bank;
  assign candidate1_request = level1_valid ? (BANKS'(1) << level1_head[98:96]) : (candidate1_arriving ? arriving_request : '0);
  assign candidate2_request = level2_valid ? (BANKS'(1) << level2_head[98:96]) : (candidate2_arriving ? arriving_request : '0);
  assign candidate2_room = level2_valid ? room_hint[level2_head[98:96]] : room_hint[acc_out_bank];

  // Offer
  // The request and level are formed apart from the wide data select, which takes a single and-or level, to keep
  // the grant loop short.
  assign choose_level2 = candidate2_valid && (candidate2_room || !candidate1_valid);

  assign offer_request = choose_level2 ? candidate2_request : candidate1_request;
  assign offer_level = choose_level2 ? LEVEL_STATE : LEVEL_DESCRIPTOR;

  // Data select
  assign select_level1_head = !choose_level2 && level1_valid;
  assign select_level2_head = choose_level2 && level2_valid;
  assign select_arriving = choose_level2 ? !level2_valid : !level1_valid;
  assign offer_data = ({96{select_level1_head}} & level1_head[95:0]) | ({96{select_level2_head}} & level2_head[95:0]) | ({96{select_arriving}} & acc_out_data);

  // Grant
  assign grant_level1 = offer_grant && !choose_level2;
  assign grant_level2 = offer_grant && choose_level2;
  assign push_level1 = acc_out_valid && !arriving_level2 && !(grant_level1 && candidate1_arriving);
  assign push_level2 = acc_out_valid && arriving_level2 && !(grant_level2 && candidate2_arriving);

  mmc_fifo #(
    .WIDTH(99),
    .DEPTH(HOLD_DEPTH)
  ) u_level1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(acc_out_valid && !arriving_level2),
    .push(push_level1),
    .push_data({acc_out_bank, acc_out_data}),
    .pop(grant_level1 && level1_valid),
    .head_valid(level1_valid),
    .head_data(level1_head),
    .full(level1_full)
  );

  mmc_fifo #(
    .WIDTH(99),
    .DEPTH(HOLD_DEPTH)
  ) u_level2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(acc_out_valid && arriving_level2),
    .push(push_level2),
    .push_data({acc_out_bank, acc_out_data}),
    .pop(grant_level2 && level2_valid),
    .head_valid(level2_valid),
    .head_data(level2_head),
    .full(level2_full)
  );

  // Credits back to the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_out_credit_level1 <= 1'b0;
      acc_out_credit_level2 <= 1'b0;
    end else begin
      acc_out_credit_level1 <= grant_level1;
      acc_out_credit_level2 <= grant_level2;
    end
  end

  // Queue checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(acc_out_valid && !arriving_level2 && level1_full));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(acc_out_valid && arriving_level2 && level2_full));

endmodule
