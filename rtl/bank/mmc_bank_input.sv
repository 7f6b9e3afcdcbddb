// Input stage: crossbar accesses wait in a queue of INPUT_DEPTH entries, or go straight to the
// SRAMs in the cycle after their pin register. The data macros go to a fill write and the tag
// macros to the tag write of a line allocation, both in the same cycle if need be. A read takes
// all eight macros, so a replay from the pool, and after it the queue head, reads only in a cycle
// with neither write.
module mmc_bank_input
  import mmc_pkg::*;
#(
  parameter int POOL_BITS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic checks_off,
  input  logic scan_en,

  // Crossbar access from the pin register
  input  logic access_valid,
  input  access_t access,
  output logic issue_queued,

  // Fill write of one half sector
  input  logic fill_write,
  input  logic [1:0] fill_way,
  input  logic [7:0] fill_address,
  input  logic [127:0] fill_data,

  // Tag write of a claimed way
  input  logic tag_write,
  input  logic [1:0] tag_way,
  input  logic [4:0] tag_set,
  input  logic [TAG_BITS-1:0] tag_value,

  // Replay from the pool
  input  logic replay_valid,
  input  access_t replay_access,
  input  logic [POOL_BITS-1:0] replay_slot,
  output logic issue_replay,

  // SRAM pins
  output logic data_read,
  output logic [WAYS-1:0] data_write,
  output logic [7:0] data_address,
  output logic [127:0] data_write_data,
  output logic tag_read,
  output logic [WAYS-1:0] tag_write_way,
  output logic [4:0] tag_address,
  output logic [TAG_BITS-1:0] tag_write_data,

  // Lookup register
  output logic lookup_valid,
  output access_t lookup_access,
  output logic lookup_replay,
  output logic [POOL_BITS-1:0] lookup_slot
);

  logic head_valid;
  access_t head;
  logic read_free;
  access_t issued;

  // Queue of crossbar accesses
  mmc_bank_queue #(
    .WIDTH($bits(access_t)),
    .DEPTH(INPUT_DEPTH)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .push(access_valid),
    .push_data(access),
    .pop(issue_queued),
    .head_valid(head_valid),
    .head_data(head)
  );

  // Choice of the cycle
  assign read_free = !fill_write && !tag_write;
  assign issue_replay = read_free && replay_valid;
  assign issue_queued = read_free && !replay_valid && head_valid;
  assign issued = replay_valid ? replay_access : head;

  // Data SRAMs
  assign data_read = issue_replay || issue_queued;
  assign data_address = fill_write ? fill_address : {issued.address[14:10], issued.address[6:4]};
  assign data_write_data = fill_data;
  always_comb begin
    for (int w = 0; w < WAYS; w++)
      data_write[w] = fill_write && (fill_way == 2'(w));
  end

  // Tag SRAMs
  assign tag_read = data_read;
  assign tag_address = tag_write ? tag_set : issued.address[14:10];
  assign tag_write_data = tag_value;
  always_comb begin
    for (int w = 0; w < WAYS; w++)
      tag_write_way[w] = tag_write && (tag_way == 2'(w));
  end

  // Lookup register
  always_ff @(posedge clk) begin
    if (reset)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= data_read;
  end

  always_ff @(posedge clk) begin
    lookup_access <= issued;
    lookup_replay <= replay_valid;
    lookup_slot <= replay_slot;
  end

endmodule
