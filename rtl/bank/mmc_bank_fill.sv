// Fill queue: fills wait in FILL_DEPTH entries, and the head is written to the data SRAM of its
// entry's way as two 128-bit words in two cycles. The second write sets the sector's valid bit.
// A fill whose entry expects none is dropped, and each freed entry returns a fill credit.
module mmc_bank_fill
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic checks_off,
  input  logic scan_en,

  // Fill from the pin registers
  input  logic fill_valid,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [255:0] fill_data,

  // Tracker view of the head's entry
  output logic [ENTRY_BITS-1:0] head_entry,
  input  logic expected,
  input  logic [1:0] entry_way,
  input  logic [4:0] entry_set,
  input  logic [1:0] entry_sector,

  // Data SRAM write
  output logic write,
  output logic [1:0] write_way,
  output logic [7:0] write_address,
  output logic [127:0] write_data,

  // Second word written, with the sector that it completes, and a queue entry freed
  output logic done,
  output logic [ENTRY_BITS-1:0] done_entry,
  output logic [1:0] done_way,
  output logic [4:0] done_set,
  output logic [1:0] done_sector,
  output logic freed
);

  logic head_valid;
  logic [ENTRY_BITS+255:0] head;
  logic second;
  logic first_write;

  mmc_bank_queue #(
    .WIDTH(ENTRY_BITS + 256),
    .DEPTH(FILL_DEPTH)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .push(fill_valid),
    .push_data({fill_entry, fill_data}),
    .pop(freed),
    .head_valid(head_valid),
    .head_data(head)
  );

  assign head_entry = head[ENTRY_BITS+255:256];

  // A tag write uses only the tag macros, so it goes beside either word. The entry that it
  // claims has not sent its miss yet, so its own fill always comes after it.
  // The second word goes to the sector that the first one registered.
  assign first_write = head_valid && !second && expected;
  assign done = second;
  assign write = first_write || done;
  assign write_way = second ? done_way : entry_way;
  assign write_address = second ? {done_set, done_sector, 1'b1} : {entry_set, entry_sector, 1'b0};
  assign write_data = second ? head[255:128] : head[127:0];
  assign freed = done || (head_valid && !second && !expected);

  always_ff @(posedge clk) begin
    if (reset)
      second <= 1'b0;
    else if (first_write)
      second <= 1'b1;
    else if (done)
      second <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      done_entry <= head_entry;
      done_way <= entry_way;
      done_set <= entry_set;
      done_sector <= entry_sector;
    end
  end

endmodule
