// Miss tracker: each live entry owns one sector in flight with its line, set and way.
// A lookup that missed merges into the entry of its sector, gets a new entry in the way of a line
// that is present or claimed, or claims a victim way that no live entry holds, clearing its valid
// bits and writing its tag in the next cycle. Entries request their sectors against the top's miss
// credits and stay live until the pool has replayed their last waiting access.
module mmc_bank_tracker
  import mmc_pkg::*;
#(
  parameter int ENTRIES = MISS_ENTRIES
) (
  input  logic clk,
  input  logic reset,
  input  logic checks_off,
  input  logic scan_en,

  // Lookup in the SRAM cycle, compared with the entries a cycle ahead
  input  logic [ADDRESS_BITS-1:10] lookup_line,
  input  logic [1:0] lookup_sector,

  // Lookup that missed, from the extract register
  input  logic miss_active,
  input  logic [ADDRESS_BITS-1:5] address,
  input  logic [WAYS-1:0] line_equal,
  input  logic [WAYS-1:0] occupied,

  // Outcome
  output logic merge,
  output logic allocate,
  output logic [ENTRY_BITS-1:0] entry_index,
  output logic entry_ready,

  // Release of an entry by the pool
  input  logic release_valid,
  input  logic [ENTRY_BITS-1:0] release_entry,

  // Fill at the head of the fill queue
  input  logic [ENTRY_BITS-1:0] fill_entry,
  output logic fill_expected,
  output logic [1:0] fill_way,
  output logic [4:0] fill_set,
  output logic [1:0] fill_sector,
  input  logic fill_done,
  input  logic [ENTRY_BITS-1:0] fill_done_entry,

  // Claim of a victim way
  output logic clear_valid,
  output logic [4:0] clear_set,
  output logic [1:0] clear_way,

  // Tag write in the cycle after the claim
  output logic tag_write,
  output logic [1:0] tag_way,
  output logic [4:0] tag_set,
  output logic [TAG_BITS-1:0] tag_value,

  // Miss requests
  input  logic miss_credit,
  output logic miss_valid,
  output logic [52:0] miss_data
);

  localparam int MISS_BITS = $clog2(MISS_DEPTH + 1);
  localparam int ENTRY_SPACE = 2 ** ENTRY_BITS;

  // Entry state; the numbers above ENTRIES stay empty, so that an entry field indexes them all
  logic [ENTRY_SPACE-1:0] live;
  logic [ENTRY_SPACE-1:0] pending;
  logic [ENTRY_SPACE-1:0] filled;
  logic [ENTRY_SPACE-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRY_SPACE-1:0][4:0] entry_set;
  logic [ENTRY_SPACE-1:0][2:0] entry_low;
  logic [ENTRY_SPACE-1:0][1:0] entry_sector;
  logic [ENTRY_SPACE-1:0][1:0] entry_way;

  // Fields of the lookup. The bank does not know its own number, so the entry keeps the line
  // address bits [2:0] that the bank hash hides, for its sector request.
  logic [TAG_BITS-1:0] tag;
  logic [4:0] set;
  logic [2:0] low;
  logic [1:0] sector;

  // Compare with the entries
  logic [TAG_BITS-1:0] lookup_tag;
  logic [4:0] lookup_set;
  logic new_same_set;
  logic new_same_line;
  logic new_same_sector;
  logic [ENTRIES-1:0] compare_set;
  logic [ENTRIES-1:0] compare_line;
  logic [ENTRIES-1:0] compare_sector;
  logic [ENTRIES-1:0] same_set;
  logic [ENTRIES-1:0] same_line;
  logic [ENTRIES-1:0] same_sector;
  logic [WAYS-1:0] claimed;
  logic [WAYS-1:0] claim_equal;
  logic [WAYS-1:0] present;
  logic line_present;
  logic [1:0] line_way;
  logic [ENTRY_BITS-1:0] merge_index;

  // Victim and new entry
  logic [1:0] victim_pointer;
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] preferred;
  logic [WAYS-1:0] choice;
  logic victim_found;
  logic [1:0] victim_way;
  logic claim;
  logic [1:0] new_way;
  logic free_found;
  logic [ENTRY_BITS-1:0] free_index;

  // Miss requests
  logic [MISS_BITS-1:0] miss_credits;
  logic send;
  logic [ENTRY_BITS-1:0] send_index;

  assign tag = address[52:15];
  assign set = address[14:10];
  assign low = address[9:7];
  assign sector = address[6:5];

  assign lookup_tag = lookup_line[52:15];
  assign lookup_set = lookup_line[14:10];

  // Compare in the SRAM cycle. The entry allocated in that cycle still holds its old fields, so it
  // is compared with the allocating lookup instead.
  assign new_same_set = (set == lookup_set);
  assign new_same_line = new_same_set && (tag == lookup_tag);
  assign new_same_sector = new_same_line && (sector == lookup_sector);

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && free_index == ENTRY_BITS'(e)) begin
        compare_set[e] <= new_same_set;
        compare_line[e] <= new_same_line;
        compare_sector[e] <= new_same_sector;
      end else begin
        compare_set[e] <= (entry_set[e] == lookup_set);
        compare_line[e] <= (entry_set[e] == lookup_set) && (entry_tag[e] == lookup_tag);
        compare_sector[e] <= (entry_set[e] == lookup_set) && (entry_tag[e] == lookup_tag) && (entry_sector[e] == lookup_sector);
      end
    end
  end

  // Live entries of the lookup's set, line and sector
  always_comb begin
    claimed = '0;
    claim_equal = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      same_set[e] = live[e] && compare_set[e];
      same_line[e] = live[e] && compare_line[e];
      same_sector[e] = live[e] && compare_sector[e];
      for (int w = 0; w < WAYS; w++) begin
        claimed[w] = claimed[w] | (same_set[e] && entry_way[e] == 2'(w));
        claim_equal[w] = claim_equal[w] | (same_line[e] && entry_way[e] == 2'(w));
      end
    end
  end

  // A way that a live entry holds carries that entry's line, whatever its tag SRAM still says
  assign present = (claimed & claim_equal) | (~claimed & line_equal);
  assign line_present = |present;

  always_comb begin
    line_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (present[w])
        line_way = 2'(w);
    end
  end

  always_comb begin
    merge_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (same_sector[e])
        merge_index = ENTRY_BITS'(e);
    end
  end

  // Victim, empty ways first, from a rotating pointer
  assign candidates = ~claimed;
  assign preferred = candidates & ~occupied;
  assign choice = (|preferred) ? preferred : candidates;
  assign victim_found = |candidates;

  always_comb begin
    victim_way = victim_pointer;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (choice[2'(victim_pointer + 2'(k))])
        victim_way = 2'(victim_pointer + 2'(k));
    end
  end

  // Free entry
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!live[e]) begin
        free_found = 1'b1;
        free_index = ENTRY_BITS'(e);
      end
    end
  end

  // Outcome
  assign merge = miss_active && (|same_sector);
  assign allocate = miss_active && !merge && (line_present || victim_found);
  assign claim = allocate && !line_present;
  assign new_way = line_present ? line_way : victim_way;
  assign entry_index = merge ? merge_index : free_index;
  assign entry_ready = filled[merge_index] || (fill_done && fill_done_entry == merge_index);

  // Victim claim
  assign clear_valid = claim;
  assign clear_set = set;
  assign clear_way = victim_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_pointer <= '0;
      tag_write <= 1'b0;
    end else begin
      if (claim)
        victim_pointer <= victim_way + 1'b1;
      tag_write <= claim;
    end
  end

  always_ff @(posedge clk) begin
    tag_way <= victim_way;
    tag_set <= set;
    tag_value <= tag;
  end

  // Entry payloads, each behind its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clock;
    logic [TAG_BITS-1:0] line_tag;
    logic [4:0] line_set;
    logic [2:0] line_low;
    logic [1:0] line_sector;
    logic [1:0] line_way_value;

    mmc_clock_gate u_gate (
      .clk(clk),
      .enable(allocate && free_index == ENTRY_BITS'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line_tag <= tag;
      line_set <= set;
      line_low <= low;
      line_sector <= sector;
      line_way_value <= new_way;
    end

    assign entry_tag[e] = line_tag;
    assign entry_set[e] = line_set;
    assign entry_low[e] = line_low;
    assign entry_sector[e] = line_sector;
    assign entry_way[e] = line_way_value;
  end

  for (genvar e = ENTRIES; e < ENTRY_SPACE; e++) begin : g_empty
    assign entry_tag[e] = '0;
    assign entry_set[e] = '0;
    assign entry_low[e] = '0;
    assign entry_sector[e] = '0;
    assign entry_way[e] = '0;
  end

  // Fill at the queue head
  assign fill_expected = live[fill_entry] && !pending[fill_entry] && !filled[fill_entry];
  assign fill_way = entry_way[fill_entry];
  assign fill_set = entry_set[fill_entry];
  assign fill_sector = entry_sector[fill_entry];

  // Miss request choice
  always_comb begin
    send_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (pending[e])
        send_index = ENTRY_BITS'(e);
    end
  end
  assign send = (|pending) && (miss_credits != '0);

  // Entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
      pending <= '0;
      filled <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && free_index == ENTRY_BITS'(e)) begin
          live[e] <= 1'b1;
          pending[e] <= 1'b1;
          filled[e] <= 1'b0;
        end
        if (release_valid && release_entry == ENTRY_BITS'(e))
          live[e] <= 1'b0;
        if (send && send_index == ENTRY_BITS'(e))
          pending[e] <= 1'b0;
        if (fill_done && fill_done_entry == ENTRY_BITS'(e))
          filled[e] <= 1'b1;
      end
    end
  end

  // Miss pins and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_credits <= MISS_BITS'(MISS_DEPTH);
      miss_valid <= 1'b0;
      miss_data <= '0;
    end else begin
      miss_credits <= miss_credits + MISS_BITS'(miss_credit) - MISS_BITS'(send);
      miss_valid <= send;
      if (send)
        miss_data <= {send_index, entry_tag[send_index], entry_set[send_index], entry_low[send_index], entry_sector[send_index]};
    end
  end

  // Every access that needs a new entry holds a credit for one
  assert property (@(posedge clk) disable iff (checks_off) !(allocate && !free_found));
  // A line sits in one way at most
  assert property (@(posedge clk) disable iff (checks_off) !(miss_active && $countones(present) > 1));
  // Releases and fills only name live entries
  assert property (@(posedge clk) disable iff (checks_off) !(release_valid && !live[release_entry]));
  assert property (@(posedge clk) disable iff (checks_off) !(fill_done && !(live[fill_done_entry] && !filled[fill_done_entry])));
  // Miss credits stay within their depth
  assert property (@(posedge clk) disable iff (checks_off) !(miss_credit && !send && miss_credits == MISS_BITS'(MISS_DEPTH)));

endmodule
