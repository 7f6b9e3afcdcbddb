// Smoke testbench of the bank partition: the bench plays the top and the memory fabric
module mmc_bank_tb
  import mmc_pkg::*;
#(
  parameter int ENTRIES = MISS_ENTRIES
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOOKUPS = 3000;
  localparam int HOT_LOOKUPS = 1500;
  localparam int HOT_LINES = 12;
  localparam int AFTER_RESET = 500;
  localparam int TRIANGLES = 2048;
  localparam int DESCRIPTORS = 600;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] scan_out;
  logic acc_in_valid = 1'b0;
  logic [95:0] acc_in_data = '0;
  logic acc_in_free_input;
  logic [1:0] acc_in_free_level1;
  logic [1:0] acc_in_free_level2;
  logic [1:0] acc_in_free_response;
  logic [1:0] acc_in_free_pool;
  logic [1:0] acc_in_free_entry;
  logic acc_out_valid;
  logic [2:0] acc_out_bank;
  logic [95:0] acc_out_data;
  logic acc_out_credit_level1 = 1'b0;
  logic acc_out_credit_level2 = 1'b0;
  logic rsp_valid;
  logic [18:0] rsp_data;
  logic rsp_credit = 1'b0;
  logic miss_valid;
  logic [52:0] miss_data;
  logic miss_credit = 1'b0;
  logic fill_valid = 1'b0;
  logic [4:0] fill_entry = '0;
  logic [255:0] fill_data = '0;
  logic fill_credit;
  logic cfg_valid = 1'b0;
  logic [107:0] cfg_data = '0;
  logic cfg_flush = 1'b0;

  always #0.5 clk = ~clk;

  mmc_bank #(
    .ENTRIES(ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .acc_in_valid(acc_in_valid),
    .acc_in_data(acc_in_data),
    .acc_in_free_input(acc_in_free_input),
    .acc_in_free_level1(acc_in_free_level1),
    .acc_in_free_level2(acc_in_free_level2),
    .acc_in_free_response(acc_in_free_response),
    .acc_in_free_pool(acc_in_free_pool),
    .acc_in_free_entry(acc_in_free_entry),
    .acc_out_valid(acc_out_valid),
    .acc_out_bank(acc_out_bank),
    .acc_out_data(acc_out_data),
    .acc_out_credit_level1(acc_out_credit_level1),
    .acc_out_credit_level2(acc_out_credit_level2),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit),
    .miss_valid(miss_valid),
    .miss_data(miss_data),
    .miss_credit(miss_credit),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  // Memory: written bytes, else a hash of the address
  logic [7:0] memory [longint unsigned];

  function automatic logic [7:0] read_byte(longint unsigned address);
    if (memory.exists(address))
      return memory[address];
    return 8'((address * 37) ^ (address >> 7) ^ (address >> 13));
  endfunction

  function automatic void write_bytes(longint unsigned address, longint unsigned value, int count);
    for (int i = 0; i < count; i++)
      memory[address + longint'(i)] = 8'(value >> (8 * i));
  endfunction

  function automatic longint unsigned read_bytes(longint unsigned address, int count);
    longint unsigned value = 0;
    for (int i = 0; i < count; i++)
      value = value | (longint'(read_byte(address + longint'(i))) << (8 * i));
    return value;
  endfunction

  // Slots
  logic [52:0] index_base [4];
  logic [52:0] desc_base [4];
  logic [52:0] data_base [4];
  logic index_size [4];

  // Expected result of one access: the next access, or the response state
  function automatic bit model(input access_t access, output access_t next, output logic [1:0] state);
    longint unsigned v;
    longint signed index;
    longint unsigned descriptor;
    int level;
    int format;
    longint unsigned offset;
    longint unsigned micro;
    longint unsigned bit_offset;
    logic [7:0] data;
    next = access;
    state = 2'd3;
    if (access.level == LEVEL_INDEX) begin
      if (index_size[access.slot]) begin
        v = read_bytes(longint'(access.address), 4);
        index = longint'(signed'(32'(v)));
      end else begin
        v = read_bytes(longint'(access.address), 2);
        index = longint'(signed'(16'(v)));
      end
      if (index < 0) begin
        state = (index >= -4) ? 2'(-index - 1) : 2'd3;
        return 1'b0;
      end
      next.level = LEVEL_DESCRIPTOR;
      next.address = 53'({desc_base[access.slot][52:3], 3'b000} + 53'(index * 8));
      return 1'b1;
    end
    if (access.level == LEVEL_DESCRIPTOR) begin
      descriptor = read_bytes(longint'(access.address), 8);
      offset = descriptor & 64'hFFFF_FFFF;
      level = int'((descriptor >> 32) & 16'hFFFF);
      format = int'((descriptor >> 48) & 16'hFFFF);
      if ((format != 1 && format != 2) || level > 12)
        return 1'b0;
      micro = longint'(access.aux) & ((64'd1 << (2 * level)) - 1);
      bit_offset = micro * longint'(format);
      next.level = LEVEL_STATE;
      next.address = 53'(longint'(data_base[access.slot]) + offset + (bit_offset >> 3));
      next.aux = 24'({format == 2, 3'(bit_offset & 7)});
      return 1'b1;
    end
    data = read_byte(longint'(access.address));
    if (access.aux[3])
      state = 2'(data >> access.aux[2:0]);
    else
      state = {1'b0, data[access.aux[2:0]]};
    return 1'b0;
  endfunction

  // Bench state
  access_t to_send [$];
  int model_responses = 0;
  access_t expected_next [int];
  logic [1:0] expected_state [int];
  bit expects_next [int];
  int input_credits = INPUT_DEPTH;
  int level1_credits = LEVEL1_DEPTH;
  int level2_credits = LEVEL2_DEPTH;
  int response_credits = RESPONSE_DEPTH;
  int pool_credits = POOL_DEPTH;
  int entry_credits = ENTRIES;
  int fill_credits = FILL_DEPTH;
  int responses = 0;
  int errors = 0;
  int misses = 0;
  int accesses = 0;
  int cycle = 0;
  int miss_entries [$];
  longint unsigned miss_sectors [$];
  int miss_due [$];
  int stray_fills = 0;
  int quiet_cycles = 0;
  bit hold_fills = 1'b0;
  bit granting = 1'b0;
  bit stale_fill = 1'b0;
  int started = 0;
  int seed = 1;

  // Directed cases: grants without gaps, fills only on request, level-2 credits held at will
  bit directed = 1'b0;
  longint unsigned fill_requests [$];
  int stray_requests [$];
  int entry_of_sector [longint unsigned];
  bit hold_level2_credit = 1'b0;
  int level2_owed = 0;
  bit hold_response_credit = 1'b0;
  int response_owed = 0;
  bit first_word = 1'b0;

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // The bank under test is bank 0; the model answers the accesses of the other banks
  function automatic void route(input access_t access);
    access_t next;
    logic [1:0] state;
    while (bank_of(access.address) != 3'd0) begin
      if (!model(access, next, state)) begin
        model_responses++;
        return;
      end
      access = next;
    end
    to_send.push_back(access);
  endfunction

  function automatic void start(input access_t access);
    started++;
    route(access);
  endfunction

  // Grants, credits, checks and the fabric, all on the rising edge
  always @(posedge clk) begin
    access_t head;
    access_t got;
    access_t next;
    logic [1:0] state;
    bit has_next;
    bit grant;
    int pick;
    int request;
    cycle++;

    acc_in_valid <= 1'b0;
    acc_out_credit_level1 <= 1'b0;
    acc_out_credit_level2 <= 1'b0;
    rsp_credit <= 1'b0;
    miss_credit <= 1'b0;
    fill_valid <= 1'b0;

    if (rst_n) begin
      // Credits returned by the bank
      input_credits += int'(acc_in_free_input);
      level1_credits += int'(acc_in_free_level1);
      level2_credits += int'(acc_in_free_level2);
      response_credits += int'(acc_in_free_response);
      pool_credits += int'(acc_in_free_pool);
      entry_credits += int'(acc_in_free_entry);
      fill_credits += int'(fill_credit);
      if (input_credits > INPUT_DEPTH || level1_credits > LEVEL1_DEPTH || level2_credits > LEVEL2_DEPTH || response_credits > RESPONSE_DEPTH || pool_credits > POOL_DEPTH || entry_credits > ENTRIES || fill_credits > FILL_DEPTH)
        fail($sformatf("credit returned above its depth: input %0d level1 %0d level2 %0d response %0d pool %0d entry %0d fill %0d", input_credits, level1_credits, level2_credits, response_credits, pool_credits, entry_credits, fill_credits));

      // Next accesses, checked and sent back into the bank
      if (acc_out_valid) begin
        got = access_t'(acc_out_data);
        if (!expects_next.exists(int'(got.tag)) || !expects_next[int'(got.tag)])
          fail($sformatf("unexpected next access for tag %0d", got.tag));
        else if (got !== expected_next[int'(got.tag)])
          fail($sformatf("tag %0d next access %h, expected %h", got.tag, got, expected_next[int'(got.tag)]));
        if (acc_out_bank !== bank_of(got.address))
          fail("wrong destination bank");
        route(got);
        if (got.level == LEVEL_DESCRIPTOR)
          acc_out_credit_level1 <= 1'b1;
        else
          level2_owed++;
      end
      if (level2_owed > 0 && !hold_level2_credit) begin
        acc_out_credit_level2 <= 1'b1;
        level2_owed--;
      end

      // Responses
      if (rsp_valid) begin
        bank_response_t response;
        response = bank_response_t'(rsp_data);
        if (!expects_next.exists(int'(response.tag)) || expects_next[int'(response.tag)])
          fail($sformatf("unexpected response for tag %0d", response.tag));
        else if (response.state !== expected_state[int'(response.tag)])
          fail($sformatf("tag %0d state %0d, expected %0d", response.tag, response.state, expected_state[int'(response.tag)]));
        expects_next.delete(int'(response.tag));
        responses++;
        response_owed++;
      end
      if (response_owed > 0 && !hold_response_credit) begin
        rsp_credit <= 1'b1;
        response_owed--;
      end

      // Miss requests, answered after a random delay
      if (miss_valid) begin
        miss_entries.push_back(int'(miss_data[52:48]));
        miss_sectors.push_back(longint'(miss_data[47:0]));
        miss_due.push_back(cycle + 4 + int'($urandom_range(0, 60)));
        entry_of_sector[longint'(miss_data[47:0])] = int'(miss_data[52:48]);
        misses++;
        miss_credit <= 1'b1;
      end

      // Fills, in any order, or in the order that a directed case asks for
      pick = -1;
      request = -1;
      if (directed) begin
        foreach (fill_requests[r]) begin
          foreach (miss_sectors[i]) begin
            if (pick < 0 && miss_sectors[i] == fill_requests[r]) begin
              pick = i;
              request = r;
            end
          end
        end
      end else begin
        foreach (miss_due[i]) begin
          if (pick < 0 && !(hold_fills && miss_sectors[i][9:5] == 5'd9) && miss_due[i] <= cycle && $urandom_range(0, 3) != 0)
            pick = i;
        end
      end
      if (fill_credits > 0 && stray_requests.size() > 0) begin
        fill_valid <= 1'b1;
        fill_entry <= 5'(stray_requests.pop_front());
        fill_data <= {8{32'hDEAD_BEEF}};
        fill_credits--;
        stray_fills++;
      end else if (fill_credits > 0 && !directed && cycle % 997 == 500) begin
        // A fill for an entry that has no request out must be dropped
        fill_valid <= 1'b1;
        fill_entry <= 5'd31;
        fill_data <= {8{32'hDEAD_BEEF}};
        fill_credits--;
        stray_fills++;
      end else if (fill_credits > 0 && pick >= 0) begin
        logic [255:0] sector_data;
        for (int k = 0; k < 32; k++)
          sector_data[8*k +: 8] = read_byte((miss_sectors[pick] << 5) + longint'(k));
        fill_valid <= 1'b1;
        fill_entry <= 5'(miss_entries[pick]);
        fill_data <= sector_data;
        fill_credits--;
        if (request >= 0)
          fill_requests.delete(request);
        miss_entries.delete(pick);
        miss_sectors.delete(pick);
        miss_due.delete(pick);
      end

      // Grant of the next access, against every credit that it may need
      grant = 1'b0;
      if (granting && to_send.size() > 0) begin
        head = to_send[0];
        grant = input_credits > 0 && response_credits > 0 && pool_credits > 0 && entry_credits > 0;
        if (head.level == LEVEL_INDEX)
          grant = grant && level1_credits > 0;
        if (head.level == LEVEL_DESCRIPTOR)
          grant = grant && level2_credits > 0;
        grant = grant && (directed || $urandom_range(0, 4) != 0);
      end
      if (grant) begin
        void'(to_send.pop_front());
        input_credits--;
        response_credits--;
        pool_credits--;
        entry_credits--;
        if (head.level == LEVEL_INDEX)
          level1_credits--;
        if (head.level == LEVEL_DESCRIPTOR)
          level2_credits--;
        has_next = model(head, next, state);
        expects_next[int'(head.tag)] = has_next;
        expected_next[int'(head.tag)] = next;
        expected_state[int'(head.tag)] = state;
        acc_in_valid <= 1'b1;
        acc_in_data <= head;
        accesses++;
      end
    end else begin
      // In reset: a fill that the top would never pass on, and every output quiet
      if (stale_fill) begin
        fill_valid <= 1'b1;
        fill_entry <= 5'd0;
        fill_data <= {8{32'hBAD0_F111}};
      end
      if (quiet_cycles > 2 && (acc_out_valid || rsp_valid || miss_valid || fill_credit || acc_in_free_input || acc_in_free_level1 != 0 || acc_in_free_level2 != 0 || acc_in_free_response != 0 || acc_in_free_pool != 0 || acc_in_free_entry != 0))
        fail("output active during reset");
      quiet_cycles++;
    end
  end

  // Memory image, reset and shadow copies
  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Four slots whose tables share sets, so that lines compete for ways
    for (int s = 0; s < 4; s++) begin
      index_base[s] = 53'h0_1000_0000 + 53'(s) * 53'h4_0000;
      desc_base[s] = 53'h0_2000_0000 + 53'(s) * 53'h4_0000;
      data_base[s] = 53'h0_3000_0000 + 53'(s) * 53'h4_0000;
      index_size[s] = s[0];
    end

    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < TRIANGLES; t++) begin
        longint signed v;
        case (t % 16)
          0: v = -1;
          1: v = -2;
          2: v = -3;
          3: v = -4;
          4: v = -100;
          default: v = longint'((t * 7) % DESCRIPTORS);
        endcase
        write_bytes(longint'(index_base[s]) + longint'(t) * (index_size[s] ? 4 : 2), longint'(v), index_size[s] ? 4 : 2);
      end
      for (int v = 0; v < DESCRIPTORS; v++) begin
        longint unsigned descriptor;
        int level;
        int format;
        longint unsigned offset;
        level = v % 14;
        format = (v % 11 == 10) ? 3 : 1 + (v % 2);
        offset = longint'(v) * 1000 + 64'h0800_0000 * longint'(v % 3);
        descriptor = offset | (longint'(level) << 32) | (longint'(format) << 48);
        write_bytes(longint'(desc_base[s]) + longint'(v) * 8, descriptor, 8);
      end
    end

    // Reset, then the shadow copies
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    configure();
  end

  // Shadow copies of the four slots, then grants
  task automatic configure();
    slot_config_t config_word;
    repeat (4) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      config_word.slot = 2'(s);
      config_word.enable = 1'b1;
      config_word.index_size = index_size[s];
      config_word.desc_base = desc_base[s][52:3];
      config_word.data_base = data_base[s];
      cfg_valid <= 1'b1;
      cfg_data <= 108'(config_word);
      @(posedge clk);
    end
    cfg_valid <= 1'b0;
    granting = 1'b1;
  endtask

  // Core reset in mid-traffic: the bench drops what it had in flight, as the top and fabric do
  task automatic reset_bank();
    granting = 1'b0;
    quiet_cycles = 0;
    rst_n <= 1'b0;
    @(posedge clk);
    to_send.delete();
    expects_next.delete();
    miss_entries.delete();
    miss_sectors.delete();
    miss_due.delete();
    responses = 0;
    model_responses = 0;
    repeat (4) @(posedge clk);
    stale_fill = 1'b1;
    repeat (12) @(posedge clk);
    input_credits = INPUT_DEPTH;
    level1_credits = LEVEL1_DEPTH;
    level2_credits = LEVEL2_DEPTH;
    response_credits = RESPONSE_DEPTH;
    pool_credits = POOL_DEPTH;
    entry_credits = ENTRIES;
    fill_credits = FILL_DEPTH;
    started = 0;
    rst_n <= 1'b1;
    // The stale fill stays on up to the edge that raises rst_n, the bank pin's last reset cycle
    @(posedge clk);
    stale_fill = 1'b0;
    configure();
  endtask

  // Level-0 lookups at random triangles
  task automatic add_lookups(int count, int first_tag);
    access_t access;
    int slot;
    longint unsigned triangle;
    for (int n = 0; n < count; n++) begin
      slot = int'($urandom_range(0, 3));
      triangle = longint'($urandom_range(0, TRIANGLES - 1));
      access.level = LEVEL_INDEX;
      access.port = 1'($urandom_range(0, 1));
      access.tag = 14'(first_tag + n);
      access.slot = 2'(slot);
      access.address = 53'(longint'(index_base[slot]) + triangle * (index_size[slot] ? 4 : 2));
      access.aux = 24'($urandom);
      start(access);
    end
  endtask

  // State reads that crowd one set with more lines than it has ways, so that lookups wait for victims
  task automatic add_hot_lookups(int count, int first_tag);
    access_t access;
    for (int n = 0; n < count; n++) begin
      logic [45:0] line;
      logic [1:0] hot_sector;
      line = '0;
      line[45:8] = 38'(64'h2_5000 + 64'h100 * longint'($urandom_range(0, HOT_LINES - 1)));
      line[7:3] = 5'd5;
      line[2:0] = line[10:8] ^ line[18:16];
      hot_sector = 2'($urandom_range(0, 3));
      access.level = LEVEL_STATE;
      access.port = 1'($urandom_range(0, 1));
      access.tag = 14'(first_tag + n);
      access.slot = 2'($urandom_range(0, 3));
      access.address = {line, hot_sector, 5'($urandom)};
      access.aux = 24'($urandom_range(0, 15));
      start(access);
    end
  endtask

  // State read of one line of bank 0, in set 9 but for line 5
  function automatic access_t set9_access(int line_number, int tag);
    access_t access;
    logic [45:0] line;
    line = '0;
    line[45:8] = 38'(64'h3_7000 + 64'h100 * longint'(line_number));
    line[7:3] = (line_number == 5) ? 5'd10 : 5'd9;
    line[2:0] = line[10:8] ^ line[18:16];
    access.level = LEVEL_STATE;
    access.port = 1'b0;
    access.tag = 14'(tag);
    access.slot = 2'd0;
    access.address = {line, 2'd1, 5'(tag)};
    access.aux = 24'd0;
    return access;
  endfunction

  // State read at byte 0 of a sector of a directed line of bank 0, taken as a 4-state pair at bit 0
  function automatic access_t directed_access(int set, int number, int sector, int tag);
    access_t access;
    logic [45:0] line;
    line = '0;
    line[45:8] = 38'(64'h4_6000 + 64'h100 * longint'(number));
    line[7:3] = 5'(set);
    line[2:0] = line[10:8] ^ line[18:16];
    access.level = LEVEL_STATE;
    access.port = 1'b0;
    access.tag = 14'(tag);
    access.slot = 2'd0;
    access.address = {line, 2'(sector), 5'd0};
    access.aux = 24'h8;
    return access;
  endfunction

  function automatic longint unsigned sector_of(input access_t access);
    return longint'(access.address[52:5]);
  endfunction

  function automatic void set_sector(input access_t access, logic [7:0] value);
    for (int k = 0; k < 32; k++)
      write_bytes(longint'(access.address) + longint'(k), longint'(value), 1);
  endfunction

  // Directed fills: every outstanding miss is asked for, in the order the misses came
  function automatic void request_fills();
    bit asked;
    foreach (miss_sectors[i]) begin
      asked = 1'b0;
      foreach (fill_requests[r]) begin
        if (fill_requests[r] == miss_sectors[i])
          asked = 1'b1;
      end
      if (!asked)
        fill_requests.push_back(miss_sectors[i]);
    end
  endfunction

  task automatic wait_done();
    while (responses + model_responses < started && cycle < TIMEOUT)
      @(posedge clk);
  endtask

  task automatic fill_everything();
    while (responses + model_responses < started && cycle < TIMEOUT) begin
      @(negedge clk);
      request_fills();
    end
    if (responses + model_responses < started)
      fail($sformatf("directed case left %0d of %0d lookups unfinished", started - responses - model_responses, started));
  endtask

  // Claim bypass and valid mask (the protocol models' CLAIM_BYPASS and VALID_BYPASS)
  task automatic claim_case(inout int tag);
    // Lines 1 to 3 take three ways of set 12, each with sector 1 valid at state 0
    for (int n = 1; n <= 3; n++) begin
      set_sector(directed_access(12, n, 1, 0), 8'h00);
      start(directed_access(12, n, 1, tag++));
      fill_everything();
    end

    // Line 4 takes the empty way. Line 5, read in the next cycle, must see that claim in the
    // extract stage and take an occupied way, whose sector 1 still holds state 0. Line 5 sector 1
    // is read in the cycle after line 5's claim and again after its tag write, and neither may hit.
    set_sector(directed_access(12, 4, 1, 0), 8'hAA);
    set_sector(directed_access(12, 5, 0, 0), 8'h55);
    set_sector(directed_access(12, 5, 1, 0), 8'hFF);
    @(negedge clk);
    start(directed_access(12, 4, 1, tag++));
    @(negedge clk);
    start(directed_access(12, 5, 0, tag++));
    @(negedge clk);
    start(directed_access(12, 5, 1, tag++));
    repeat (8) @(negedge clk);
    start(directed_access(12, 5, 1, tag++));
    repeat (8) @(negedge clk);
    fill_everything();

    // Every line again
    for (int n = 1; n <= 5; n++)
      start(directed_access(12, n, 1, tag++));
    start(directed_access(12, 5, 0, tag++));
    fill_everything();
  endtask

  // Tag write beside a fill write (the protocol models' TAG_WRITE_BESIDE_FILL)
  task automatic tag_write_case(inout int tag);
    access_t second_line;

    // Four sectors of a line of set 15 miss, and their fills are held
    for (int s = 0; s < 4; s++)
      start(directed_access(15, 1, s, tag++));
    repeat (30) @(negedge clk);

    // Lines 1 and 2 of set 14 miss back to back. The held fills are written from the cycle of
    // line 1's claim on and keep the data macros busy, so both tag writes fall beside fill words.
    // Line 2's fill is sent as soon as its miss appears.
    second_line = directed_access(14, 2, 0, tag + 1);
    @(negedge clk);
    start(directed_access(14, 1, 0, tag++));
    @(negedge clk);
    start(second_line);
    tag++;
    @(negedge clk);
    for (int s = 0; s < 4; s++)
      fill_requests.push_back(sector_of(directed_access(15, 1, s, 0)));
    repeat (40) begin
      @(negedge clk);
      foreach (miss_sectors[i]) begin
        if (miss_sectors[i] == sector_of(second_line) && fill_requests[0] != sector_of(second_line))
          fill_requests.push_front(sector_of(second_line));
      end
    end
    fill_everything();

    // Both lines again
    start(directed_access(14, 1, 0, tag++));
    start(directed_access(14, 2, 0, tag++));
    fill_everything();
  endtask

  // Fill wake-up of an access that enters the pool in the cycle its fill completes (the protocol
  // models' FILL_WAKE_ON_ENTRY), then a second fill for the same entry once it is free
  task automatic fill_wake_case(inout int tag);
    access_t first;

    first = directed_access(16, 1, 1, tag++);
    set_sector(first, 8'h00);
    start(first);
    repeat (30) @(negedge clk);

    // The merge is granted one edge ahead of the fill, so it reaches extract as the second word is written
    start(directed_access(16, 1, 1, tag++));
    @(negedge clk);
    fill_requests.push_back(sector_of(first));
    fill_everything();

    // The entry is free now, so its stray fill must be dropped and the sector keep state 0
    stray_requests.push_back(entry_of_sector[sector_of(first)]);
    repeat (10) @(negedge clk);
    start(directed_access(16, 1, 1, tag++));
    fill_everything();
  endtask

  // A claim lasts until the last waiter's replay has read the tags, and its release wakes a
  // victim waiter (the protocol models' WAKE_ON_RELEASE)
  task automatic release_case(inout int tag);
    access_t other;
    access_t last;

    // Lines 1 to 4 claim every way of set 24, and line 4 has a second waiter. An access in
    // another set waits in pool slot 0 and then frees it for line 5, which finds no victim.
    other = directed_access(25, 1, 0, tag++);
    start(other);
    for (int n = 1; n <= 4; n++)
      start(directed_access(24, n, 0, tag++));
    last = directed_access(24, 4, 0, tag++);
    start(last);
    repeat (30) @(negedge clk);
    fill_requests.push_back(sector_of(other));
    repeat (20) @(negedge clk);
    start(directed_access(24, 5, 0, tag++));
    repeat (20) @(negedge clk);

    // Line 4's fill wakes line 5 as well, and line 5 replays first from slot 0. Line 4's way
    // stays claimed until its second waiter has read the tags, so line 5 must wait again.
    fill_requests.push_back(sector_of(last));
    repeat (30) @(negedge clk);
    fill_everything();
  endtask

  // Waiting accesses keep their output and response credits
  task automatic pool_credit_case(inout int tag);
    access_t access;
    logic [45:0] line;
    int granted;

    // Twelve descriptor reads, two to each of six sectors, miss with their fills held. Only as many
    // as there are level-2 output entries may be granted.
    granted = accesses;
    hold_level2_credit = 1'b1;
    for (int i = 0; i < 12; i++) begin
      line = '0;
      line[45:8] = 38'(64'h4_6000 + 64'h100 * longint'(7));
      line[7:3] = 5'(20 + i / 6);
      line[2:0] = line[10:8] ^ line[18:16];
      access.level = LEVEL_DESCRIPTOR;
      access.port = 1'(i);
      access.tag = 14'(tag++);
      access.slot = 2'd0;
      access.address = {line, 2'((i / 2) % 3), 5'(8 * (i % 2))};
      access.aux = 24'(i * 37);
      write_bytes(longint'(access.address), longint'(i * 64) | (longint'(2) << 32) | (longint'(1) << 48), 8);
      start(access);
    end
    repeat (40) @(negedge clk);
    if (accesses - granted != LEVEL2_DEPTH)
      fail($sformatf("%0d descriptor reads granted while they wait, expected %0d", accesses - granted, LEVEL2_DEPTH));

    // Fills land while the top's level-2 holding queue gives no credit, so the replays fill the
    // bank's level-2 queue
    repeat (80) begin
      @(negedge clk);
      request_fills();
    end
    if (dut.u_output.u_level2.count != LEVEL2_DEPTH)
      fail($sformatf("level-2 queue holds %0d, expected it full at %0d", dut.u_output.u_level2.count, LEVEL2_DEPTH));
    hold_level2_credit = 1'b0;
    fill_everything();
  endtask

  // The response queue runs deep twice while the top returns no response credit, so that its read
  // index passes every entry and wraps
  task automatic response_queue_case(inout int tag);
    access_t state_read;

    state_read = directed_access(27, 1, 0, tag++);
    set_sector(state_read, 8'h02);
    start(state_read);
    fill_everything();
    for (int pass = 0; pass < 2; pass++) begin
      hold_response_credit = 1'b1;
      for (int n = 0; n < RESPONSE_DEPTH; n++)
        start(directed_access(27, 1, 0, tag++));
      repeat (80) @(negedge clk);
      if (dut.u_output.u_response.count < RESPONSE_DEPTH - MERGE_DEPTH)
        fail($sformatf("response queue holds %0d, expected at least %0d", dut.u_output.u_response.count, RESPONSE_DEPTH - MERGE_DEPTH));
      hold_response_credit = 1'b0;
      wait_done();
    end
  endtask

  // Fill words: two in consecutive cycles with no read beside them, the valid bit with the second
  always @(posedge clk) begin
    if (dut.checks_off) begin
      first_word = 1'b0;
    end else begin
      if (dut.data_read && dut.data_write != '0)
        fail("read beside a fill write");
      if (first_word != (dut.fill_write && dut.fill_done))
        fail("fill words not in two consecutive cycles with the valid bit on the second");
      first_word = dut.fill_write && !dut.fill_done;
    end
  end

  // End of run
  initial begin
    int tag;
    int base;
    wait (granting);

    // Directed cases from the protocol models
    directed = 1'b1;
    tag = 12288;
    claim_case(tag);
    tag_write_case(tag);
    fill_wake_case(tag);
    release_case(tag);
    pool_credit_case(tag);
    response_queue_case(tag);
    directed = 1'b0;
    fill_requests.delete();
    $display("directed cases done at cycle %0d, %0d lookups", cycle, started);

    // Random lookups, and state reads that crowd set 5
    add_lookups(LOOKUPS, 0);
    add_hot_lookups(HOT_LOOKUPS, LOOKUPS);
    wait_done();

    // Victim wait woken only by a release: four lines claim every way of set 9, with three
    // waiting reads each, and a fifth line waits. The fills then land back to back, so the fifth
    // line's last chance to wake is the release of a way once its reads have replayed.
    // The fifth line takes the lowest pool slot, freed by a miss in another set, so that it
    // replays ahead of the others after the fills.
    base = LOOKUPS + HOT_LOOKUPS;
    hold_fills = 1'b1;
    start(set9_access(5, base));
    for (int n = 1; n < 13; n++)
      start(set9_access((n - 1) % 4, base + n));
    while (to_send.size() > 0 && cycle < TIMEOUT)
      @(posedge clk);
    repeat (100) @(posedge clk);
    start(set9_access(4, base + 13));
    repeat (40) @(posedge clk);
    hold_fills = 1'b0;
    wait_done();

    // Core reset with misses outstanding and a fill offered during it, then lookups again
    add_lookups(100, 0);
    repeat (60) @(posedge clk);
    if (misses == 0 || miss_entries.size() == 0)
      fail("no miss outstanding at the reset");
    reset_bank();

    // Fills for entries that were live before the reset must be dropped
    for (int e = 0; e < 4; e++)
      stray_requests.push_back(e);
    repeat (20) @(posedge clk);
    add_lookups(AFTER_RESET, 0);
    wait_done();

    repeat (20) @(posedge clk);
    if (responses + model_responses != started)
      fail($sformatf("%0d and %0d of %0d responses", responses, model_responses, started));
    if (input_credits != INPUT_DEPTH || level1_credits != LEVEL1_DEPTH || level2_credits != LEVEL2_DEPTH)
      fail($sformatf("credits input %0d level1 %0d level2 %0d", input_credits, level1_credits, level2_credits));
    if (response_credits != RESPONSE_DEPTH || pool_credits != POOL_DEPTH || entry_credits != ENTRIES)
      fail($sformatf("credits response %0d pool %0d entry %0d", response_credits, pool_credits, entry_credits));
    if (fill_credits != FILL_DEPTH || miss_entries.size() != 0)
      fail($sformatf("fill credits %0d, %0d fills left", fill_credits, miss_entries.size()));
    $display("responses %0d from the bank and %0d from the model, accesses %0d, misses %0d, stray fills %0d, cycles %0d", responses, model_responses, accesses, misses, stray_fills, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
