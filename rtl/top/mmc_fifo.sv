// Small first-in first-out queue with a clock gate on each entry, DEPTH a power of two
module mmc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic write,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic full
);

  function automatic int bits_for(input int values);
    int bits;
    bits = 1;
    while ((1 << bits) < values) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int INDEX_BITS = bits_for(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;

  // Storage
  // The tail entry is written whenever write is high and kept only if push is high too, so that a late push
  // decision stays off the clock gates.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;
    logic [WIDTH-1:0] value;

    assign entry_write = write && (tail == INDEX_BITS'(i));

    mmc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;

    // A valid bit per entry keeps an adder off the push and pop paths
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (push && (tail == INDEX_BITS'(i))) begin
        entry_valid[i] <= 1'b1;
      end else if (pop && (head == INDEX_BITS'(i))) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  assign head_valid = entry_valid[head];
  assign head_data = entry[head];
  assign full = entry_valid[tail];

  // Queue checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(push && full && !pop));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(push && !write));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !(pop && !head_valid));

endmodule
