// Pool of accesses that wait for a fill or for a victim way.
// A lookup that missed waits linked to the tracker entry that it merged into or allocated, and is
// ready once that entry's fill has set the valid bit. A lookup that found every way of its set
// claimed waits unlinked until a fill to its set or the release of an entry of its set. Ready slots
// replay through the input stage, and the last linked replay of an entry releases it.
module mmc_bank_pool
  import mmc_pkg::*;
#(
  parameter int POOL_BITS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic checks_off,
  input  logic scan_en,

  // Extract register
  input  logic extract_valid,
  input  logic extract_hit,
  input  logic extract_replay,
  input  logic [POOL_BITS-1:0] extract_slot,
  input  access_t extract_access,

  // Tracker outcome for a lookup that missed
  input  logic merge,
  input  logic allocate,
  input  logic [ENTRY_BITS-1:0] entry_index,
  input  logic entry_ready,

  // Fill done
  input  logic fill_done,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [4:0] fill_set,

  // Release of an entry, and whether the lookup at extract holds a tracker credit
  output logic release_valid,
  output logic [ENTRY_BITS-1:0] release_entry,
  output logic holds_entry_credit,

  // Replay
  output logic replay_valid,
  output access_t replay_access,
  output logic [POOL_BITS-1:0] replay_slot,
  input  logic replay_taken
);

  // Slot state
  logic [POOL_DEPTH-1:0] busy;
  logic [POOL_DEPTH-1:0] ready;
  logic [POOL_DEPTH-1:0] issued;
  logic [POOL_DEPTH-1:0] linked;
  logic [POOL_DEPTH-1:0][ENTRY_BITS-1:0] slot_entry;
  access_t slot_access [POOL_DEPTH];

  logic missed;
  logic linking;
  logic free_found;
  logic [POOL_BITS-1:0] free_slot;
  logic [POOL_BITS-1:0] target;
  logic [4:0] extract_set;
  logic other_linked;
  logic wake_unlinked_now;

  assign missed = extract_valid && !extract_hit;
  assign linking = merge || allocate;
  assign extract_set = extract_access.address[14:10];

  // Free slot for a new lookup
  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int s = POOL_DEPTH - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        free_found = 1'b1;
        free_slot = POOL_BITS'(s);
      end
    end
  end
  assign target = extract_replay ? extract_slot : free_slot;

  // Release when the last linked access of an entry has replayed
  always_comb begin
    other_linked = 1'b0;
    for (int s = 0; s < POOL_DEPTH; s++) begin
      if (POOL_BITS'(s) != extract_slot && busy[s] && linked[s] && slot_entry[s] == slot_entry[extract_slot])
        other_linked = 1'b1;
    end
  end
  assign release_valid = extract_valid && extract_hit && extract_replay && linked[extract_slot] && !other_linked;
  assign release_entry = slot_entry[extract_slot];
  assign holds_entry_credit = !extract_replay || !linked[extract_slot];

  // A fill to the set in the cycle that the lookup starts to wait also wakes it
  assign wake_unlinked_now = fill_done && (fill_set == extract_set);

  // Replay choice
  always_comb begin
    replay_slot = '0;
    for (int s = POOL_DEPTH - 1; s >= 0; s--) begin
      if (ready[s])
        replay_slot = POOL_BITS'(s);
    end
  end
  assign replay_valid = |ready;
  assign replay_access = slot_access[replay_slot];

  // Slot payloads, each behind its own clock gate
  for (genvar s = 0; s < POOL_DEPTH; s++) begin : g_slot
    logic slot_clock;
    access_t value;

    mmc_clock_gate u_gate (
      .clk(clk),
      .enable(missed && !extract_replay && free_slot == POOL_BITS'(s)),
      .scan_en(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= extract_access;
    end

    assign slot_access[s] = value;
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      ready <= '0;
      issued <= '0;
      linked <= '0;
    end else begin
      for (int s = 0; s < POOL_DEPTH; s++) begin
        // Wake-ups
        if (busy[s] && !ready[s] && !issued[s]) begin
          if (linked[s] && fill_done && slot_entry[s] == fill_entry)
            ready[s] <= 1'b1;
          if (!linked[s] && fill_done && slot_access[s].address[14:10] == fill_set)
            ready[s] <= 1'b1;
          if (!linked[s] && release_valid && slot_access[s].address[14:10] == extract_set)
            ready[s] <= 1'b1;
        end

        // Replay issue
        if (replay_taken && replay_slot == POOL_BITS'(s)) begin
          ready[s] <= 1'b0;
          issued[s] <= 1'b1;
        end

        // Lookup at extract: a hit frees its slot, a miss waits in it
        if (extract_valid && target == POOL_BITS'(s) && (missed || extract_replay)) begin
          busy[s] <= missed;
          issued[s] <= 1'b0;
          linked[s] <= missed && linking;
          ready[s] <= missed && (linking ? (merge && entry_ready) : wake_unlinked_now);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < POOL_DEPTH; s++) begin
      if (missed && target == POOL_BITS'(s))
        slot_entry[s] <= entry_index;
    end
  end

  // Every lookup that waits holds a pool credit
  assert property (@(posedge clk) disable iff (checks_off) !(missed && !extract_replay && !free_found));
  // A linked access replays after its fill, into a way that no victim claim can take, so it hits
  assert property (@(posedge clk) disable iff (checks_off) !(extract_valid && extract_replay && !extract_hit && linked[extract_slot]));
  // Only ready slots replay
  assert property (@(posedge clk) disable iff (checks_off) !(replay_taken && !ready[replay_slot]));

endmodule
