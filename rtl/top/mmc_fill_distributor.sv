// Fill distribution from the east edge along the spine, one register per column of banks.
// A fill is accepted into the east register, which serves the east column, and leaves it when its bank has a fill
// credit. Fills for the other columns then move one column west each cycle without stalling. The ready flop is set
// only when the east register will be empty, or will leave, in the next cycle.
module mmc_fill_distributor
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic core_alive,

  // Memory fabric
  input  logic mem_fill_valid,
  output logic mem_fill_ready,
  input  logic [7:0] mem_fill_id,
  input  logic [255:0] mem_fill_data,

  // Banks
  output logic [BANKS-1:0] fill_valid,
  output logic [BANKS-1:0][4:0] fill_entry,
  output logic [BANKS-1:0][255:0] fill_data,
  input  logic [BANKS-1:0] fill_credit
);

  localparam int COLUMNS = BANKS / 2;

  logic ready_flop;
  logic accept;
  logic [COLUMNS-1:0] stage_valid;
  logic [COLUMNS-1:0][7:0] stage_id;
  logic [COLUMNS-1:0][255:0] stage_data;
  logic [COLUMNS-1:1] stage_here;
  logic [COLUMNS-1:0] stage_deliver;
  logic [COLUMNS-1:0] stage_load;
  logic [BANKS-1:0][1:0] credit;
  logic [BANKS-1:0][1:0] credit_next;
  logic [BANKS-1:0] credit_left;
  logic [BANKS-1:0] take;
  logic east_leave;
  logic east_valid_next;
  logic [2:0] east_bank_next;

  assign mem_fill_ready = ready_flop && core_alive;
  assign accept = mem_fill_valid && mem_fill_ready;

  // East register
  assign east_leave = stage_valid[COLUMNS-1] && (credit[stage_id[COLUMNS-1][7:5]] != 2'd0);
  assign stage_load[COLUMNS-1] = accept;

  // Column registers
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic stage_clk;
    logic input_row;
    logic [4:0] input_entry;
    logic [255:0] input_data;
    logic row;
    logic [4:0] entry;
    logic [255:0] value;

    if (c == COLUMNS - 1) begin : g_east
      assign stage_here[c] = (stage_id[c][6:5] == 2'(c));
      assign stage_deliver[c] = east_leave && stage_here[c];
      assign input_row = mem_fill_id[7];
      assign input_entry = mem_fill_id[4:0];
      assign input_data = mem_fill_data;
    end else if (c == COLUMNS - 2) begin : g_next
      assign stage_here[c] = (stage_id[c][6:5] == 2'(c));
      assign stage_deliver[c] = stage_valid[c] && stage_here[c];
      assign stage_load[c] = east_leave && !stage_here[c + 1];
      assign input_row = stage_id[c + 1][7];
      assign input_entry = stage_id[c + 1][4:0];
      assign input_data = stage_data[c + 1];
    end else if (c > 0) begin : g_middle
      assign stage_here[c] = (stage_id[c][6:5] == 2'(c));
      assign stage_deliver[c] = stage_valid[c] && stage_here[c];
      assign stage_load[c] = stage_valid[c + 1] && !stage_here[c + 1];
      assign input_row = stage_id[c + 1][7];
      assign input_entry = stage_id[c + 1][4:0];
      assign input_data = stage_data[c + 1];
    end else begin : g_west
      assign stage_deliver[c] = stage_valid[c];
      assign stage_load[c] = stage_valid[c + 1] && !stage_here[c + 1];
      assign input_row = stage_id[c + 1][7];
      assign input_entry = stage_id[c + 1][4:0];
      assign input_data = stage_data[c + 1];
    end

    mmc_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[c]),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      row <= input_row;
      entry <= input_entry;
      value <= input_data;
    end

    // The west stage delivers all it holds, so it keeps no column
    if (c > 0) begin : g_column_field
      logic [1:0] column;

      always_ff @(posedge stage_clk) begin
        if (c == COLUMNS - 1) begin
          column <= mem_fill_id[6:5];
        end else begin
          column <= stage_id[c + 1][6:5];
        end
      end

      assign stage_id[c] = {row, column, entry};
    end else begin : g_no_column_field
      assign stage_id[c] = {row, 2'd0, entry};
    end

    assign stage_data[c] = value;

    // Outputs to the column's banks
    assign fill_valid[c] = stage_deliver[c] && !stage_id[c][7];
    assign fill_valid[c + COLUMNS] = stage_deliver[c] && stage_id[c][7];
    assign fill_entry[c] = stage_id[c][4:0];
    assign fill_entry[c + COLUMNS] = stage_id[c][4:0];
    assign fill_data[c] = stage_data[c];
    assign fill_data[c + COLUMNS] = stage_data[c];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid[COLUMNS-1] <= east_valid_next;
      for (int c = 0; c < COLUMNS - 1; c++) begin
        stage_valid[c] <= stage_load[c];
      end
    end
  end

  // Fill credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign take[b] = east_leave && (stage_id[COLUMNS-1][7:5] == 3'(b));
    assign credit_next[b] = credit[b] - 2'(take[b]) + 2'(fill_credit[b]);
    assign credit_left[b] = (credit_next[b] != 2'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[b] <= 2'(FILL_DEPTH);
      end else begin
        credit[b] <= credit_next[b];
      end
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) credit_next[b] <= 2'(FILL_DEPTH));
  end

  // Ready for the next cycle
  assign east_valid_next = accept || (stage_valid[COLUMNS-1] && !east_leave);
  assign east_bank_next = accept ? mem_fill_id[7:5] : stage_id[COLUMNS-1][7:5];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= !east_valid_next || credit_left[east_bank_next];
    end
  end

endmodule
