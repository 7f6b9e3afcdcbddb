// Bank partition, placed eight times.
// Accesses from the crossbar read all four ways of tag and data in parallel, hit or miss in the
// read cycle, and are extracted into the next access or the response one cycle later. Misses
// wait in a shared pool while the tracker fetches their sectors, and replay through the input
// stage once the fill is written. Every port but scan_en is registered at the pin.
module mmc_bank
  import mmc_pkg::*;
#(
  parameter int ENTRIES = MISS_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // Crossbar into the bank, and the credits it returns
  input  logic acc_in_valid,
  input  logic [95:0] acc_in_data,
  output logic acc_in_free_input,
  output logic [1:0] acc_in_free_level1,
  output logic [1:0] acc_in_free_level2,
  output logic [1:0] acc_in_free_response,
  output logic [1:0] acc_in_free_pool,
  output logic [1:0] acc_in_free_entry,

  // Accesses out of the bank, with a credit back for each level
  output logic acc_out_valid,
  output logic [2:0] acc_out_bank,
  output logic [95:0] acc_out_data,
  input  logic acc_out_credit_level1,
  input  logic acc_out_credit_level2,

  // Finished lookups
  output logic rsp_valid,
  output logic [18:0] rsp_data,
  input  logic rsp_credit,

  // Miss requests
  output logic miss_valid,
  output logic [52:0] miss_data,
  input  logic miss_credit,

  // Fills
  input  logic fill_valid,
  input  logic [4:0] fill_entry,
  input  logic [255:0] fill_data,
  output logic fill_credit,

  // Slot shadow writes and flush
  input  logic cfg_valid,
  input  logic [107:0] cfg_data,
  input  logic cfg_flush
);

  localparam int POOL_BITS = $clog2(POOL_DEPTH);

  // Reset and input pin registers
  logic reset_pin;
  logic reset;
  logic checks_off;
  logic shifted;
  logic access_valid;
  access_t access;
  logic credit_level1;
  logic credit_level2;
  logic credit_response;
  logic credit_miss;
  logic fill_valid_pin;
  logic [ENTRY_BITS-1:0] fill_entry_pin;
  logic [255:0] fill_data_pin;
  logic config_valid;
  logic config_flush;
  logic [1:0] config_slot;
  logic config_index_size;
  logic [ADDRESS_BITS-1:3] config_desc_base;
  logic [ADDRESS_BITS-1:0] config_data_base;
  slot_config_t config_pin;

  // Input stage and macros
  logic issue_queued;
  logic issue_replay;
  logic data_read;
  logic [WAYS-1:0] data_write;
  logic [7:0] data_address;
  logic [127:0] data_write_data;
  logic tag_read;
  logic [WAYS-1:0] tag_write_way;
  logic [4:0] tag_address;
  logic [TAG_BITS-1:0] tag_write_data;
  logic [WAYS-1:0][127:0] word_data;
  logic [WAYS-1:0][TAG_BITS-1:0] tag_data;

  // Lookup and extract registers
  logic lookup_valid;
  access_t lookup_access;
  logic lookup_replay;
  logic [POOL_BITS-1:0] lookup_slot;
  logic [WAYS-1:0] sector_valid;
  logic [WAYS-1:0] occupied;
  logic extract_valid;
  access_t extract_access;
  logic extract_replay;
  logic [POOL_BITS-1:0] extract_slot;
  logic extract_hit;
  logic [63:0] extract_word;
  logic [WAYS-1:0] extract_line_equal;
  logic [WAYS-1:0] extract_occupied;

  // Shadow copy and extract
  logic index_size;
  logic [ADDRESS_BITS-1:3] desc_base;
  logic [ADDRESS_BITS-1:0] data_base;
  logic next_valid;
  access_t next_access;
  logic response_valid;
  bank_response_t response;
  logic unneeded_level1;
  logic unneeded_level2;
  logic sent_level1;
  logic sent_level2;
  logic sent_response;

  // Tracker, pool and fills
  logic merge;
  logic allocate;
  logic [ENTRY_BITS-1:0] entry_index;
  logic entry_ready;
  logic release_valid;
  logic [ENTRY_BITS-1:0] release_entry;
  logic holds_entry_credit;
  logic replay_valid;
  access_t replay_access;
  logic [POOL_BITS-1:0] replay_slot;
  logic [ENTRY_BITS-1:0] fill_head_entry;
  logic fill_expected;
  logic [1:0] fill_way;
  logic [4:0] fill_set;
  logic [1:0] fill_sector;
  logic fill_write;
  logic [1:0] fill_write_way;
  logic [7:0] fill_write_address;
  logic [127:0] fill_write_data;
  logic fill_done;
  logic [ENTRY_BITS-1:0] fill_done_entry;
  logic [1:0] fill_done_way;
  logic [4:0] fill_done_set;
  logic [1:0] fill_done_sector;
  logic fill_freed;
  logic clear_valid;
  logic [4:0] clear_set;
  logic [1:0] clear_way;
  logic tag_write;
  logic [1:0] tag_way;
  logic [4:0] tag_set;
  logic [TAG_BITS-1:0] tag_value;

  assign scan_out = '0;

  // Reset synchronizer at the pin
  mmc_reset_sync #(
    .STAGES(2)
  ) u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset_n_sync(reset_pin)
  );
  assign reset = !reset_pin;

  // Assertions stay off while the pin or the synchronizer holds the bank in reset. At time 0 the pin can
  // already be low with no falling edge, and the synchronizer's flops are then cleared only at the first edge.
  // They are also off from the rise of scan_en until the reset that follows the shift, because a shift loads
  // every register whatever its enable. Only assertions read shifted, so synthesis removes it.
  always_ff @(posedge clk) begin
    if (scan_en) begin
      shifted <= 1'b1;
    end else if (reset) begin
      shifted <= 1'b0;
    end
  end

  assign checks_off = (reset !== 1'b0) || (rst_n !== 1'b1) || (scan_en !== 1'b0) || (shifted !== 1'b0);

  // Input pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      credit_level1 <= 1'b0;
      credit_level2 <= 1'b0;
      credit_response <= 1'b0;
      credit_miss <= 1'b0;
      fill_valid_pin <= 1'b0;
      config_valid <= 1'b0;
      config_flush <= 1'b0;
    end else begin
      access_valid <= acc_in_valid;
      credit_level1 <= acc_out_credit_level1;
      credit_level2 <= acc_out_credit_level2;
      credit_response <= rsp_credit;
      credit_miss <= miss_credit;
      fill_valid_pin <= fill_valid;
      config_valid <= cfg_valid;
      config_flush <= cfg_flush;
    end
  end

  assign config_pin = slot_config_t'(cfg_data[$bits(slot_config_t)-1:0]);

  always_ff @(posedge clk) begin
    access <= acc_in_data;
    fill_entry_pin <= fill_entry;
    fill_data_pin <= fill_data;
    config_slot <= config_pin.slot;
    config_index_size <= config_pin.index_size;
    config_desc_base <= config_pin.desc_base;
    config_data_base <= config_pin.data_base;
  end

  // Input stage
  mmc_bank_input #(
    .POOL_BITS(POOL_BITS)
  ) u_input (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access(access),
    .issue_queued(issue_queued),
    .fill_write(fill_write),
    .fill_way(fill_write_way),
    .fill_address(fill_write_address),
    .fill_data(fill_write_data),
    .tag_write(tag_write),
    .tag_way(tag_way),
    .tag_set(tag_set),
    .tag_value(tag_value),
    .replay_valid(replay_valid),
    .replay_access(replay_access),
    .replay_slot(replay_slot),
    .issue_replay(issue_replay),
    .data_read(data_read),
    .data_write(data_write),
    .data_address(data_address),
    .data_write_data(data_write_data),
    .tag_read(tag_read),
    .tag_write_way(tag_write_way),
    .tag_address(tag_address),
    .tag_write_data(tag_write_data),
    .lookup_valid(lookup_valid),
    .lookup_access(lookup_access),
    .lookup_replay(lookup_replay),
    .lookup_slot(lookup_slot)
  );

  // Tag and data SRAMs, one of each per way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    mmc_sram_data u_data (
      .clk(clk),
      .read(data_read),
      .write(data_write[w]),
      .address(data_address),
      .write_data(data_write_data),
      .read_data(word_data[w])
    );

    mmc_sram_tag u_tag (
      .clk(clk),
      .read(tag_read),
      .write(tag_write_way[w]),
      .address(tag_address),
      .write_data(tag_write_data),
      .read_data(tag_data[w])
    );
  end

  // Sector-valid flops
  mmc_bank_valid u_valid (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .flush(config_flush),
    .read_set(lookup_access.address[14:10]),
    .read_sector(lookup_access.address[6:5]),
    .sector_valid(sector_valid),
    .occupied(occupied),
    .clear(clear_valid),
    .clear_set(clear_set),
    .clear_way(clear_way),
    .fill(fill_done),
    .fill_set(fill_done_set),
    .fill_way(fill_done_way),
    .fill_sector(fill_done_sector)
  );

  // Read cycle
  mmc_bank_lookup #(
    .POOL_BITS(POOL_BITS)
  ) u_lookup (
    .clk(clk),
    .reset(reset),
    .lookup_valid(lookup_valid),
    .lookup_access(lookup_access),
    .lookup_replay(lookup_replay),
    .lookup_slot(lookup_slot),
    .tag_data(tag_data),
    .word_data(word_data),
    .sector_valid(sector_valid),
    .occupied(occupied),
    .extract_valid(extract_valid),
    .extract_access(extract_access),
    .extract_replay(extract_replay),
    .extract_slot(extract_slot),
    .extract_hit(extract_hit),
    .extract_word(extract_word),
    .extract_line_equal(extract_line_equal),
    .extract_occupied(extract_occupied)
  );

  // Slot shadow copies
  mmc_bank_shadow u_shadow (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(config_valid),
    .write_slot(config_slot),
    .write_index_size(config_index_size),
    .write_desc_base(config_desc_base),
    .write_data_base(config_data_base),
    .read_slot(lookup_access.slot),
    .index_size(index_size),
    .desc_base(desc_base),
    .data_base(data_base)
  );

  // Extract
  mmc_bank_extract u_extract (
    .active(extract_valid && extract_hit),
    .access(extract_access),
    .word(extract_word),
    .index_size(index_size),
    .desc_base(desc_base),
    .data_base(data_base),
    .next_valid(next_valid),
    .next_access(next_access),
    .response_valid(response_valid),
    .response(response),
    .unneeded_level1(unneeded_level1),
    .unneeded_level2(unneeded_level2)
  );

  // Output queues and pins
  mmc_bank_output u_output (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .next_valid(next_valid),
    .next_access(next_access),
    .response_valid(response_valid),
    .response(response),
    .credit_level1(credit_level1),
    .credit_level2(credit_level2),
    .credit_response(credit_response),
    .sent_level1(sent_level1),
    .sent_level2(sent_level2),
    .sent_response(sent_response),
    .acc_out_valid(acc_out_valid),
    .acc_out_bank(acc_out_bank),
    .acc_out_data(acc_out_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data)
  );

  // Miss tracker
  mmc_bank_tracker #(
    .ENTRIES(ENTRIES)
  ) u_tracker (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .lookup_line(lookup_access.address[ADDRESS_BITS-1:10]),
    .lookup_sector(lookup_access.address[6:5]),
    .miss_active(extract_valid && !extract_hit),
    .address(extract_access.address[ADDRESS_BITS-1:5]),
    .line_equal(extract_line_equal),
    .occupied(extract_occupied),
    .merge(merge),
    .allocate(allocate),
    .entry_index(entry_index),
    .entry_ready(entry_ready),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .fill_entry(fill_head_entry),
    .fill_expected(fill_expected),
    .fill_way(fill_way),
    .fill_set(fill_set),
    .fill_sector(fill_sector),
    .fill_done(fill_done),
    .fill_done_entry(fill_done_entry),
    .clear_valid(clear_valid),
    .clear_set(clear_set),
    .clear_way(clear_way),
    .tag_write(tag_write),
    .tag_way(tag_way),
    .tag_set(tag_set),
    .tag_value(tag_value),
    .miss_credit(credit_miss),
    .miss_valid(miss_valid),
    .miss_data(miss_data)
  );

  // Pool of waiting accesses
  mmc_bank_pool #(
    .POOL_BITS(POOL_BITS)
  ) u_pool (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .extract_valid(extract_valid),
    .extract_hit(extract_hit),
    .extract_replay(extract_replay),
    .extract_slot(extract_slot),
    .extract_access(extract_access),
    .merge(merge),
    .allocate(allocate),
    .entry_index(entry_index),
    .entry_ready(entry_ready),
    .fill_done(fill_done),
    .fill_entry(fill_done_entry),
    .fill_set(fill_done_set),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .holds_entry_credit(holds_entry_credit),
    .replay_valid(replay_valid),
    .replay_access(replay_access),
    .replay_slot(replay_slot),
    .replay_taken(issue_replay)
  );

  // Fill queue
  mmc_bank_fill u_fill (
    .clk(clk),
    .reset(reset),
    .checks_off(checks_off),
    .scan_en(scan_en),
    .fill_valid(fill_valid_pin),
    .fill_entry(fill_entry_pin),
    .fill_data(fill_data_pin),
    .head_entry(fill_head_entry),
    .expected(fill_expected),
    .entry_way(fill_way),
    .entry_set(fill_set),
    .entry_sector(fill_sector),
    .write(fill_write),
    .write_way(fill_write_way),
    .write_address(fill_write_address),
    .write_data(fill_write_data),
    .done(fill_done),
    .done_entry(fill_done_entry),
    .done_way(fill_done_way),
    .done_set(fill_done_set),
    .done_sector(fill_done_sector),
    .freed(fill_freed)
  );

  // Credit returns. A lookup that allocates an entry hands its tracker credit to the entry, which
  // returns it at its release, so a linked replay holds none.
  always_ff @(posedge clk) begin
    if (reset) begin
      acc_in_free_input <= 1'b0;
      acc_in_free_level1 <= '0;
      acc_in_free_level2 <= '0;
      acc_in_free_response <= '0;
      acc_in_free_pool <= '0;
      acc_in_free_entry <= '0;
      fill_credit <= 1'b0;
    end else begin
      acc_in_free_input <= issue_queued;
      acc_in_free_level1 <= 2'(sent_level1) + 2'(unneeded_level1);
      acc_in_free_level2 <= 2'(sent_level2) + 2'(unneeded_level2);
      acc_in_free_response <= 2'(sent_response) + 2'(next_valid);
      acc_in_free_pool <= 2'(extract_valid && extract_hit);
      acc_in_free_entry <= 2'(extract_valid && holds_entry_credit && (extract_hit || merge)) + 2'(release_valid);
      fill_credit <= fill_freed;
    end
  end

endmodule
