// Holding queues of one bank source and its offer registers, placed beside the bank's output pins.
// Each level has its own queue, so that a waiting level-1 access never blocks a level-2 one. The offer registers hold
// a copy of one queue head, its destination as a one-hot request by level, and its access, so that the crossbar cycle
// starts at a register. At the end of every cycle they take the level-2 candidate when the registered credit hint
// says that its destination has room, else the level-1 one, and a grant in that cycle moves the offered level on.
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
  output logic [BANKS-1:0] offer_descriptor,
  output logic [BANKS-1:0] offer_state,
  output logic [95:0] offer_data,
  input  logic offer_grant
);

  function automatic int bits_for(input int values);
    int bits;
    bits = 1;
    while ((1 << bits) < values) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int ENTRIES = 2 * HOLD_DEPTH;
  localparam int INDEX_BITS = bits_for(HOLD_DEPTH);

  // Queue 0 holds level-1 accesses and queue 1 level-2 ones
  logic [BANKS-1:0] credit_hint;
  logic [BANKS-1:0] arriving_target;
  logic [1:0] arriving;
  logic [1:0][HOLD_DEPTH-1:0] entry_valid;
  logic [1:0][HOLD_DEPTH-1:0][BANKS-1:0] entry_target;
  logic [1:0][HOLD_DEPTH-1:0][95:0] entry_data;
  logic [1:0][INDEX_BITS-1:0] head;
  logic [1:0][INDEX_BITS-1:0] tail;
  logic [1:0][INDEX_BITS-1:0] second;
  logic [1:0][HOLD_DEPTH-1:0] head_select;
  logic [1:0][HOLD_DEPTH-1:0] second_select;
  logic [1:0] head_arriving;
  logic [1:0] second_arriving;
  logic [1:0] pop;
  logic offer_is_state;
  logic offer_clk;

  // Candidates for the next offer, without a grant (case 0) and with one (case 1)
  logic [1:0][1:0][HOLD_DEPTH-1:0] candidate_select;
  logic [1:0][1:0] candidate_arriving;
  logic [1:0][1:0] candidate_valid;
  logic [1:0][1:0][BANKS-1:0] candidate_target;
  logic [1:0] choose_state;
  logic [1:0][ENTRIES:0] source_select;
  logic [ENTRIES:0] data_select;
  logic [ENTRIES:0][95:0] source_data;
  logic [95:0] offer_next;

  assign arriving_target = BANKS'(1) << acc_out_bank;
  assign arriving[1] = acc_out_valid && (acc_out_data[95:94] == LEVEL_STATE);
  assign arriving[0] = acc_out_valid && (acc_out_data[95:94] != LEVEL_STATE);

  // Credit hint
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_hint <= '0;
    end else begin
      credit_hint <= room;
    end
  end

  // Queues
  // An access is always written, since it is never offered in the cycle in which it arrives.
  for (genvar q = 0; q < 2; q++) begin : g_level
    for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_entry
      logic entry_clk;
      logic entry_write;
      logic [BANKS-1:0] target;
      logic [95:0] data;

      assign entry_write = arriving[q] && (tail[q] == INDEX_BITS'(i));

      mmc_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        target <= arriving_target;
        data <= acc_out_data;
      end

      assign entry_target[q][i] = target;
      assign entry_data[q][i] = data;

      always_ff @(posedge clk) begin
        if (reset) begin
          entry_valid[q][i] <= 1'b0;
        end else if (entry_write) begin
          entry_valid[q][i] <= 1'b1;
        end else if (pop[q] && (head[q] == INDEX_BITS'(i))) begin
          entry_valid[q][i] <= 1'b0;
        end
      end

      assign head_select[q][i] = entry_valid[q][i] && (head[q] == INDEX_BITS'(i));
      assign second_select[q][i] = entry_valid[q][i] && (second[q] == INDEX_BITS'(i));
    end

    assign second[q] = (head[q] == INDEX_BITS'(HOLD_DEPTH - 1)) ? '0 : head[q] + 1'b1;
    assign head_arriving[q] = arriving[q] && (head_select[q] == '0);
    assign second_arriving[q] = arriving[q] && (second_select[q] == '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        head[q] <= '0;
        tail[q] <= '0;
      end else begin
        if (arriving[q]) begin
          tail[q] <= (tail[q] == INDEX_BITS'(HOLD_DEPTH - 1)) ? '0 : tail[q] + 1'b1;
        end
        if (pop[q]) begin
          head[q] <= second[q];
        end
      end
    end
  end

  assign pop[0] = offer_grant && !offer_is_state;
  assign pop[1] = offer_grant && offer_is_state;

  // Candidates
  // Without a grant each level offers its head, and with one the offered level moves on to the entry behind it.
  for (genvar c = 0; c < 2; c++) begin : g_case
    for (genvar q = 0; q < 2; q++) begin : g_candidate
      logic moves_on;

      assign moves_on = (c == 1) && ((q == 1) == offer_is_state);
      assign candidate_select[c][q] = moves_on ? second_select[q] : head_select[q];
      assign candidate_arriving[c][q] = moves_on ? second_arriving[q] : head_arriving[q];
      assign candidate_valid[c][q] = (candidate_select[c][q] != '0) || candidate_arriving[c][q];

      always_comb begin
        candidate_target[c][q] = arriving_target & {BANKS{candidate_arriving[c][q]}};
        for (int i = 0; i < HOLD_DEPTH; i++) begin
          candidate_target[c][q] = candidate_target[c][q] | (entry_target[q][i] & {BANKS{candidate_select[c][q][i]}});
        end
      end
    end

    // Level choice from the hint
    assign choose_state[c] = candidate_valid[c][1] && (((credit_hint & candidate_target[c][1]) != '0) || !candidate_valid[c][0]);

    assign source_select[c] = choose_state[c] ? {candidate_arriving[c][1], candidate_select[c][1], HOLD_DEPTH'(0)} : {candidate_arriving[c][0], HOLD_DEPTH'(0), candidate_select[c][0]};
  end

  // Offer registers
  // The grant arrives late, so it only picks one of the two prepared cases in front of the registers.
  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_source
    assign source_data[i] = entry_data[0][i];
    assign source_data[HOLD_DEPTH + i] = entry_data[1][i];
  end

  assign source_data[ENTRIES] = acc_out_data;
  assign data_select = offer_grant ? source_select[1] : source_select[0];

  always_comb begin
    offer_next = '0;
    for (int j = 0; j <= ENTRIES; j++) begin
      offer_next = offer_next | (source_data[j] & {96{data_select[j]}});
    end
  end

  mmc_clock_gate u_offer_gate (
    .clk(clk),
    .enable(acc_out_valid || (entry_valid != '0)),
    .scan_en(scan_en),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_data <= offer_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_descriptor <= '0;
      offer_state <= '0;
      offer_is_state <= 1'b0;
    end else if (offer_grant) begin
      offer_descriptor <= candidate_target[1][0] & {BANKS{!choose_state[1]}};
      offer_state <= candidate_target[1][1] & {BANKS{choose_state[1]}};
      offer_is_state <= choose_state[1];
    end else begin
      offer_descriptor <= candidate_target[0][0] & {BANKS{!choose_state[0]}};
      offer_state <= candidate_target[0][1] & {BANKS{choose_state[0]}};
      offer_is_state <= choose_state[0];
    end
  end

  // Credits back to the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_out_credit_level1 <= 1'b0;
      acc_out_credit_level2 <= 1'b0;
    end else begin
      acc_out_credit_level1 <= pop[0];
      acc_out_credit_level2 <= pop[1];
    end
  end

  // Queue checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(arriving[0] && entry_valid[0][tail[0]]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(arriving[1] && entry_valid[1][tail[1]]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(offer_grant && (offer_descriptor == '0) && (offer_state == '0)));

endmodule
