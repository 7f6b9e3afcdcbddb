// Admission and translation of one request port, placed at the centre of the spine.
// A request at the head of the west-edge buffer is admitted when its slot has room, no commit holds it and the
// admitted register can move on, and its triangle offset is added on the way. An admitted request of an enabled
// slot then forms its level-0 access and bank, which go to this port's offer registers when they are free and into a
// queue behind them otherwise, and one of a disabled slot goes to the answer queue, which the response merge drains
// with state 3.
module mmc_translate
  import mmc_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // West-edge buffer
  input  logic head_valid,
  input  logic [71:0] head_data,
  input  logic head_fresh,
  output logic head_take,

  // Slot state
  input  logic [SLOTS-1:0] slot_held,
  input  logic [SLOTS-1:0] slot_room,
  input  logic [SLOTS-1:0] slot_enable,
  input  logic [SLOTS-1:0] slot_index_size,
  input  logic [SLOTS-1:0][ADDRESS_BITS-1:2] slot_index_base,
  input  logic [SLOTS-1:0][TRIANGLE_BITS-1:0] slot_triangle_offset,
  output logic admit_valid,
  output logic [1:0] admit_slot,

  // Crossbar source
  output logic [BANKS-1:0] offer_index,
  output logic [95:0] offer_data,
  input  logic offer_grant,

  // Disabled-slot answers
  output logic answer_valid,
  output logic [REQUEST_TAG_BITS+1:0] answer_data,
  input  logic answer_take
);

  typedef struct packed {
    logic [REQUEST_TAG_BITS-1:0] tag;
    logic [1:0] slot;
    logic [TRIANGLE_BITS-1:0] triangle;
    logic [MICRO_BITS-1:0] micro;
  } request_t;

  // Only the varying fields of a level-0 access are queued, as its level, port and address bit 0 are fixed
  typedef struct packed {
    logic [REQUEST_TAG_BITS-1:0] tag;
    logic [1:0] slot;
    logic [ADDRESS_BITS-1:1] address;
    logic [MICRO_BITS-1:0] micro;
  } fields_t;

  typedef struct packed {
    logic [BANKS-1:0] target;
    fields_t fields;
  } source_t;

  localparam int SOURCE_BITS = BANKS + REQUEST_TAG_BITS + 2 + (ADDRESS_BITS - 1) + MICRO_BITS;

  request_t head;
  request_t offset_head;
  request_t admitted;
  logic admitted_valid;
  logic admitted_clk;
  logic admitted_enabled;
  logic admitted_move;
  logic admitted_free;
  logic answer_full;
  logic [ADDRESS_BITS-1:0] index_scaled;
  logic [ADDRESS_BITS-1:0] index_address;
  logic [2:0] access_bank;
  logic arriving;
  source_t arriving_entry;
  logic offer_free;
  logic behind_valid;
  logic behind_full;
  source_t behind_head;
  fields_t offer_fields;
  access_t offer;

  assign head = request_t'(head_data);

  // Admission
  assign admitted_enabled = slot_enable[admitted.slot];
  assign admitted_move = admitted_valid && (admitted_enabled ? !behind_full : !answer_full);
  assign admitted_free = !admitted_valid || admitted_move;
  assign head_take = head_valid && admitted_free && slot_room[head.slot] && !(head_fresh && slot_held[head.slot]);
  assign admit_valid = head_take;
  assign admit_slot = head.slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      admitted_valid <= 1'b0;
    end else if (admitted_free) begin
      admitted_valid <= head_take;
    end
  end

  mmc_clock_gate u_admitted_gate (
    .clk(clk),
    .enable(head_take),
    .scan_en(scan_en),
    .gated_clk(admitted_clk)
  );

  // The offset is added during admission, so that the translation cycle holds only the 53-bit add.
  always_comb begin
    offset_head = head;
    offset_head.triangle = head.triangle + slot_triangle_offset[head.slot];
  end

  always_ff @(posedge admitted_clk) begin
    admitted <= offset_head;
  end

  // Level-0 access
  assign index_scaled = slot_index_size[admitted.slot] ? {19'd0, admitted.triangle, 2'b00} : {20'd0, admitted.triangle, 1'b0};
  assign index_address = {slot_index_base[admitted.slot], 2'b00} + index_scaled;
  assign access_bank = bank_of(index_address);

  // Offer registers and the queue behind them
  // A new access goes straight to the offer registers when they are free and nothing waits behind them. The grant
  // arrives late, so it only decides whether the registers load and whether the queue keeps the new access.
  assign arriving = admitted_move && admitted_enabled;
  assign arriving_entry = {BANKS'(1) << access_bank, admitted.tag, admitted.slot, index_address[ADDRESS_BITS-1:1], admitted.micro};
  assign offer_free = (offer_index == '0) || offer_grant;

  mmc_fifo #(
    .WIDTH(SOURCE_BITS),
    .DEPTH(2)
  ) u_source (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(arriving),
    .push(arriving && !(offer_free && !behind_valid)),
    .push_data(arriving_entry),
    .pop(offer_free && behind_valid),
    .head_valid(behind_valid),
    .head_data(behind_head),
    .full(behind_full)
  );

  always_ff @(posedge clk) begin
    if (offer_free) begin
      offer_fields <= behind_valid ? behind_head.fields : arriving_entry.fields;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_index <= '0;
    end else if (offer_free) begin
      offer_index <= behind_valid ? behind_head.target : (arriving ? arriving_entry.target : '0);
    end
  end

  always_comb begin
    offer.level = LEVEL_INDEX;
    offer.port = PORT;
    offer.tag = offer_fields.tag;
    offer.slot = offer_fields.slot;
    offer.address = {offer_fields.address, 1'b0};
    offer.aux = offer_fields.micro;
  end

  assign offer_data = offer;

  // Disabled-slot answer queue
  mmc_fifo #(
    .WIDTH(REQUEST_TAG_BITS + 2),
    .DEPTH(2)
  ) u_answer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(admitted_move && !admitted_enabled),
    .push(admitted_move && !admitted_enabled),
    .push_data({admitted.slot, admitted.tag}),
    .pop(answer_take),
    .head_valid(answer_valid),
    .head_data(answer_data),
    .full(answer_full)
  );

endmodule
