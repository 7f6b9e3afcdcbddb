// Response merge of one port.
// A round-robin pick takes one response a cycle from the eight bank queues and the disabled-slot answers, and it
// passes a register at the centre of the spine and one at the west edge. The slot of each response that leaves is
// reported, so that the slot's count of lookups in flight can fall. Where that slot's two-state option is committed,
// the state leaves with its bit 1 cleared.
module mmc_response_merge
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic core_alive,

  // Bank queues and answers
  input  logic [BANKS-1:0] bank_ready,
  input  logic [BANKS-1:0][17:0] bank_data,
  output logic [BANKS-1:0] bank_take,
  input  logic answer_valid,
  input  logic [REQUEST_TAG_BITS+1:0] answer_data,
  output logic answer_take,

  // Committed two-state option of each slot
  input  logic [SLOTS-1:0] slot_two_state,

  // Port
  output logic rsp_valid,
  output logic [RESPONSE_BITS-1:0] rsp_data,
  output logic leave_valid,
  output logic [1:0] leave_slot
);

  logic [BANKS:0] candidate;
  logic [BANKS:0] pick;
  logic [17:0] picked;
  logic centre_valid;
  logic [17:0] centre_data;
  logic west_valid;
  logic [17:0] west_data;
  logic west_two_state;

  // Pick
  assign candidate = {answer_valid, bank_ready};

  mmc_round_robin #(
    .WIDTH(BANKS + 1)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request(candidate),
    .grant(pick)
  );

  assign bank_take = pick[BANKS-1:0];
  assign answer_take = pick[BANKS];

  always_comb begin
    picked = {18{pick[BANKS]}} & {answer_data, STATE_UNKNOWN_OPAQUE};
    for (int b = 0; b < BANKS; b++) begin
      picked = picked | ({18{pick[b]}} & bank_data[b]);
    end
  end

  // Spine centre and west edge registers
  always_ff @(posedge clk) begin
    if (reset) begin
      centre_valid <= 1'b0;
      west_valid <= 1'b0;
    end else begin
      centre_valid <= (pick != '0);
      west_valid <= centre_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre_data <= picked;
    west_data <= centre_data;
  end

  assign rsp_valid = west_valid && core_alive;
  // A slot with the two-state option returns each state with bit 1 cleared.
  assign west_two_state = slot_two_state[west_data[17:16]];
  assign rsp_data = {west_data[15:2], west_data[1] && !west_two_state, west_data[0]};
  assign leave_valid = west_valid;
  assign leave_slot = west_data[17:16];

endmodule
