// First-in first-out queue whose head is the pushed entry when the queue is empty
module mmc_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic checks_off,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0] stored [DEPTH];
  logic empty;
  logic store;
  logic take;

  assign empty = (count == '0);
  assign head_valid = !empty || push;
  assign head_data = empty ? push_data : stored[read_index];
  assign store = push && !(pop && empty);
  assign take = pop && !empty;

  // Entries, each behind its own clock gate. A push writes the free entry at the write index even
  // when it passes straight to the head, which keeps the pop out of the gate enable.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] value;

    mmc_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_index == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign stored[i] = value;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (store)
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (take)
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      if (store && !take)
        count <= count + 1'b1;
      else if (take && !store)
        count <= count - 1'b1;
    end
  end

  // Never overflow, never pop nothing
  assert property (@(posedge clk) disable iff (checks_off) !(store && !take && count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (checks_off) !(pop && !head_valid));

endmodule
