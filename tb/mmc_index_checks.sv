// Array reads of the bank that are used only with an index inside the array
// The pool has POOL_DEPTH slots and the response queue RESPONSE_DEPTH entries, both 24 behind 5-bit
// indices, so a read at 24 to 31 gives x in simulation and anything at all in the netlist.

module mmc_pool_index_check
  import mmc_pkg::*;
#(
  parameter int POOL_BITS = 5
) (
  input  logic clk,
  input  logic checks_off,
  input  logic extract_valid,
  input  logic extract_replay,
  input  logic [POOL_BITS-1:0] extract_slot,
  input  logic replay_valid,
  input  logic [POOL_BITS-1:0] replay_slot
);

  // linked and slot_entry, read for the release of a replay at extract
  pool_extract_slot_in_range: assert property (@(posedge clk) disable iff (checks_off)
    extract_valid && extract_replay |-> 32'(extract_slot) < POOL_DEPTH)
    else $error("pool slot %0d read at extract, past the last slot %0d", extract_slot, POOL_DEPTH - 1);

  // slot_access, read for the replay that the input stage issues
  pool_replay_slot_in_range: assert property (@(posedge clk) disable iff (checks_off)
    replay_valid |-> 32'(replay_slot) < POOL_DEPTH)
    else $error("pool slot %0d read for a replay, past the last slot %0d", replay_slot, POOL_DEPTH - 1);

endmodule

module mmc_queue_index_check #(
  parameter int DEPTH = 4,
  parameter int INDEX_BITS = 2,
  parameter int COUNT_BITS = 3
) (
  input  logic clk,
  input  logic checks_off,
  input  logic [COUNT_BITS-1:0] count,
  input  logic [INDEX_BITS-1:0] read_index
);

  // The head comes from the stored entries whenever the queue holds one
  queue_read_index_in_range: assert property (@(posedge clk) disable iff (checks_off)
    count != '0 |-> 32'(read_index) < DEPTH)
    else $error("queue of %0d entries read at entry %0d", DEPTH, read_index);

endmodule

bind mmc_bank_pool mmc_pool_index_check #(
  .POOL_BITS(POOL_BITS)
) u_index_check (
  .clk(clk),
  .checks_off(checks_off),
  .extract_valid(extract_valid),
  .extract_replay(extract_replay),
  .extract_slot(extract_slot),
  .replay_valid(replay_valid),
  .replay_slot(replay_slot)
);

bind mmc_bank_queue mmc_queue_index_check #(
  .DEPTH(DEPTH),
  .INDEX_BITS(INDEX_BITS),
  .COUNT_BITS(COUNT_BITS)
) u_index_check (
  .clk(clk),
  .checks_off(checks_off),
  .count(count),
  .read_index(read_index)
);
