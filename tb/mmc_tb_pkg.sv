// Bench state shared by the drivers, the fabric model and the test sequences
package mmc_tb_pkg;

  import mmc_pkg::*;
  import mmc_model_pkg::*;

  // Run state
  string test_name = "";
  event clock_rise;
  bit core_reset_request = 1'b1;
  bit axi_reset_request = 1'b1;
  longint unsigned cycle = 0;
  bit axi_edge = 1'b0;
  bit [7:0] core_low_history = '0;
  bit [7:0] axi_low_history = '0;
  int core_low_edges = 0;
  int axi_low_edges = 0;
  bit checks_on = 1'b0;
  int core_reset_count = 0;
  int watchdog_cycles = 200000;

  // Scan shift: scan_en high, both clocks at 10 ns and every functional input low. The shift loads
  // every gated register, so no port is watched from its start until the resets that follow it.
  bit scan_mode = 1'b0;
  int lookup_age_limit = 20000;

  // The simulator finishes at the end of the time step, so later failures in the same step stay quiet
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cycle);
    $finish;
  endfunction

  // Reset windows
  // A reset pin quiets its ports as soon as it falls, and the release passes a synchronizer of at
  // least two stages, so the ports are low at every edge that samples the pin low and at the two
  // after it. Bit n of a history is the sample n edges back, this edge being bit 0.
  function automatic bit core_reset_begins();
    return core_low_history[0] && !core_low_history[1];
  endfunction

  function automatic bit core_quiet();
    return core_low_history[0] || core_low_history[1] || core_low_history[2];
  endfunction

  // The slave's synchronizer takes the core reset at the first axi_clk edge after rst_n falls, and
  // the slave reads it two axi_clk edges later
  function automatic bit core_quiet_at_axi();
    return core_low_history[6];
  endfunction

  function automatic bit axi_quiet();
    return axi_low_history[0] || axi_low_history[1] || axi_low_history[2];
  endfunction

  // Requests and the scoreboard
  typedef struct packed {
    logic [1:0] slot;
    logic [31:0] triangle;
    logic [MICRO_BITS-1:0] micro;
  } request_t;

  typedef struct packed {
    logic [1:0] slot;
    logic [31:0] triangle;
    logic [MICRO_BITS-1:0] micro;
    logic [3:0] allowed;
    logic [63:0] accepted_at;
    logic [2:0] sector_count;
    logic [5:0][SECTOR_ADDRESS_BITS-1:0] sector;
  } inflight_t;

  request_t request_queue_0 [$];
  request_t request_queue_1 [$];
  int request_stall_percent [PORTS] = '{default: 0};
  bit request_held [PORTS] = '{default: 1'b0};
  inflight_t inflight [int];
  int inflight_count [PORTS] = '{default: 0};
  int accepted_count [PORTS] = '{default: 0};
  int response_count [PORTS] = '{default: 0};
  int sector_need [longint unsigned];

  // Measurement
  bit window_open = 1'b0;
  int window_responses = 0;
  bit latency_on = 1'b0;
  int worst_latency = 0;
  longint unsigned last_acceptance_at [PORTS] = '{default: 0};
  longint unsigned last_response_at [PORTS] = '{default: 0};
  longint unsigned slot_response_at [PORTS][SLOTS] = '{default: '{default: 0}};
  longint unsigned sector_requested_at [longint unsigned];
  logic [7:0] sector_request_id [longint unsigned];
  longint unsigned fill_taken_at [longint unsigned];
  int wake_cases = 0;
  int wake_same_cycle_banks = 0;

  // Commits that the bench has issued but not yet seen answered
  bit commit_open [SLOTS] = '{default: 1'b0};
  slot_t commit_next [SLOTS];

  function automatic void push_request(int port, request_t request);
    if (port == 0)
      request_queue_0.push_back(request);
    else
      request_queue_1.push_back(request);
  endfunction

  function automatic int queued_requests(int port);
    return port == 0 ? request_queue_0.size() : request_queue_1.size();
  endfunction

  function automatic int lookups_open();
    return request_queue_0.size() + request_queue_1.size() + inflight_count[0] + inflight_count[1]
           + int'(request_held[0]) + int'(request_held[1]);
  endfunction

  function automatic inflight_t expect_lookup(request_t request);
    inflight_t entry;
    lookup_t result;
    entry = '0;
    entry.slot = request.slot;
    entry.triangle = request.triangle;
    entry.micro = request.micro;
    entry.accepted_at = cycle;
    result = lookup(committed[request.slot], request.triangle, request.micro);
    entry.allowed[result.state] = 1'b1;
    for (int k = 0; k < int'(result.accesses); k++) begin
      entry.sector[entry.sector_count] = result.sector[k];
      entry.sector_count++;
    end
    if (commit_open[request.slot]) begin
      result = lookup(commit_next[request.slot], request.triangle, request.micro);
      entry.allowed[result.state] = 1'b1;
      for (int k = 0; k < int'(result.accesses); k++) begin
        entry.sector[entry.sector_count] = result.sector[k];
        entry.sector_count++;
      end
    end
    for (int k = 0; k < int'(entry.sector_count); k++)
      sector_need[64'(entry.sector[k])]++;
    return entry;
  endfunction

  function automatic void release_sectors(inflight_t entry);
    for (int k = 0; k < int'(entry.sector_count); k++) begin
      sector_need[64'(entry.sector[k])]--;
      if (sector_need[64'(entry.sector[k])] == 0)
        sector_need.delete(64'(entry.sector[k]));
    end
  endfunction

  function automatic bit tag_busy(int port, logic [REQUEST_TAG_BITS-1:0] tag);
    return inflight.exists(port * 16384 + int'(tag));
  endfunction

  function automatic void record_acceptance(int port, logic [REQUEST_TAG_BITS-1:0] tag, request_t request);
    if (tag_busy(port, tag))
      fail($sformatf("bench reused tag %0d on port %0d", tag, port));
    inflight[port * 16384 + int'(tag)] = expect_lookup(request);
    inflight_count[port]++;
    accepted_count[port]++;
    last_acceptance_at[port] = cycle;
  endfunction

  function automatic void record_response(int port, logic [RESPONSE_BITS-1:0] data);
    int key;
    inflight_t entry;
    int latency;
    key = port * 16384 + int'(data[15:2]);
    if (!inflight.exists(key))
      fail($sformatf("response on port %0d with tag %0d that no request in flight carries", port, data[15:2]));
    entry = inflight[key];
    if (!entry.allowed[data[1:0]])
      fail($sformatf("port %0d tag %0d slot %0d triangle 0x%08h micro 0x%06h: state %0d, expected one of %04b",
                     port, data[15:2], entry.slot, entry.triangle, entry.micro, data[1:0], entry.allowed));
    latency = int'(cycle - entry.accepted_at) - 1;
    last_response_at[port] = cycle;
    slot_response_at[port][entry.slot] = cycle;
    if (latency_on && latency > worst_latency)
      worst_latency = latency;
    release_sectors(entry);
    inflight.delete(key);
    inflight_count[port]--;
    response_count[port]++;
    if (window_open)
      window_responses++;
  endfunction

  function automatic void drop_lookups();
    inflight.delete();
    sector_need.delete();
    inflight_count[0] = 0;
    inflight_count[1] = 0;
  endfunction

  function automatic void check_lookup_ages();
    foreach (inflight[key])
      if (cycle - inflight[key].accepted_at > 64'(lookup_age_limit))
        fail($sformatf("lookup with tag %0d on port %0d got no response in %0d cycles",
                       key % 16384, key / 16384, lookup_age_limit));
  endfunction

  // AXI4-Lite commands
  typedef struct packed {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] order;
    logic expect_error;
  } axi_command_t;

  axi_command_t write_queue [$];
  axi_command_t read_queue [$];
  int writes_done = 0;
  int reads_done = 0;
  logic [31:0] last_read_data = '0;
  int axi_delay_percent = 0;

  // Writes that a reset cut short, so either outcome stands until a read shows which
  typedef struct packed {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } open_write_t;
  open_write_t uncertain_write [$];

  // Memory-fabric controls
  int fabric_ready_percent = 100;
  int fill_delay_min = 2;
  int fill_delay_max = 30;
  bit fill_hold = 1'b0;
  logic [SECTOR_ADDRESS_BITS-1:0] fill_pass [$];
  bit fill_in_order = 1'b0;
  bit stale_fill_in_reset = 1'b0;
  bit stale_fill_after_reset = 1'b0;
  logic [7:0] foreign_fill_queue [$];
  int fabric_requests = 0;
  int fabric_outstanding = 0;
  int fabric_fill_offering = 0;
  int stale_fills_taken = 0;
  int stale_fills_withdrawn = 0;
  int fills_taken = 0;

  // Test sequences
  // Class methods are compiled as separate functions, where module tasks would all be expanded into one process.
  class sequences;

    // Waiting
    static task automatic tick(int count);
      repeat (count) @(clock_rise);
    endtask

    static task automatic wait_lookups(string what, int limit);
      longint unsigned start;
      start = cycle;
      while (lookups_open() != 0 || fabric_outstanding != 0) begin
        @(clock_rise);
        if (cycle - start > 64'(limit))
          fail($sformatf("%s: %0d lookups and %0d fills still open after %0d cycles", what, lookups_open(),
                         fabric_outstanding, limit));
      end
    endtask

    // Register access
    static int writes_posted = 0;
    static int reads_posted = 0;

    static function automatic void post_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                              logic [1:0] order, bit expect_error);
      write_queue.push_back('{address, data, strobe, order, expect_error});
      writes_posted++;
    endfunction

    static function automatic void post_read(logic [7:0] address, logic [1:0] order);
      read_queue.push_back('{address, 32'd0, 4'd0, order, 1'b0});
      reads_posted++;
    endfunction

    static task automatic wait_registers(string what, int limit);
      longint unsigned start;
      start = cycle;
      while (writes_done < writes_posted || reads_done < reads_posted) begin
        @(clock_rise);
        if (cycle - start > 64'(limit))
          fail($sformatf("%s: AXI transaction not answered in %0d cycles", what, limit));
      end
    endtask

    static task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
      post_write(address, data, strobe, 2'($urandom_range(3)), 1'b0);
      wait_registers($sformatf("write to 0x%02h", address), 4000);
    endtask

    static task automatic read_register(logic [7:0] address, output logic [31:0] data);
      post_read(address, 2'($urandom_range(3)));
      wait_registers($sformatf("read of 0x%02h", address), 4000);
      data = last_read_data;
    endtask

    // Transactions that an AXI reset cut off never complete
    static function automatic void forget_cut_transactions();
      write_queue.delete();
      read_queue.delete();
      writes_posted = writes_done;
      reads_posted = reads_done;
    endfunction

    static function automatic logic [7:0] slot_address(int s, int word);
      return 8'(32 * s + 4 * word);
    endfunction

    static function automatic logic [31:0] control_word(slot_t slot, bit flush);
      return {28'd0, slot.two_state, flush, slot.index_size, slot.enable};
    endfunction

    static function automatic void post_slot(int s, slot_t slot, bit flush);
      for (int w = 0; w < 8; w++)
        if (w != 3)
          post_write(slot_address(s, w), register_word(slot, w), 4'hf, 2'($urandom_range(3)), 1'b0);
      post_write(slot_address(s, 3), control_word(slot, flush), 4'hf, 2'($urandom_range(3)), 1'b0);
    endfunction

    static task automatic configure_slot(int s, slot_t slot, bit flush);
      post_slot(s, slot, flush);
      wait_registers($sformatf("configuring slot %0d", s), 20000);
    endtask

    // Lookups
    static function automatic void request(int port, int slot, logic [31:0] triangle, logic [MICRO_BITS-1:0] micro);
      push_request(port, '{2'(slot), triangle, micro});
    endfunction

    static task automatic lookup_alone(int port, int slot, logic [31:0] triangle, logic [MICRO_BITS-1:0] micro);
      request(port, slot, triangle, micro);
      wait_lookups("single lookup", 4000);
    endtask

    // Address construction
    static function automatic logic [ADDRESS_BITS-1:0] random_address();
      return {$urandom(), $urandom()};
    endfunction

    static function automatic logic [2:0] line_bank(logic [LINE_BITS-1:0] line);
      return bank_of({line, 7'd0});
    endfunction

    // Line of the given bank in group g of a region whose low eight line bits hold only the set window
    static function automatic logic [LINE_BITS-1:0] region_line(logic [LINE_BITS-1:0] region, int group, int bank);
      logic [2:0] key;
      key = region[10:8] ^ region[18:16];
      return region + LINE_BITS'(8 * group) + LINE_BITS'(3'(bank) ^ key);
    endfunction

    static function automatic slot_t make_slot(bit enable, bit index_size, logic [ADDRESS_BITS-1:0] index_base,
                                               logic [31:0] triangle_offset, logic [ADDRESS_BITS-1:0] desc_base,
                                               logic [ADDRESS_BITS-1:0] data_base, bit two_state = 1'b0);
      slot_t slot;
      slot.enable = enable;
      slot.index_size = index_size;
      slot.two_state = two_state;
      slot.index_base = index_base;
      slot.triangle_offset = triangle_offset;
      slot.desc_base = desc_base;
      slot.data_base = data_base;
      return slot;
    endfunction

    static function automatic logic [31:0] triangle_at(slot_t slot, logic [ADDRESS_BITS-1:0] address);
      logic [ADDRESS_BITS-1:0] distance;
      distance = address - {slot.index_base[ADDRESS_BITS-1:2], 2'b00};
      if (slot.index_size)
        return 32'(distance >> 2) - slot.triangle_offset;
      return 32'(distance >> 1) - slot.triangle_offset;
    endfunction

    // Descriptor whose state byte lands on the given address for this micro index
    static function automatic void aim_descriptor(slot_t slot, logic [31:0] index, logic [ADDRESS_BITS-1:0] target,
                                                  logic [15:0] level, logic [15:0] format, logic [MICRO_BITS-1:0] micro);
      logic [MICRO_BITS-1:0] micro_index;
      logic [MICRO_BITS:0] bit_offset;
      logic [ADDRESS_BITS-1:0] offset;
      micro_index = micro & MICRO_BITS'((64'd1 << (2 * level)) - 64'd1);
      bit_offset = (format == FORMAT_4_STATE) ? {micro_index, 1'b0} : {1'b0, micro_index};
      offset = target - slot.data_base - ADDRESS_BITS'(bit_offset >> 3);
      write_descriptor(slot, index, offset[31:0], level, format);
    endfunction

    // Index lines that end every lookup at level 0 with a random state, written on first use
    static bit special_written [longint unsigned];

    static function automatic logic [31:0] special_triangle(slot_t slot, logic [LINE_BITS-1:0] line, int word);
      if (!special_written.exists(64'(line))) begin
        for (int w = 0; w < 32; w++)
          write_bytes({line, 7'd0} + ADDRESS_BITS'(4 * w), 64'(-$urandom_range(4, 1)), 4);
        special_written[64'(line)] = 1'b1;
      end
      return word_triangle(slot, line, word);
    endfunction

    static function automatic logic [31:0] word_triangle(slot_t slot, logic [LINE_BITS-1:0] line, int word);
      return triangle_at(slot, {line, 7'd0} + ADDRESS_BITS'(4 * word));
    endfunction

    // Random tables: indices, descriptors and state data with every kind of ending
    static function automatic void populate(slot_t slot, int triangles, int descriptors, int data_span);
      logic [31:0] value;
      int roll;
      for (int t = 0; t < triangles; t++) begin
        roll = $urandom_range(99);
        if (roll < 78)
          value = $urandom_range(descriptors - 1);
        else if (roll < 90)
          value = -$urandom_range(4, 1);
        else if (roll < 95)
          value = slot.index_size ? -$urandom_range(40000, 5) : -$urandom_range(3000, 5);
        else
          value = slot.index_size ? $urandom_range(32'h7fff_ffff, descriptors) : $urandom_range(32767, descriptors);
        write_index(slot, 32'(t) + slot.triangle_offset, value);
      end
      for (int d = 0; d < descriptors; d++) begin
        roll = $urandom_range(99);
        if (roll < 80)
          write_descriptor(slot, d, $urandom_range(data_span - 1), 16'($urandom_range(12)),
                           ($urandom_range(1) == 1) ? FORMAT_4_STATE : FORMAT_2_STATE);
        else if (roll < 90)
          write_descriptor(slot, d, $urandom(), 16'($urandom_range(12)), 16'($urandom_range(1) ? 0 : $urandom_range(65535, 3)));
        else
          write_descriptor(slot, d, $urandom(), 16'($urandom_range(65535, 13)), FORMAT_2_STATE);
      end
    endfunction

    static function automatic slot_t random_slot(bit index_size);
      return make_slot(1'b1, index_size, random_address(), $urandom(), random_address(), random_address(),
                       1'($urandom_range(1)));
    endfunction

    // Aimed lookups
    // An aimed lookup reads a descriptor of level 0, so its state byte is exactly the address that it aims at. The
    // warm slot shares the index and descriptor tables but reads its state bytes elsewhere, so that a warm-up caches
    // the tables and leaves the aimed lines out of the cache.
    localparam int AIMED_SLOT = 1;
    localparam int WARM_SLOT = 2;
    localparam int FILLERS = 19;
    static slot_t aimed_slot;
    static slot_t warm_slot;

    static task automatic aim_slots(logic [LINE_BITS-1:0] index_line, logic [LINE_BITS-1:0] desc_line,
                                    logic [LINE_BITS-1:0] data_line, logic [LINE_BITS-1:0] warm_distance);
      aimed_slot = make_slot(1'b1, 1'b1, {index_line, 7'd0}, $urandom(), {desc_line, 7'd0}, {data_line, 7'd0});
      warm_slot = aimed_slot;
      warm_slot.data_base = {data_line + warm_distance, 7'd0};
      configure_slot(AIMED_SLOT, aimed_slot, 1'b0);
      configure_slot(WARM_SLOT, warm_slot, 1'b0);
    endtask

    // Index n names descriptor n
    static function automatic logic [31:0] aim_lookup(int n, logic [ADDRESS_BITS-1:0] target);
      write_index(aimed_slot, 32'(n), 32'(n));
      write_descriptor(aimed_slot, 32'(n), 32'(target - aimed_slot.data_base), 16'd0,
                       ($urandom_range(1) == 1) ? FORMAT_4_STATE : FORMAT_2_STATE);
      return 32'(n) - aimed_slot.triangle_offset;
    endfunction

    static task automatic wait_accepted(string what, int limit);
      longint unsigned start;
      start = cycle;
      while (queued_requests(0) + queued_requests(1) + int'(request_held[0]) + int'(request_held[1]) != 0) begin
        @(clock_rise);
        if (cycle - start > 64'(limit))
          fail($sformatf("%s: requests not taken in %0d cycles", what, limit));
      end
    endtask

    // Streams spread across banks
    // Lookup k of port p reads its level l in bank k + start[p][l], so that at every level each port's
    // consecutive lookups take the banks in turn. The start banks are free, and the workload sweeps them.
    // Other runs keep k+3p, k+3p+1 and k+3p+2, where the two ports stay apart.
    localparam int STREAM = 64;
    static request_t stream [PORTS][STREAM];
    static slot_t stream_slot [PORTS];
    static int stream_start [PORTS][3] = '{'{0, 1, 2}, '{3, 4, 5}};

    static function automatic logic [LINE_BITS-1:0] stream_region(logic [37:0] base, int region);
      return {base + 38'(region), 2'(region % 4), 6'd0};
    endfunction

    static function automatic void build_stream(int port, logic [37:0] base);
      logic [LINE_BITS-1:0] index_region;
      logic [LINE_BITS-1:0] desc_region;
      logic [LINE_BITS-1:0] data_region;
      logic [LINE_BITS-1:0] line;
      slot_t slot;
      int per_line;
      logic [31:0] index;
      logic [31:0] value;
      logic [15:0] level;
      logic [15:0] format;
      logic [MICRO_BITS-1:0] micro;
      lookup_t result;

      index_region = stream_region(base, 3 * port);
      desc_region = stream_region(base, 3 * port + 1);
      data_region = stream_region(base, 3 * port + 2);
      slot = make_slot(1'b1, port == 0, {index_region, 7'd0} | 53'd3, $urandom(), {desc_region, 7'd0} | 53'd5,
                       {data_region, 7'd0} - 53'(1 << 23));
      per_line = slot.index_size ? 32 : 64;
      for (int k = 0; k < STREAM; k++) begin
        line = region_line(index_region, k / 8, (k + stream_start[port][0]) % 8);
        index = 32'(line - index_region) * 32'(per_line) + 32'(k % per_line);
        line = region_line(desc_region, k / 8, (k + stream_start[port][1]) % 8);
        value = 32'(line - desc_region) * 32'd16 + 32'(k % 16);
        write_index(slot, index, value);
        line = region_line(data_region, k / 8, (k + stream_start[port][2]) % 8);
        level = 16'($urandom_range(12));
        format = ($urandom_range(1) == 1) ? FORMAT_4_STATE : FORMAT_2_STATE;
        micro = MICRO_BITS'($urandom());
        aim_descriptor(slot, value, {line, 7'd0} + 53'((37 * k) % 128), level, format, micro);
        stream[port][k] = '{2'(port), index - slot.triangle_offset, micro};
        result = lookup(slot, index - slot.triangle_offset, micro);
        if (result.accesses != 2'd3
            || bank_of({result.sector[0], 5'd0}) != 3'((k + stream_start[port][0]) % 8)
            || bank_of({result.sector[1], 5'd0}) != 3'((k + stream_start[port][1]) % 8)
            || bank_of({result.sector[2], 5'd0}) != 3'((k + stream_start[port][2]) % 8))
          fail($sformatf("stream lookup %0d of port %0d does not take its planned banks", k, port));
      end
      stream_slot[port] = slot;
    endfunction

    // A sweep flushes the previous arrangement's lines, whose sets the new ones share, and its second pass
    // fills any line that a fill of the first pass chose as victim.
    static task automatic warm_streams(bit flush = 1'b0);
      build_stream(0, 38'($urandom()) << 4);
      build_stream(1, (38'($urandom()) << 4) + 38'h200);
      configure_slot(0, stream_slot[0], flush);
      configure_slot(1, stream_slot[1], 1'b0);
      for (int pass = 0; pass < (flush ? 2 : 1); pass++) begin
        for (int k = 0; k < STREAM; k++) begin
          request(0, 0, stream[0][k].triangle, stream[0][k].micro);
          request(1, 1, stream[1][k].triangle, stream[1][k].micro);
        end
        wait_lookups("stream warm-up", 20000);
      end
    endtask

    // Model checks
    // Each case runs in a four-state slot and again in a two-state one, which answers 2 as 0 and 3 as 1.
    static task automatic expect_model(string what, slot_t slot, logic [31:0] triangle, logic [MICRO_BITS-1:0] micro,
                                       logic [1:0] state, int accesses);
      lookup_t result;
      logic [1:0] expected;
      for (int two_state = 0; two_state < 2; two_state++) begin
        slot.two_state = 1'(two_state);
        expected = (two_state == 1 && state >= 2'd2) ? state - 2'd2 : state;
        result = lookup(slot, triangle, micro);
        if (result.state != expected || int'(result.accesses) != accesses)
          fail($sformatf("model check %s%s: state %0d after %0d accesses, expected %0d after %0d", what,
                         two_state == 1 ? " in a two-state slot" : "", result.state, result.accesses, expected,
                         accesses));
      end
    endtask

    static task automatic check_model();
      slot_t slot;
      slot_t wide;
      logic [31:0] value;

      clear_memory(64'h1234_5678);
      slot = make_slot(1'b1, 1'b1, 53'h0_1000_0003, 32'hffff_fff0, 53'h0_2000_0007, 53'h0_3000_0000);
      expect_model("disabled slot", make_slot(1'b0, 1'b1, 0, 0, 0, 0), 0, 0, STATE_UNKNOWN_OPAQUE, 0);

      // Special indices, 32 and 16 bits
      for (int k = 1; k <= 4; k++) begin
        write_bytes(53'h0_1000_0000 + 53'(4 * k), 64'(-k), 4);
        expect_model($sformatf("index -%0d", k), slot, 32'(k + 16), 0, 2'(k - 1), 1);
      end
      write_bytes(53'h0_1000_0000 + 53'd20, 64'(-5), 4);
      expect_model("index -5", slot, 32'd21, 0, STATE_UNKNOWN_OPAQUE, 1);
      write_bytes(53'h0_1000_0000 + 53'd24, 64'h8000_0000, 4);
      expect_model("index 0x80000000", slot, 32'd22, 0, STATE_UNKNOWN_OPAQUE, 1);
      slot.index_size = 1'b0;
      write_bytes(53'h0_1000_0000 + 53'd32, 64'hfffe, 2);
      expect_model("16-bit index -2", slot, 32'd32, 0, STATE_OPAQUE, 1);
      write_bytes(53'h0_1000_0000 + 53'd34, 64'h8000, 2);
      expect_model("16-bit index 0x8000", slot, 32'd33, 0, STATE_UNKNOWN_OPAQUE, 1);

      // Descriptor fields and the state bit
      write_bytes(53'h0_1000_0000 + 53'd36, 64'h7fff, 2);
      write_bytes(53'h0_2000_0000 + 53'h7fff * 8, {16'd1, 16'd2, 32'h10}, 8);
      write_byte(53'h0_3000_0011, 8'h80);
      expect_model("2-state level 2 bit 7", slot, 32'd34, 24'hff_ff1f, STATE_OPAQUE, 3);
      write_byte(53'h0_3000_0011, 8'h7f);
      expect_model("2-state level 2 bit 7 clear", slot, 32'd34, 24'h00_001f, STATE_TRANSPARENT, 3);
      write_bytes(53'h0_2000_0000 + 53'h7fff * 8, {16'd2, 16'd3, 32'h10}, 8);
      write_byte(53'h0_3000_001f, 8'h80);
      expect_model("4-state level 3 bits 7:6", slot, 32'd34, 24'h00_003f, STATE_UNKNOWN_TRANSPARENT, 3);
      write_bytes(53'h0_2000_0000 + 53'h7fff * 8, {16'd2, 16'd0, 32'h10}, 8);
      write_byte(53'h0_3000_0010, 8'h03);
      expect_model("4-state level 0", slot, 32'd34, 24'hff_ffff, STATE_UNKNOWN_OPAQUE, 3);
      write_bytes(53'h0_2000_0000 + 53'h7fff * 8, {16'd1, 16'd12, 32'h10}, 8);
      write_byte(53'h0_3000_0010 + 53'h1f_ffff, 8'h80);
      expect_model("2-state level 12", slot, 32'd34, 24'hff_ffff, STATE_OPAQUE, 3);
      write_bytes(53'h0_2000_0000 + 53'h7fff * 8, {16'd1, 16'd13, 32'h10}, 8);
      expect_model("level 13", slot, 32'd34, 0, STATE_UNKNOWN_OPAQUE, 2);
      write_bytes(53'h0_2000_0000 + 53'h7fff * 8, {16'd3, 16'd1, 32'h10}, 8);
      expect_model("format 3", slot, 32'd34, 0, STATE_UNKNOWN_OPAQUE, 2);
      write_bytes(53'h0_2000_0000 + 53'h7fff * 8, {16'd0, 16'd1, 32'h10}, 8);
      expect_model("format 0", slot, 32'd34, 0, STATE_UNKNOWN_OPAQUE, 2);

      // Arithmetic modulo 2^53 and 2^32
      wide = make_slot(1'b1, 1'b1, 53'h1f_ffff_ffff_fff8, 32'hffff_fffe, 53'h1f_ffff_ffff_fff8, 53'h1f_ffff_ffff_ff00);
      write_bytes(53'h0, 64'd2, 4);
      write_bytes(53'h8, {16'd1, 16'd0, 32'h111}, 8);
      write_byte(53'h11, 8'h01);
      expect_model("addresses wrap", wide, 32'd4, 0, STATE_OPAQUE, 3);
      if (index_address(wide, 32'd4) != 53'h0)
        fail("model check: index address does not wrap");

      // Registers
      reset_registers();
      register_write(8'h24, 32'hffff_ffff, 4'hf);
      register_write(8'h20, 32'h1234_5678, 4'b0101);
      register_write(8'h2c, 32'hffff_ffff, 4'hf);
      register_write(8'h90, 32'h5555_5555, 4'hf);
      value = register_read(8'h24);
      if (value != 32'h001f_ffff)
        fail("model check: INDEX_BASE_HI keeps bits above 20");
      value = register_read(8'h20);
      if (value != 32'h0034_0078)
        fail("model check: write strobes");
      value = register_read(8'h2c);
      if (value != 32'hb)
        fail("model check: CONTROL reads enable, index_size and two_state only");
      if (register_read(8'h90) != 0 || committed[1].index_base != 53'h1f_ffff_0034_0078)
        fail("model check: unmapped read or commit");

      // CONTROL strobes and the two-state bit
      register_write(8'h2c, 32'h0000_0004, 4'b1110);
      if (register_read(8'h2c) != 32'hb)
        fail("model check: a CONTROL write with wstrb[0] = 0 changes the control bits");
      register_write(8'h2c, 32'hffff_fff7, 4'hf);
      if (register_read(8'h2c) != 32'h3 || committed[1].two_state)
        fail("model check: CONTROL bit 3 written as 0");
      register_write(8'h2c, 32'h0000_000d, 4'h1);
      if (register_read(8'h2c) != 32'h9 || !committed[1].two_state)
        fail("model check: CONTROL 0xd reads back other than 0x9");
      reset_registers();
      clear_memory(64'($urandom()) << 32 | 64'($urandom()));
    endtask

    // Resets
    static task automatic start_resets();
      core_reset_request = 1'b1;
      axi_reset_request = 1'b1;
      repeat (20) @(clock_rise);
      core_reset_request = 1'b0;
      axi_reset_request = 1'b0;
      repeat (12) @(clock_rise);
    endtask

    // The first accesses are queued inside the reset, so that they stand ready for the first cycle after it
    static task automatic pulse_resets(bit core, bit axi, int core_cycles, int axi_cycles, int first_slot);
      int total;
      total = core_cycles > 2 * axi_cycles ? core_cycles : 2 * axi_cycles;
      if (core)
        core_reset_request = 1'b1;
      if (axi)
        axi_reset_request = 1'b1;
      for (int k = 1; k <= total; k++) begin
        @(clock_rise);
        if (k == 3) begin
          if (axi)
            forget_cut_transactions();
          if (first_slot >= 0) begin
            request(0, first_slot, first_triangle, 0);
            post_read(slot_address(0, 3), 2'd2);
          end
        end
        if (core && k == core_cycles)
          core_reset_request = 1'b0;
        if (axi && k == 2 * axi_cycles)
          axi_reset_request = 1'b0;
      end
    endtask

    static logic [31:0] first_triangle = '0;

    static task automatic align_to_axi();
      @(clock_rise);
      while (!axi_edge)
        @(clock_rise);
    endtask

    // Runs
    // Throughput over a sweep of start banks
    // The levels of a lookup reach the crossbar 5 cycles apart, so two level streams meet at one bank in
    // every cycle when their start banks differ by 5 for each level between them (modulo 8), that is when
    // their phases, start bank less 5 per level, are equal. The sweep takes the other runs' arrangement,
    // {3,7,5}/{4,1,3}, {5,1,0}/{2,4,0} and {6,0,1}/{0,3,7}, each pair of the six level streams meeting
    // alone, a meeting within each port at once, in phases one apart and four apart, and the five
    // arrangements that the sweep over all 32,768 found worst. The figure is the worst of the 42.
    localparam real TARGET_LOOKUPS_PER_CYCLE = 1.8;
    localparam int WINDOW_ROUNDS = 16;
    static logic [5:0][2:0] arrangements [$];

    static function automatic void add_arrangement(int phase [6]);
      logic [5:0][2:0] starts;
      for (int stream_index = 0; stream_index < 6; stream_index++)
        starts[stream_index] = 3'(phase[stream_index] + 5 * (stream_index % 3));
      foreach (arrangements[k])
        if (arrangements[k] == starts)
          return;
      arrangements.push_back(starts);
    endfunction

    static function automatic void add_starts(int p0l0, int p0l1, int p0l2, int p1l0, int p1l1, int p1l2);
      add_arrangement('{p0l0, p0l1 - 5, p0l2 - 10, p1l0, p1l1 - 5, p1l2 - 10});
    endfunction

    static function automatic void sweep_arrangements();
      int phase [6];
      int spread [4] = '{2, 4, 6, 1};
      int rest;
      arrangements.delete();
      add_starts(0, 1, 2, 3, 4, 5);
      add_starts(3, 7, 5, 4, 1, 3);
      add_starts(5, 1, 0, 2, 4, 0);
      add_starts(6, 0, 1, 0, 3, 7);
      add_starts(0, 5, 6, 5, 1, 5);
      add_starts(0, 5, 6, 3, 7, 3);
      add_starts(0, 1, 6, 4, 0, 7);
      add_starts(0, 3, 0, 1, 7, 0);
      add_starts(0, 0, 7, 3, 0, 3);
      for (int first = 0; first < 6; first++)
        for (int second = first + 1; second < 6; second++) begin
          rest = 0;
          for (int stream_index = 0; stream_index < 6; stream_index++)
            if (stream_index == first || stream_index == second) begin
              phase[stream_index] = 0;
            end else begin
              phase[stream_index] = spread[rest];
              rest++;
            end
          add_arrangement(phase);
        end
      for (int distance = 1; distance <= 4; distance += 3)
        for (int pair0 = 0; pair0 < 3; pair0++)
          for (int pair1 = 0; pair1 < 3; pair1++) begin
            // pair n of a port leaves out level n
            for (int level = 0; level < 3; level++) begin
              phase[level] = (level == pair0) ? 3 : 0;
              phase[3 + level] = (level == pair1) ? 6 : distance;
            end
            add_arrangement(phase);
          end
    endfunction

    // Every arrangement with port 0's level-0 stream from bank 0, 32,768 in all, or the share of them
    // whose number modulo parts is part, so that several processes can split the sweep.
    static function automatic void every_arrangement(int part, int parts);
      arrangements.delete();
      for (int number = 0; number < 32768; number++)
        if (number % parts == part)
          add_starts(0, (number >> 12) & 7, (number >> 9) & 7, (number >> 6) & 7, (number >> 3) & 7, number & 7);
    endfunction

    static function automatic string arrangement_name(logic [5:0][2:0] starts);
      return $sformatf("{%0d,%0d,%0d}/{%0d,%0d,%0d}", starts[0], starts[1], starts[2], starts[3], starts[4],
                       starts[5]);
    endfunction

    static task automatic measure_stream(output real figure, output realtime window_from, output realtime window_to);
      longint unsigned window_start;
      int requests_before;
      int accepted_before;

      warm_streams(1'b1);
      requests_before = fabric_requests;
      accepted_before = accepted_count[0];
      for (int round = 0; round < WINDOW_ROUNDS; round++)
        for (int k = 0; k < STREAM; k++) begin
          request(0, 0, stream[0][k].triangle, stream[0][k].micro);
          request(1, 1, stream[1][k].triangle, stream[1][k].micro);
        end
      while (accepted_count[0] < accepted_before + 4 * STREAM)
        @(clock_rise);
      window_responses = 0;
      window_open = 1'b1;
      window_start = cycle;
      window_from = $realtime;
      while (queued_requests(0) > 0 && queued_requests(1) > 0)
        @(clock_rise);
      window_open = 1'b0;
      window_to = $realtime;
      figure = real'(window_responses) / real'(cycle - window_start);
      wait_lookups("workload", 20000);
      if (fabric_requests != requests_before)
        fail($sformatf("warm stream requested %0d sectors", fabric_requests - requests_before));
    endtask

    // The workload run prints the worst figure, which sign-off judges against the target, and the
    // spread run fails under it. +sweep_all (with +sweep_part and +sweep_parts) takes every arrangement.
    static task automatic run_workload(bit strict);
      real figure;
      real worst;
      string worst_name;
      int part;
      int parts;
      realtime window_from;
      realtime window_to;

      if ($test$plusargs("sweep_all")) begin
        if (!$value$plusargs("sweep_part=%d", part))
          part = 0;
        if (!$value$plusargs("sweep_parts=%d", parts))
          parts = 1;
        every_arrangement(part, parts);
      end else begin
        sweep_arrangements();
      end
      watchdog_cycles = 20000 + 3000 * arrangements.size();
      worst = 2.0;
      foreach (arrangements[n]) begin
        for (int stream_index = 0; stream_index < 6; stream_index++)
          stream_start[stream_index / 3][stream_index % 3] = int'(arrangements[n][stream_index]);
        measure_stream(figure, window_from, window_to);
        $display("arrangement %s: %0.3f lookups per cycle", arrangement_name(arrangements[n]), figure);

        // Sign-off takes the power over the first window, the full-rate stream of the other runs
        if (n == 0) begin
          $display("FIGURE power_from_ns %0.3f", window_from);
          $display("FIGURE power_to_ns %0.3f", window_to);
        end
        if (figure < worst || n == 0) begin
          worst = figure;
          worst_name = arrangement_name(arrangements[n]);
        end
      end
      stream_start = '{'{0, 1, 2}, '{3, 4, 5}};
      $display("worst of %0d arrangements: %s", arrangements.size(), worst_name);
      $display("FIGURE lookups_per_cycle %0.3f", worst);
      if (strict && worst < TARGET_LOOKUPS_PER_CYCLE)
        fail($sformatf("%0.3f lookups per cycle on %s, under %0.1f", worst, worst_name, TARGET_LOOKUPS_PER_CYCLE));
    endtask

    static task automatic run_latency();
      int requests_before;

      warm_streams();
      requests_before = fabric_requests;
      latency_on = 1'b1;
      worst_latency = 0;
      for (int k = 0; k < 24; k++)
        for (int port = 0; port < PORTS; port++) begin
          tick($urandom_range(6));
          lookup_alone(port, port, stream[port][k].triangle, stream[port][k].micro);
        end
      latency_on = 1'b0;
      if (fabric_requests != requests_before)
        fail($sformatf("warm single lookups requested %0d sectors", fabric_requests - requests_before));
      $display("FIGURE hit_latency_cycles %0d", worst_latency);
    endtask

    static task automatic random_lookups(int count, int triangles);
      for (int n = 0; n < count; n++)
        for (int port = 0; port < PORTS; port++)
          request(port, $urandom_range(SLOTS - 1), $urandom_range(triangles - 1), MICRO_BITS'($urandom()));
    endtask

    static task automatic run_random();
      slot_t slot;
      request_t warm [PORTS][48];
      longint unsigned window_start;
      real figure;

      // Tables larger than the cache, so that lines are replaced
      for (int s = 0; s < SLOTS; s++) begin
        slot = random_slot($urandom_range(1));
        slot.enable = (s != 3);
        populate(slot, 2048, 512, 65536);
        configure_slot(s, slot, 1'b0);
      end

      // Misses of every kind under back-pressure
      request_stall_percent[0] = 25;
      request_stall_percent[1] = 25;
      fabric_ready_percent = 60;
      fill_delay_min = 4;
      fill_delay_max = 160;
      axi_delay_percent = 30;
      random_lookups(700, 2048);
      wait_lookups("random lookups under back-pressure", 60000);

      // Warm random stream for the figure
      request_stall_percent[0] = 0;
      request_stall_percent[1] = 0;
      fabric_ready_percent = 100;
      fill_delay_min = 2;
      fill_delay_max = 20;
      for (int port = 0; port < PORTS; port++)
        for (int k = 0; k < 48; k++) begin
          warm[port][k] = '{2'($urandom_range(2)), $urandom_range(2047), MICRO_BITS'($urandom())};
          push_request(port, warm[port][k]);
        end
      wait_lookups("random warm-up", 20000);
      for (int n = 0; n < 1200; n++)
        for (int port = 0; port < PORTS; port++)
          push_request(port, warm[port][$urandom_range(47)]);
      while (accepted_count[0] < 700 + 48 + 200)
        @(clock_rise);
      window_responses = 0;
      window_open = 1'b1;
      window_start = cycle;
      while (queued_requests(0) > 0 && queued_requests(1) > 0)
        @(clock_rise);
      window_open = 1'b0;
      figure = real'(window_responses) / real'(cycle - window_start);
      wait_lookups("random stream", 20000);
      $display("FIGURE lookups_per_cycle_random %0.3f", figure);
    endtask

    static task automatic run_misses();
      slot_t slot;
      logic [LINE_BITS-1:0] base;
      logic [LINE_BITS-1:0] line;
      logic [LINE_BITS-1:0] victim_set;
      int requests_before;
      logic [7:0] id;

      base = LINE_BITS'({$urandom(), $urandom()}) & ~LINE_BITS'(32'hff_ffff);
      slot = make_slot(1'b1, 1'b1, {base, 7'd0}, $urandom(), random_address(), random_address());
      configure_slot(0, slot, 1'b0);
      live_entries(base + 46'h100_4000);
      fill_delay_min = 30;
      fill_delay_max = 60;

      // Line miss, then sector misses of the same line
      line = base + 46'd3;
      lookup_alone(0, 0, special_triangle(slot, line, 0), 0);
      for (int w = 8; w < 32; w += 8)
        lookup_alone(w % 16 == 0, 0, special_triangle(slot, line, w + 1), 0);

      // Merged misses from both ports, and other sectors of a line in flight
      line = base + 46'd40;
      for (int w = 0; w < 6; w++) begin
        request(0, 0, special_triangle(slot, line, w), 0);
        request(1, 0, special_triangle(slot, line, w + 6), 0);
      end
      for (int w = 8; w < 32; w += 3)
        request(w % 2, 0, special_triangle(slot, line, w), 0);
      wait_lookups("merged misses", 4000);

      // A line miss and then the old line of its victim way, fills out of order
      victim_set = base + 46'd100;
      for (int j = 0; j < 4; j++)
        for (int w = 0; w < 16; w += 8)
          lookup_alone(j % 2, 0, special_triangle(slot, victim_set + LINE_BITS'(j << 12), w), 0);
      fill_hold = 1'b1;
      request(0, 0, special_triangle(slot, victim_set + LINE_BITS'(4 << 12), 0), 0);
      tick(3);
      for (int j = 0; j < 4; j++) begin
        request(1, 0, special_triangle(slot, victim_set + LINE_BITS'(j << 12), 24), 0);
        request(0, 0, special_triangle(slot, victim_set + LINE_BITS'(j << 12), 1), 0);
      end
      for (int w = 8; w < 32; w += 8)
        request(1, 0, special_triangle(slot, victim_set + LINE_BITS'(4 << 12), w), 0);
      tick(80);
      fill_hold = 1'b0;
      wait_lookups("access to the old line of a claimed way", 4000);
      for (int j = 0; j < 5; j++)
        for (int w = 0; w < 32; w += 5)
          request(j % 2, 0, special_triangle(slot, victim_set + LINE_BITS'(j << 12), w), 0);
      wait_lookups("rereading the claimed set", 4000);

      // A line replaced, then the old and the new line read
      line = base + 46'd200;
      for (int j = 0; j < 6; j++) begin
        for (int w = 0; w < 32; w += 8)
          lookup_alone(0, 0, special_triangle(slot, line + LINE_BITS'(j << 13), w + j), 0);
        for (int k = 0; k <= j; k++)
          for (int w = 0; w < 32; w += 7)
            request(1, 0, special_triangle(slot, line + LINE_BITS'(k << 13), w), 0);
        wait_lookups("replaced line reread", 4000);
      end

      // Four claimed ways, a fifth line waiting for a victim, fills back to back, in every bank
      // Line bits [18:16] pick the bank, and bits [23:19] give each offset lines of its own.
      fill_in_order = 1'b1;
      fill_delay_min = 1;
      fill_delay_max = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int offset = -3; offset < 14; offset++) begin
          line = base + 46'd300 + (LINE_BITS'(3'(bank) ^ line_bank(base + 46'd300)) << 16) + (LINE_BITS'(offset + 3) << 19);
          if (line_bank(line) != 3'(bank))
            fail("victim-wait line outside its bank");
          fill_hold = 1'b1;
          for (int j = 0; j < 4; j++)
            request(j % 2, 0, special_triangle(slot, line + LINE_BITS'(j << 12), 4 * j), 0);
          tick(20);
          if (offset < 0) begin
            request(0, 0, special_triangle(slot, line + LINE_BITS'(4 << 12), 0), 0);
            tick(-offset);
            fill_hold = 1'b0;
          end else begin
            fill_hold = 1'b0;
            tick(offset);
            request(0, 0, special_triangle(slot, line + LINE_BITS'(4 << 12), 0), 0);
          end
          request(1, 0, special_triangle(slot, line + LINE_BITS'(4 << 12), 9), 0);
          wait_lookups($sformatf("victim wait in bank %0d with the fifth line %0d cycles after the fills", bank, offset),
                       4000);
        end
      end
      fill_in_order = 1'b0;
      wake_timing(slot, base + 46'd600);
      release_scope(slot, base + 46'd800);
      fill_delay_min = 5;
      fill_delay_max = 80;

      // Fills to entries that are not live, then reads of cached and new lines
      for (int bank = 0; bank < BANKS; bank++) begin
        id = {3'(bank), 5'($urandom_range(MISS_ENTRIES - 1))};
        foreign_fill_queue.push_back(id);
      end
      while (foreign_fill_queue.size() > 0 || fabric_fill_offering != 0)
        @(clock_rise);
      if (stale_fills_withdrawn != 0)
        $display("note: %0d fills to entries that are not live were not taken", stale_fills_withdrawn);
      requests_before = fabric_requests;
      for (int w = 0; w < 32; w += 3)
        request(w % 2, 0, special_triangle(slot, base + 46'd3, w), 0);
      wait_lookups("cached line after foreign fills", 4000);
      if (fabric_requests != requests_before)
        fail("a cached line was requested again after fills to entries that are not live");
      for (int n = 0; n < 400; n++)
        request(n % 2, 0, special_triangle(slot, base + LINE_BITS'($urandom_range(4095)), $urandom_range(31)), 0);
      wait_lookups("random special lines", 20000);

      deep_response_queues(base + 46'h100_0000);
      merge_every_entry(base + 46'h400_0000);
    endtask

    // A merge into every tracker entry
    // Four banks at a time each miss on 24 sectors of state bytes while the fills are held, so that all their entries
    // are live, and each request tells the bench its sector's entry. The fills of half the entries are let through,
    // and then a second lookup of each sector still held must merge into its entry and request nothing. The other
    // half of the entries follows with new sectors. The index and descriptor lines sit in the other four banks, whose
    // pools never fill, and are cached beforehand, so that the held banks see only their own state reads.
    static task automatic merge_every_entry(logic [LINE_BITS-1:0] region);
      logic [31:0] held [2][BANKS][MISS_ENTRIES];
      logic [SECTOR_ADDRESS_BITS-1:0] sector [2][BANKS][MISS_ENTRIES];
      logic [LINE_BITS-1:0] line;
      logic [LINE_BITS-1:0] group_region;
      logic [LINE_BITS-1:0] index_line;
      logic [LINE_BITS-1:0] desc_line;
      logic [ADDRESS_BITS-1:0] target;
      logic [7:0] id;
      bit [MISS_ENTRIES-1:0] seen;
      int n;
      int first;
      int requests_before;
      longint unsigned start;

      for (int group = 0; group < 2; group++) begin
        first = 4 * group;
        group_region = region + (LINE_BITS'(group) << 20);
        index_line = group_region + 46'h100;
        desc_line = group_region + 46'h200;
        aim_slots(index_line, desc_line, group_region + 46'h1000, 46'h800);

        // Lookup n reads its index and descriptor outside the group, and its state byte in one of six lines of its
        // bank, each line in a set of its own
        n = 0;
        for (int half = 0; half < 2; half++)
          for (int b = first; b < first + 4; b++)
            for (int k = 0; k < MISS_ENTRIES; k++) begin
              while (line_bank(index_line + LINE_BITS'(n / 32)) / 4 == 3'(group)
                     || line_bank(desc_line + LINE_BITS'(n / 16)) / 4 == 3'(group))
                n++;
              line = region_line(aimed_slot.data_base[ADDRESS_BITS-1:7], 16 + 6 * half + k / 4, b);
              if (line_bank(line) != 3'(b))
                fail("merge line outside its bank");
              target = {line, 7'd0} + 53'(32 * (k % 4)) + 53'($urandom_range(31));
              sector[half][b][k] = target[ADDRESS_BITS-1:5];
              held[half][b][k] = aim_lookup(n, target);
              n++;
            end

        // Warm-up, a quarter of the lookups at a time
        for (int half = 0; half < 2; half++)
          for (int quarter = 0; quarter < 2; quarter++) begin
            for (int k = 12 * quarter; k < 12 * quarter + 12; k++)
              for (int b = first; b < first + 4; b++)
                request((k + b) % 2, WARM_SLOT, held[half][b][k], 0);
            wait_lookups("merge warm-up", 4000);
          end

        for (int half = 0; half < 2; half++) begin
          // Every entry live
          fill_hold = 1'b1;
          for (int k = 0; k < MISS_ENTRIES; k++)
            for (int b = first; b < first + 4; b++)
              request((k + b) % 2, AIMED_SLOT, held[half][b][k], 0);
          wait_accepted("every tracker entry live", 4000);
          start = cycle;
          while (fabric_outstanding < 4 * MISS_ENTRIES) begin
            @(clock_rise);
            if (cycle - start > 400)
              fail($sformatf("%0d of the %0d missed sectors requested", fabric_outstanding, 4 * MISS_ENTRIES));
          end
          for (int b = first; b < first + 4; b++) begin
            seen = '0;
            for (int k = 0; k < MISS_ENTRIES; k++) begin
              id = sector_request_id[64'(sector[half][b][k])];
              if (int'(id[7:5]) != b)
                fail($sformatf("sector of bank %0d requested with id %02h", b, id));
              seen[id[4:0]] = 1'b1;
            end
            if (seen != '1)
              fail($sformatf("bank %0d requested its %0d sectors with entries %06h", b, MISS_ENTRIES, seen));
          end

          // Half of the fills through, then a second lookup into each entry still live
          for (int b = first; b < first + 4; b++)
            for (int k = 0; k < MISS_ENTRIES; k++)
              if (sector_request_id[64'(sector[half][b][k])][4:0] / 12 == 5'(half))
                fill_pass.push_back(sector[half][b][k]);
          start = cycle;
          while (lookups_open() > 4 * 12) begin
            @(clock_rise);
            if (cycle - start > 2000)
              fail($sformatf("merge into every entry: %0d lookups open after the fills of half the entries",
                             lookups_open()));
          end
          requests_before = fabric_requests;
          for (int k = 0; k < MISS_ENTRIES; k++)
            for (int b = first; b < first + 4; b++)
              if (sector_request_id[64'(sector[half][b][k])][4:0] / 12 != 5'(half))
                request((k + b + 1) % 2, AIMED_SLOT, held[half][b][k], 0);
          wait_accepted("merges into every entry", 4000);
          tick(60);
          if (fabric_requests != requests_before)
            fail($sformatf("%0d sectors requested by lookups that should have merged into their entries",
                           fabric_requests - requests_before));
          fill_hold = 1'b0;
          wait_lookups("merges into every entry", 4000);
        end
      end
    endtask

    // Wake-up timing of a victim waiter
    // Four lines claim every way of one set, and a fifth line V waits for a victim. The fill of the first line is let
    // through, and V's request is swept across it, so that V reaches the extract stage before, in and after the cycle c
    // in which the fill writes its second word. The fill's waiter A replays and releases its way at extract. In the
    // first pass V enters the pool behind A and replays right behind it, so it claims the way in c + 4. In the second
    // a miss G in another set holds pool slot 0 while the four lines enter and leaves it before V comes, so V replays
    // ahead of A, finds every way still claimed, and only A's release in c + 4 wakes it again: it claims the way in
    // c + 7. The bench sees A's response, V's sector request and the fill's handshake, and takes the distance from
    // extract to each port from a lone hit and a lone miss.
    static task automatic wake_timing(slot_t slot, logic [LINE_BITS-1:0] region);
      logic [LINE_BITS-1:0] line;
      logic [LINE_BITS-1:0] lone;
      logic [SECTOR_ADDRESS_BITS-1:0] sector;
      longint signed to_request;
      longint signed to_response;
      longint signed fill_to_done;
      longint signed fill_done;
      longint signed extract;
      longint signed claim;
      longint signed replay;
      int responses_before;
      int same_cycle;

      fill_in_order = 1'b1;
      fill_delay_min = 1;
      fill_delay_max = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        line = region + (LINE_BITS'(3'(bank) ^ line_bank(region)) << 16);
        lone = line + 46'd64;
        if (line_bank(line) != 3'(bank) || line_bank(line + 46'd8) != 3'(bank) || line_bank(lone) != 3'(bank))
          fail("wake-timing line outside its bank");

        // Lone miss and lone hit, both from port 0
        lookup_alone(0, 0, special_triangle(slot, lone, 0), 0);
        sector = {lone, 2'd0};
        to_request = longint'(sector_requested_at[64'(sector)]) - longint'(last_acceptance_at[0]);
        lookup_alone(0, 0, special_triangle(slot, lone, 1), 0);
        to_response = longint'(last_response_at[0]) - longint'(last_acceptance_at[0]);

        fill_to_done = -1;
        for (int ahead = 0; ahead < 2; ahead++) begin
          same_cycle = 0;
          for (int offset = -8; offset <= 10; offset++) begin
            line = line + 46'h8_0000;
            fill_hold = 1'b1;
            if (ahead == 1)
              request(0, 0, special_triangle(slot, line + 46'd8, 0), 0);
            for (int j = 0; j < 4; j++)
              request(0, 0, special_triangle(slot, line + LINE_BITS'(j << 12), 0), 0);
            tick(30);
            if (ahead == 1) begin
              fill_pass.push_back({line + 46'd8, 2'd0});
              tick(30);
            end
            if (fabric_outstanding != 4 || lookups_open() != 4)
              fail($sformatf("wake timing in bank %0d: %0d of 4 sectors requested and %0d lookups open", bank,
                             fabric_outstanding, lookups_open()));
            responses_before = response_count[0];

            // The fill of the first line through, and V's request offset cycles after it
            if (offset < 0) begin
              request(0, 0, special_triangle(slot, line + LINE_BITS'(4 << 12), 0), 0);
              tick(-offset);
              fill_pass.push_back({line, 2'd0});
            end else begin
              fill_pass.push_back({line, 2'd0});
              tick(offset);
              request(0, 0, special_triangle(slot, line + LINE_BITS'(4 << 12), 0), 0);
            end
            sector = {line + LINE_BITS'(4 << 12), 2'd0};
            for (int k = 0; k < 60 && !sector_requested_at.exists(64'(sector)); k++)
              tick(1);
            if (!sector_requested_at.exists(64'(sector)))
              fail($sformatf("wake timing in bank %0d, offset %0d: V's sector not requested in 60 cycles", bank, offset));
            if (response_count[0] != responses_before + 1)
              fail($sformatf("wake timing in bank %0d, offset %0d: %0d responses before V's request, expected 1",
                             bank, offset, response_count[0] - responses_before));

            // A level-0 access without contention issues its read 4 cycles and reaches extract 6 cycles after its
            // request is taken. The first pass finds c from A's extract in c + 3, and the fill path's latency with it.
            extract = longint'(last_acceptance_at[0]) + 6;
            if (ahead == 0) begin
              fill_done = longint'(last_response_at[0]) - to_response + 3;
              if (fill_to_done < 0)
                fill_to_done = fill_done - longint'(fill_taken_at[64'({line, 2'd0})]);
              if (fill_done - longint'(fill_taken_at[64'({line, 2'd0})]) != fill_to_done)
                fail($sformatf("wake timing in bank %0d: fill written %0d cycles after its handshake, before %0d", bank,
                               fill_done - longint'(fill_taken_at[64'({line, 2'd0})]), fill_to_done));
              replay = fill_done + 1;
              claim = (extract > fill_done + 4) ? extract : fill_done + 4;
            end else begin
              fill_done = longint'(fill_taken_at[64'({line, 2'd0})]) + fill_to_done;
              replay = (extract <= fill_done) ? fill_done + 2 : fill_done + 1;
              claim = (extract <= fill_done) ? fill_done + 7 : (extract > fill_done + 4) ? extract : fill_done + 4;
            end
            if (longint'(last_response_at[0]) != replay + 2 + to_response - 6)
              fail($sformatf("wake timing in bank %0d, pass %0d: A answered at cycle %0d, expected a replay in %0d cycles after the fill's second word, with V reaching extract %0d cycles after it",
                             bank, ahead, last_response_at[0], replay - fill_done, extract - fill_done));
            if (longint'(sector_requested_at[64'(sector)]) != claim + to_request - 6)
              fail($sformatf("wake timing in bank %0d, pass %0d: V reached extract %0d cycles after the fill's second word and requested its sector at cycle %0d, expected %0d",
                             bank, ahead, extract - fill_done, sector_requested_at[64'(sector)], claim + to_request - 6));
            if (extract == fill_done)
              same_cycle++;
            wake_cases++;

            fill_hold = 1'b0;
            wait_lookups($sformatf("wake timing in bank %0d, offset %0d", bank, offset), 4000);
          end
          if (same_cycle == 0)
            fail($sformatf("wake timing in bank %0d, pass %0d: no offset put V into the pool in the cycle of the fill's second word",
                           bank, ahead));
          wake_same_cycle_banks++;
        end
      end
      fill_in_order = 1'b0;
      $display("wake timing: %0d cases, V entering the pool as the fill completes in %0d passes of %0d banks", wake_cases,
               wake_same_cycle_banks, BANKS);
    endtask

    // A release wakes the victim waiters of its own set only
    // Set T has four claimed ways and a victim waiter W, which waits in the last pool slot: 19 state reads that miss
    // in a set F hold the other slots while W enters, and their fills then let them go. W stays for the whole sweep.
    // In each step lookup A misses in set S, its fill is let through, and A replays in c + 1 and releases its entry
    // at extract in c + 3. A hit H in the same bank is swept across the fill on the other port. A replay of W woken by
    // that release would take the read in c + 4, so H must read exactly when the fill words and A's replay leave it
    // free. Every level-0 lookup here holds one of the bank's eight level-1 entries while it waits.
    static task automatic release_scope(slot_t slot, logic [LINE_BITS-1:0] region);
      logic [LINE_BITS-1:0] line;
      logic [LINE_BITS-1:0] claimed;
      logic [LINE_BITS-1:0] filler;
      logic [LINE_BITS-1:0] lone;
      logic [31:0] filler_triangle [BANKS][FILLERS];
      longint signed to_response [PORTS];
      longint signed fill_done;
      longint signed issue;
      longint signed expected;
      int responses_before [PORTS];
      int probed;

      // Every filler's index and descriptor is written before the first of their lines is cached. The fillers' line
      // lies above every line that this run reads as special indices, because it is never written.
      aim_slots(region + 46'h200_0008, region + 46'h200_0020, region, 46'h300_0000);
      for (int bank = 0; bank < BANKS; bank++) begin
        filler = region + (LINE_BITS'(3'(bank) ^ line_bank(region)) << 16) + 46'hf8_0018;
        for (int n = 0; n < FILLERS; n++)
          filler_triangle[bank][n] = aim_lookup(FILLERS * bank + n, {filler, 7'd0} + 53'(32 * (n % 2)) + 53'($urandom_range(31)));
      end
      fill_in_order = 1'b1;
      fill_delay_min = 1;
      fill_delay_max = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        line = region + (LINE_BITS'(3'(bank) ^ line_bank(region)) << 16);
        claimed = line + 46'd16;
        filler = line + 46'hf8_0018;
        lone = line + 46'd64;
        if (line_bank(line) != 3'(bank) || line_bank(claimed) != 3'(bank) || line_bank(filler) != 3'(bank)
            || line_bank(lone) != 3'(bank))
          fail("release-scope line outside its bank");

        // Lone hits on both ports, and the fillers' index and descriptor lines
        lookup_alone(1, 0, special_triangle(slot, lone, 0), 0);
        for (int port = 0; port < PORTS; port++) begin
          lookup_alone(port, 0, special_triangle(slot, lone, 1 + port), 0);
          to_response[port] = longint'(last_response_at[port]) - longint'(last_acceptance_at[port]);
        end
        for (int n = 0; n < FILLERS; n++)
          request(n % 2, WARM_SLOT, filler_triangle[bank][n], 0);
        wait_lookups($sformatf("release scope in bank %0d, warm-up", bank), 4000);

        // T's four ways claimed, the fillers waiting on two sectors of F, and W in the last slot
        fill_hold = 1'b1;
        for (int j = 0; j < 4; j++)
          request(0, 0, special_triangle(slot, claimed + LINE_BITS'(j << 12), 0), 0);
        for (int n = 0; n < FILLERS; n++)
          request(n % 2, AIMED_SLOT, filler_triangle[bank][n], 0);
        tick(80);
        if (fabric_outstanding != 6)
          fail($sformatf("release scope in bank %0d: %0d of 6 sectors requested", bank, fabric_outstanding));
        request(0, 0, special_triangle(slot, claimed + LINE_BITS'(4 << 12), 0), 0);
        tick(30);
        fill_pass.push_back({filler, 2'd0});
        fill_pass.push_back({filler, 2'd1});
        for (int k = 0; k < 200 && lookups_open() != 5; k++)
          tick(1);
        if (lookups_open() != 5 || fabric_outstanding != 4)
          fail($sformatf("release scope in bank %0d: %0d lookups and %0d fills open, expected T's and W's", bank,
                         lookups_open(), fabric_outstanding));

        probed = 0;
        for (int offset = -2; offset <= 12; offset++) begin
          line = line + 46'h8_0000;
          request(0, 0, special_triangle(slot, line, 0), 0);
          tick(30);
          if (fabric_outstanding != 5)
            fail($sformatf("release scope in bank %0d: A's sector not requested", bank));
          for (int port = 0; port < PORTS; port++)
            responses_before[port] = response_count[port];

          // A's fill through, and H offset cycles after it
          if (offset < 0) begin
            request(1, 0, special_triangle(slot, lone, 3), 0);
            tick(-offset);
            fill_pass.push_back({line, 2'd0});
          end else begin
            fill_pass.push_back({line, 2'd0});
            tick(offset);
            request(1, 0, special_triangle(slot, lone, 3), 0);
          end
          for (int k = 0; k < 60 && (response_count[0] == responses_before[0] || response_count[1] == responses_before[1]); k++)
            tick(1);
          if (response_count[0] != responses_before[0] + 1 || response_count[1] != responses_before[1] + 1)
            fail($sformatf("release scope in bank %0d, offset %0d: %0d and %0d responses, expected one on each port",
                           bank, offset, response_count[0] - responses_before[0], response_count[1] - responses_before[1]));

          // The fill's second word is written in c and A extracts in c + 3. H issues its read 4 cycles after its
          // request is taken, unless the fill words or A's replay in c + 1 take that cycle, and then in c + 2.
          fill_done = longint'(last_response_at[0]) - to_response[0] + 3;
          issue = longint'(last_acceptance_at[1]) + 4;
          expected = longint'(last_acceptance_at[1]) + to_response[1];
          if (issue >= fill_done - 1 && issue <= fill_done + 1)
            expected = expected + fill_done + 2 - issue;
          if (longint'(last_response_at[1]) != expected)
            fail($sformatf("release scope in bank %0d: a hit due to issue %0d cycles after the fill's second word answered at cycle %0d, expected %0d",
                           bank, issue - fill_done, last_response_at[1], expected));
          if (issue == fill_done + 4)
            probed++;
        end
        if (probed == 0)
          fail($sformatf("release scope in bank %0d: no offset put the hit on the cycle after the release", bank));
        fill_hold = 1'b0;
        wait_lookups($sformatf("release scope in bank %0d", bank), 4000);
      end
      fill_in_order = 1'b0;
    endtask

    // Deep response queues in every bank
    // Twenty lookups in each bank wait on one sector of that bank while the fills are held. The eight fills then land
    // together and every bank replays at once, far faster than the two ports drain, so every response queue runs
    // deep. Passes 1 to 3 send on one port only, so that long runs of queue entries hold responses of one port.
    static task automatic deep_response_queues(logic [LINE_BITS-1:0] region);
      logic [31:0] burst [BANKS][20];
      logic [LINE_BITS-1:0] line;
      slot_t shifted;
      int port;

      aim_slots(region + 46'h8, region + 46'h20, region + 46'h1080, 46'h800);
      for (int b = 0; b < BANKS; b++) begin
        line = region + 46'h1080 + LINE_BITS'(b);
        if (line_bank(line) != 3'(b))
          fail("deep-queue line outside its bank");
        for (int n = 0; n < 20; n++)
          burst[b][n] = aim_lookup(20 * b + n, {line, 7'd0} + 53'($urandom_range(31)));
      end

      // Warm-up
      for (int n = 0; n < 20; n++)
        for (int b = 0; b < BANKS; b++)
          request((n + b) % 2, WARM_SLOT, burst[b][n], 0);
      wait_lookups("deep-queue warm-up", 4000);

      // New lines of the same banks, and another sector, in each pass
      for (int pass = 0; pass < 4; pass++) begin
        shifted = aimed_slot;
        shifted.data_base = aimed_slot.data_base + 53'(pass * (8 * 128 + 32));
        configure_slot(AIMED_SLOT, shifted, 1'b0);

        fill_hold = 1'b1;
        for (int n = 0; n < 20; n++)
          for (int b = 0; b < BANKS; b++) begin
            port = (pass == 0) ? (n + b) % 2 : (pass == 2);
            request(port, AIMED_SLOT, burst[b][n], 0);
          end
        wait_accepted($sformatf("deep response queues, pass %0d", pass), 4000);
        tick(40);
        fill_hold = 1'b0;
        wait_lookups($sformatf("deep response queues, pass %0d", pass), 4000);
      end
    endtask

    // Twelve tracker entries live in every bank
    // Each bank misses on twelve sectors in twelve sets while mem_req_ready is low, so that its later entries are
    // allocated while the first ones wait to send, and six of the sectors get a second lookup that merges. The fills
    // are held until every request is out, and the same lookups then run again and must all hit. This comes first in
    // its run, and its warm-up keeps fewer than ten entries live, so that every entry is first allocated here.
    static task automatic live_entries(logic [LINE_BITS-1:0] region);
      logic [31:0] spread [BANKS][18];
      logic [LINE_BITS-1:0] line;
      logic [ADDRESS_BITS-1:0] sector;
      int requests_before;
      longint unsigned start;

      aim_slots(region + 46'h8, region + 46'h20, region + 46'h1000, 46'h800);
      for (int b = 0; b < BANKS; b++)
        for (int m = 0; m < 12; m++) begin
          line = region + 46'h1000 + LINE_BITS'(8 * (8 + m) + b);
          if (line_bank(line) != 3'(b))
            fail("tracker line outside its bank");
          sector = {line, 7'd0} + 53'(32 * $urandom_range(3));
          spread[b][m] = aim_lookup(18 * b + m, sector + 53'($urandom_range(31)));
          if (m < 6)
            spread[b][12 + m] = aim_lookup(18 * b + 12 + m, sector + 53'($urandom_range(31)));
        end

      // Warm-up, a few lookups per bank at a time
      for (int k = 0; k < 18; k++) begin
        for (int b = 0; b < BANKS; b++)
          request((k + b) % 2, WARM_SLOT, spread[b][k], 0);
        if (k % 3 == 2)
          wait_lookups("tracker warm-up", 4000);
      end

      // Requests held, then fills held
      fabric_ready_percent = 0;
      fill_hold = 1'b1;
      for (int k = 0; k < 18; k++)
        for (int b = 0; b < BANKS; b++)
          request((k + b) % 2, AIMED_SLOT, spread[b][k], 0);
      wait_accepted("twelve live entries in every bank", 4000);
      tick(40);
      fabric_ready_percent = 100;
      start = cycle;
      while (fabric_outstanding < 12 * BANKS) begin
        @(clock_rise);
        if (cycle - start > 400)
          fail($sformatf("%0d of the %0d missed sectors requested", fabric_outstanding, 12 * BANKS));
      end
      fill_hold = 1'b0;
      wait_lookups("twelve live entries in every bank", 4000);

      // Reread from the cache
      requests_before = fabric_requests;
      for (int k = 0; k < 18; k++)
        for (int b = 0; b < BANKS; b++)
          request((k + b + 1) % 2, AIMED_SLOT, spread[b][k], 0);
      wait_lookups("sectors of the live entries read again", 4000);
      if (fabric_requests != requests_before)
        fail($sformatf("%0d sectors requested again on a reread of lines just filled", fabric_requests - requests_before));
    endtask

    typedef logic [BANKS-1:0][LINE_BITS-1:0] lines_t;

    static task automatic run_special();
      lines_t size_lines;
      slot_t wide;
      slot_t narrow;
      slot_t off;
      logic [LINE_BITS-1:0] base;
      logic [LINE_BITS-1:0] line;
      logic [LINE_BITS-1:0] desc_line;
      int requests_before;
      logic [31:0] value;

      base = LINE_BITS'({$urandom(), $urandom()});
      wide = make_slot(1'b1, 1'b1, {base, 7'd0} | 53'd2, $urandom(), {base + 46'h1000, 7'd0}, random_address());
      narrow = make_slot(1'b1, 1'b0, {base + 46'h2000, 7'd0} | 53'd1, $urandom(), {base + 46'h3000, 7'd0},
                         random_address());
      off = wide;
      off.enable = 1'b0;
      configure_slot(0, wide, 1'b0);
      configure_slot(1, narrow, 1'b0);
      configure_slot(2, off, 1'b0);
      configure_slot(3, make_slot(1'b1, 1'b1, 53'h1f_ffff_ffff_fff0, 32'hffff_fffc, 53'h1f_ffff_ffff_ff00,
                                  53'h1f_ffff_ff00_0000), 1'b0);
      size_lines = index_size_lines(base + 46'h6000);

      // Index values of every kind at triangles 0 to 15
      for (int k = 0; k < 16; k++) begin
        case (k)
          0, 1, 2, 3: value = -(k + 1);
          4: value = -5;
          5: value = 32'h8000_0000;
          6: value = 32'hffff_8000;
          default: value = k;
        endcase
        write_index(wide, 32'(k) + wide.triangle_offset, value);
        write_index(narrow, 32'(k) + narrow.triangle_offset, value);
      end

      // Descriptors: formats, levels and their edges
      for (int k = 7; k < 16; k++) begin
        case (k)
          7: begin write_descriptor(wide, k, 32'h40, 16'd0, FORMAT_2_STATE); write_descriptor(narrow, k, 32'h40, 16'd0, FORMAT_2_STATE); end
          8: begin write_descriptor(wide, k, 32'h40, 16'd12, FORMAT_4_STATE); write_descriptor(narrow, k, 32'h40, 16'd12, FORMAT_4_STATE); end
          9: begin write_descriptor(wide, k, 32'h40, 16'd13, FORMAT_2_STATE); write_descriptor(narrow, k, 32'h40, 16'd13, FORMAT_2_STATE); end
          10: begin write_descriptor(wide, k, 32'h40, 16'hffff, FORMAT_4_STATE); write_descriptor(narrow, k, 32'h40, 16'hffff, FORMAT_4_STATE); end
          11: begin write_descriptor(wide, k, 32'h40, 16'd3, 16'd0); write_descriptor(narrow, k, 32'h40, 16'd3, 16'd0); end
          12: begin write_descriptor(wide, k, 32'h40, 16'd3, 16'd3); write_descriptor(narrow, k, 32'h40, 16'd3, 16'd3); end
          13: begin write_descriptor(wide, k, 32'h40, 16'd3, 16'hffff); write_descriptor(narrow, k, 32'h40, 16'd3, 16'hffff); end
          14: begin write_descriptor(wide, k, 32'hffff_ffff, 16'd6, FORMAT_2_STATE); write_descriptor(narrow, k, 32'hffff_ffff, 16'd6, FORMAT_2_STATE); end
          default: begin write_descriptor(wide, k, 32'h0, 16'd1, FORMAT_4_STATE); write_descriptor(narrow, k, 32'h0, 16'd1, FORMAT_4_STATE); end
        endcase
      end
      for (int k = 0; k < 16; k++)
        for (int slot = 0; slot < 4; slot++)
          for (int port = 0; port < PORTS; port++)
            request(port, slot, 32'(k), MICRO_BITS'($urandom()));
      wait_lookups("special indices and descriptors", 8000);

      // A disabled slot reads no memory
      requests_before = fabric_requests;
      for (int k = 0; k < 200; k++)
        request(k % 2, 2, $urandom(), MICRO_BITS'($urandom()));
      wait_lookups("disabled slot", 4000);
      if (fabric_requests != requests_before)
        fail("a disabled slot's lookups requested memory");

      // Both ports on one bank, lookups that end at level 0 and level 1, responses piling up
      line = base + 46'h5000;
      while (line_bank(line) != 3'd5)
        line++;
      desc_line = base + 46'h1000;
      while (line_bank(desc_line) != 3'd5)
        desc_line++;
      for (int w = 0; w < 32; w++) begin
        if (w % 4 == 3) begin
          value = 32'(desc_line - (base + 46'h1000)) * 16 + 32'(w % 16);
          write_descriptor(wide, value, $urandom(), 16'($urandom_range(3)), 16'($urandom_range(65535, 3)));
        end else begin
          value = -$urandom_range(4, 1);
        end
        write_bytes({line, 7'd0} + 53'(4 * w), 64'(value), 4);
      end
      for (int n = 0; n < 64; n++)
        request(n % 2, 0, word_triangle(wide, line, n % 32), 0);
      wait_lookups("one-bank warm-up", 4000);
      for (int n = 0; n < 800; n++) begin
        request(0, 0, word_triangle(wide, line, $urandom_range(31)), 0);
        request(1, 0, word_triangle(wide, line, $urandom_range(31)), 0);
      end
      wait_lookups("both ports on one bank", 20000);

      // The same with misses and slow fills in the way
      fill_delay_min = 40;
      fill_delay_max = 120;
      for (int n = 0; n < 300; n++) begin
        request(0, 0, word_triangle(wide, line, $urandom_range(31)), 0);
        request(1, $urandom_range(1), $urandom_range(4095), MICRO_BITS'($urandom()));
      end
      wait_lookups("one bank with misses", 20000);

      index_sizes(size_lines);
    endtask

    // One line per bank whose 32-bit words hold two special 16-bit indices (-1 and -2, or -3 and -4) and read as a
    // 32-bit index that is negative but not special. A 16-bit slot answers 0 to 3 at the four halves of two words,
    // where a 32-bit read would answer 3 at each, and a 32-bit slot answers 3, where a 16-bit read would give 0 or 2.
    static function automatic lines_t index_size_lines(logic [LINE_BITS-1:0] region);
      lines_t lines;
      for (int b = 0; b < BANKS; b++) begin
        lines[b] = region + LINE_BITS'(16 * b);
        while (line_bank(lines[b]) != 3'(b))
          lines[b]++;
        for (int w = 0; w < 32; w++)
          write_bytes({lines[b], 7'd0} + 53'(4 * w), (w % 2 == 0) ? 64'hfffe_ffff : 64'hfffc_fffd, 4);
      end
      return lines;
    endfunction

    // Index size of every slot in every bank's shadow copy
    // Each slot reads the lines in both sizes, so that every copy is seen at 0 and at 1.
    static task automatic index_sizes(lines_t lines);
      slot_t sized [SLOTS];
      int port;

      for (int size = 0; size < 2; size++) begin
        for (int s = 0; s < SLOTS; s++) begin
          sized[s] = make_slot(1'b1, 1'(size), {lines[0] & ~LINE_BITS'(32'hffff), 7'd0} | 53'(s), $urandom(),
                               random_address(), random_address());
          post_slot(s, sized[s], 1'b0);
        end
        wait_registers($sformatf("slots with index size %0d", size), 20000);
        port = 0;
        for (int b = 0; b < BANKS; b++)
          for (int s = 0; s < SLOTS; s++)
            for (int w = 0; w < 4; w++)
              for (int half = 0; half < 2 - size; half++) begin
                request(port, s, triangle_at(sized[s], {lines[b], 7'd0} + 53'(4 * (w + 8 * s) + 2 * half)),
                        MICRO_BITS'($urandom()));
                port = 1 - port;
              end
        wait_lookups($sformatf("index size %0d in every bank", size), 8000);
      end
    endtask

    static task automatic run_commit();
      slot_t old_slot;
      slot_t new_slot;
      slot_t other;
      logic [31:0] value;
      logic [31:0] data;
      int requests_before;
      logic [7:0] address;

      // Two complete sets of tables for slot 0, so that most lookups tell them apart
      old_slot = make_slot(1'b1, 1'b1, random_address(), $urandom(), 53'h1_0000_0000, random_address());
      new_slot = make_slot(1'b1, 1'b0, random_address(), $urandom(), 53'h2_4000_0000, random_address());
      new_slot.triangle_offset = old_slot.triangle_offset;
      old_slot.two_state = 1'($urandom_range(1));
      new_slot.two_state = !old_slot.two_state;
      populate(old_slot, 512, 128, 4096);
      populate(new_slot, 512, 128, 4096);
      other = random_slot(1'b1);
      populate(other, 512, 128, 4096);
      configure_slot(0, old_slot, 1'b0);
      configure_slot(1, other, 1'b0);
      fill_delay_min = 10;
      fill_delay_max = 90;

      // Rewriting a slot in two halves while lookups flow
      request_stall_percent[0] = 10;
      request_stall_percent[1] = 10;
      for (int pass = 0; pass < 4; pass++) begin
        for (int n = 0; n < 300; n++) begin
          request(0, 0, $urandom_range(511), MICRO_BITS'($urandom()));
          request(1, $urandom_range(1), $urandom_range(511), MICRO_BITS'($urandom()));
        end
        tick(60);
        post_write(slot_address(0, 4), new_slot.desc_base[31:0], 4'hf, 2'd3, 1'b0);
        tick(40);
        post_write(slot_address(0, 5), 32'(new_slot.desc_base[52:32]), 4'hf, 2'd3, 1'b0);
        post_write(slot_address(0, 0), new_slot.index_base[31:0], 4'hf, 2'd3, 1'b0);
        tick(30);
        post_write(slot_address(0, 1), 32'(new_slot.index_base[52:32]), 4'hf, 2'd3, 1'b0);
        post_write(slot_address(0, 6), new_slot.data_base[31:0], 4'hf, 2'd3, 1'b0);
        post_write(slot_address(0, 7), 32'(new_slot.data_base[52:32]), 4'hf, 2'd3, 1'b0);
        if (pass == 2) begin
          fabric_ready_percent = 0;
          for (int n = 0; n < 4; n++)
            request(n % 2, 0, 32'h0030_0000 + 32'(64 * n), MICRO_BITS'($urandom()));
        end
        tick(40);
        post_write(slot_address(0, 3), control_word(new_slot, pass == 3), 4'hf, 2'd3, 1'b0);
        if (pass == 2) begin
          tick(150);
          if (writes_done == writes_posted)
            fail("a commit finished while a lookup of its slot could not reach memory");
          fabric_ready_percent = 100;
        end
        wait_registers("commit in mid-traffic", 20000);
        wait_lookups("commit in mid-traffic", 40000);
        {old_slot, new_slot} = {new_slot, old_slot};
      end
      request_stall_percent[0] = 0;
      request_stall_percent[1] = 0;

      // Flush after a rebuild of the tables, through another slot's CONTROL
      for (int n = 0; n < 200; n++)
        request(n % 2, 0, $urandom_range(63), MICRO_BITS'(n));
      wait_lookups("before the rebuild", 8000);
      populate(old_slot, 64, 128, 4096);
      for (int k = 0; k < 4096; k++)
        write_byte(old_slot.data_base + 53'(k), 8'($urandom()));
      configure_slot(2, other, 1'b1);
      requests_before = fabric_requests;
      for (int n = 0; n < 200; n++)
        request(n % 2, 0, $urandom_range(63), MICRO_BITS'(n));
      wait_lookups("after the rebuild and flush", 8000);
      if (fabric_requests == requests_before)
        fail("lookups after a flush found their lines still valid");

      // Flush in mid-traffic with the tables unchanged
      for (int n = 0; n < 400; n++) begin
        request(0, 0, $urandom_range(511), MICRO_BITS'($urandom()));
        request(1, 1, $urandom_range(511), MICRO_BITS'($urandom()));
      end
      tick(150);
      post_write(slot_address(1, 3), control_word(other, 1'b1), 4'hf, 2'd3, 1'b0);
      wait_registers("flush in mid-traffic", 20000);
      wait_lookups("flush in mid-traffic", 20000);

      // A read and a write to one register together: the write goes first
      for (int n = 0; n < 20; n++) begin
        address = slot_address($urandom_range(3), 4 + $urandom_range(3));
        value = $urandom();
        post_write(address, value, 4'hf, 2'd2, 1'b0);
        post_read(address, 2'd2);
        wait_registers("read and write together", 4000);
      end

      // Strobes, unused bits, unmapped addresses and address bits 1:0
      axi_delay_percent = 40;
      for (int n = 0; n < 200; n++) begin
        address = 8'($urandom());
        if (!is_control(address) && $urandom_range(1))
          post_write(address, $urandom(), 4'($urandom()), 2'($urandom_range(3)), 1'b0);
        post_read(8'($urandom()), 2'($urandom_range(3)));
      end
      wait_registers("register sweep", 20000);
      for (int n = 0; n < 64; n++) begin
        read_register(8'(4 * n), data);
        if (n >= 32 && data != 0)
          fail($sformatf("unmapped address 0x%02h reads 0x%08h", 4 * n, data));
      end
      axi_delay_percent = 0;
    endtask

    static task automatic run_chain();
      slot_t slot;
      logic [LINE_BITS-1:0] base;
      logic [LINE_BITS-1:0] line;
      logic [31:0] index;
      int per_bank [8];
      logic [LINE_BITS-1:0] lines [3][8][8];
      request_t chained [2][64];

      // Index, descriptor and state lines sorted by bank
      base = LINE_BITS'({$urandom(), $urandom()}) & ~LINE_BITS'(32'hffff);
      slot = make_slot(1'b1, 1'b1, {base, 7'd0}, 0, {base + 46'h4000, 7'd0}, {base + 46'h8000, 7'd0});
      configure_slot(0, slot, 1'b0);
      for (int level = 0; level < 3; level++) begin
        for (int b = 0; b < 8; b++)
          per_bank[b] = 0;
        for (int j = 0; j < 256; j++) begin
          line = base + LINE_BITS'(level) * 46'h4000 + LINE_BITS'(j);
          if (per_bank[line_bank(line)] < 8) begin
            lines[level][line_bank(line)][per_bank[line_bank(line)]] = line;
            per_bank[line_bank(line)]++;
          end
        end
      end

      // Lookups that return into bank 5 at every level, and lookups that bounce between banks 5 and 6
      for (int n = 0; n < 64; n++) begin
        for (int kind = 0; kind < 2; kind++) begin
          int first;
          int second;
          logic [31:0] value;
          logic [MICRO_BITS-1:0] micro;
          first = (kind == 0 || n % 2 == 0) ? 5 : 6;
          second = (kind == 0) ? 5 : (first == 5 ? 6 : 5);
          index = 32'(lines[0][first][n % 8] - base) * 32 + 32'(n / 8 + 8 * kind);
          value = 32'(lines[1][second][n % 8] - (base + 46'h4000)) * 16 + 32'(n / 8 + 8 * kind);
          write_index(slot, index, value);
          micro = MICRO_BITS'($urandom());
          aim_descriptor(slot, value, {lines[2][first][n % 8], 7'd0} + 53'(n), 16'($urandom_range(12)),
                         $urandom_range(1) ? FORMAT_4_STATE : FORMAT_2_STATE, micro);
          chained[kind][n] = '{2'd0, index, micro};
        end
      end

      // Half of them warm, then all of them at full rate with slow fills
      for (int n = 0; n < 32; n++)
        for (int kind = 0; kind < 2; kind++)
          push_request(kind, chained[kind][n]);
      wait_lookups("chain warm-up", 8000);
      fill_delay_min = 20;
      fill_delay_max = 100;
      for (int n = 0; n < 900; n++) begin
        push_request(0, chained[0][$urandom_range(63)]);
        push_request(1, chained[$urandom_range(1)][$urandom_range(63)]);
      end
      wait_lookups("lookups chained back into one bank", 40000);

      // Back-to-back hits into bank 3 while its fills arrive
      fill_delay_min = 3;
      fill_delay_max = 30;
      for (int j = 0; j < 4; j++)
        for (int w = 0; w < 32; w += 8)
          request(j % 2, 0, special_triangle(slot, lines[0][3][j], w), 0);
      wait_lookups("bank 3 warm-up", 4000);
      for (int n = 0; n < 1200; n++)
        for (int port = 0; port < PORTS; port++) begin
          if ($urandom_range(9) == 0)
            line = lines[0][3][4 + $urandom_range(3)] + LINE_BITS'($urandom_range(7) << 20);
          else
            line = lines[0][3][$urandom_range(3)];
          if (line_bank(line) != 3'd3)
            fail("chain run built a line outside bank 3");
          request(port, 0, special_triangle(slot, line, $urandom_range(31)), 0);
        end
      wait_lookups("back-to-back grants into bank 3 with fills", 40000);

      held_level2(base + 46'hc000);
    endtask

    // Level-2 accesses held up at their destination, for each source bank
    // While mem_req_ready is low, bank b + 4 cannot fetch the sector that every state byte sits in, so its pool fills
    // up and bank b's level-2 accesses back up into its output queue. Bank b's descriptors keep hitting meanwhile,
    // and the top must stop granting them once that queue is full.
    static task automatic held_level2(logic [LINE_BITS-1:0] region);
      logic [LINE_BITS-1:0] hold_region;
      logic [LINE_BITS-1:0] index_line;
      logic [LINE_BITS-1:0] desc_line;
      logic [LINE_BITS-1:0] state_line;
      logic [31:0] held [16];
      int index_bank;
      int state_bank;

      for (int b = 0; b < BANKS; b++) begin
        index_bank = (b + 1) % BANKS;
        state_bank = (b + 4) % BANKS;
        hold_region = region + (LINE_BITS'(b) << 11);
        index_line = region_line(hold_region, 1, index_bank);
        desc_line = region_line(hold_region, 2, b);
        state_line = region_line(hold_region, 3, state_bank);
        if (line_bank(index_line) != 3'(index_bank) || line_bank(desc_line) != 3'(b) || line_bank(state_line) != 3'(state_bank))
          fail("held level-2 lines outside their banks");
        aim_slots(index_line, desc_line, state_line, 46'd8);
        for (int n = 0; n < 16; n++)
          held[n] = aim_lookup(n, {state_line, 7'd0} + 53'($urandom_range(31)));

        // Warm-up
        for (int n = 0; n < 16; n++)
          request(n % 2, WARM_SLOT, held[n], 0);
        wait_lookups("held level-2 warm-up", 4000);

        // Sector requests held
        fabric_ready_percent = 0;
        for (int n = 0; n < 48; n++)
          request(n % 2, AIMED_SLOT, held[n % 16], 0);
        tick(200);
        fabric_ready_percent = 100;
        wait_lookups($sformatf("level-2 accesses of bank %0d held up at bank %0d", b, state_bank), 4000);
      end
    endtask

    static task automatic run_core_reset();
      slot_t slot;
      slot_t next;
      logic [31:0] data;
      int taken;
      int withdrawn;

      for (int s = 0; s < SLOTS; s++) begin
        slot = random_slot(s % 2);
        populate(slot, 1024, 256, 8192);
        configure_slot(s, slot, 1'b0);
      end

      // Reset in mid-traffic with misses outstanding, fills offered during and after it
      fill_delay_min = 100;
      fill_delay_max = 300;
      stale_fill_in_reset = 1'b1;
      stale_fill_after_reset = 1'b1;
      request_stall_percent[0] = 10;
      random_lookups(400, 1024);
      while (fabric_outstanding < 6)
        @(clock_rise);
      tick($urandom_range(20));
      taken = stale_fills_taken;
      withdrawn = stale_fills_withdrawn;
      core_reset_request = 1'b1;
      @(clock_rise);
      request_queue_0.delete();
      request_queue_1.delete();
      first_triangle = $urandom();
      pulse_resets(1'b1, 1'b0, 20, 0, 0);
      request(1, 3, $urandom(), 0);
      post_read(slot_address(2, 4), 2'd3);
      tick(4);
      stale_fill_in_reset = 1'b0;
      stale_fill_after_reset = 1'b0;
      wait_lookups("first lookups after the core reset", 400);
      wait_registers("first reads after the core reset", 400);
      while (stale_fills_taken == taken && stale_fills_withdrawn == withdrawn)
        @(clock_rise);

      // New misses reuse the entries of the dropped ones
      fill_delay_min = 2;
      fill_delay_max = 60;
      for (int s = 0; s < SLOTS; s++) begin
        slot = random_slot(s % 2);
        populate(slot, 1024, 256, 8192);
        configure_slot(s, slot, 1'b0);
      end
      random_lookups(400, 1024);
      wait_lookups("lookups after the core reset", 40000);

      // A commit waiting on a lookup that cannot reach memory, ended by a core reset
      next = random_slot(1'b0);
      populate(next, 1024, 256, 8192);
      fabric_ready_percent = 0;
      for (int w = 0; w < 8; w++)
        if (w != 3)
          post_write(slot_address(0, w), register_word(next, w), 4'hf, 2'd3, 1'b0);
      wait_registers("staging before the waiting commit", 4000);
      for (int n = 0; n < 8; n++)
        request(n % 2, 0, 32'h0010_0000 + 32'(n * 64), MICRO_BITS'($urandom()));
      tick(30);
      post_write(slot_address(0, 3), control_word(next, 1'b0), 4'hf, 2'd2, 1'b1);
      tick(60);
      if (writes_done == writes_posted)
        fail("a commit finished while a lookup of its slot could not reach memory");
      first_triangle = $urandom();
      pulse_resets(1'b1, 1'b0, 16, 0, 0);
      fabric_ready_percent = 100;
      request(1, 1, $urandom(), 0);
      post_read(slot_address(1, 0), 2'd2);
      wait_registers("AXI after the core reset", 2000);
      wait_lookups("first lookups after the second core reset", 400);
      read_register(slot_address(0, 3), data);
      if (data != 0)
        fail($sformatf("CONTROL reads 0x%08h after the core reset", data));

      // Reset in each cycle of a fill's way into its bank, then misses that reuse the entries
      slot = random_slot(1'b1);
      populate(slot, 1024, 256, 8192);
      fill_delay_min = 2;
      fill_delay_max = 20;
      for (int offset = 0; offset < 14; offset++) begin
        configure_slot(0, slot, 1'b0);
        fill_hold = 1'b1;
        request(offset % 2, 0, 32'h0040_0000 + 32'(4096 * offset), MICRO_BITS'($urandom()));
        while (fabric_outstanding == 0)
          @(clock_rise);
        taken = fills_taken;
        fill_hold = 1'b0;
        while (fills_taken == taken)
          @(clock_rise);
        tick(offset);
        pulse_resets(1'b1, 1'b0, 16, 0, -1);
        configure_slot(0, slot, 1'b0);
        for (int n = 0; n < 24; n++)
          request(n % 2, 0, 32'h0040_0000 + 32'(4096 * offset) + 32'(n), MICRO_BITS'($urandom()));
        wait_lookups($sformatf("misses after a reset %0d cycles after a fill", offset), 4000);
      end
    endtask

    static task automatic run_axi_reset();
      slot_t old_slot;
      slot_t new_slot;
      logic [31:0] data;

      old_slot = random_slot(1'b1);
      new_slot = random_slot(1'b0);
      new_slot.two_state = !old_slot.two_state;
      populate(old_slot, 1024, 256, 8192);
      populate(new_slot, 1024, 256, 8192);
      configure_slot(0, old_slot, 1'b0);
      configure_slot(1, random_slot(1'b1), 1'b0);

      // Reset in mid-traffic with a commit waiting
      fill_delay_min = 10;
      fill_delay_max = 80;
      random_lookups(300, 1024);
      for (int w = 0; w < 8; w++)
        if (w != 3)
          post_write(slot_address(0, w), register_word(new_slot, w), 4'hf, 2'd3, 1'b0);
      wait_registers("staging before the AXI reset", 4000);
      fabric_ready_percent = 0;
      request(0, 0, 32'h0020_0000, MICRO_BITS'($urandom()));
      tick(20);
      post_write(slot_address(0, 3), control_word(new_slot, 1'b0), 4'hf, 2'd2, 1'b0);
      tick(60);
      if (writes_done == writes_posted)
        fail("a commit finished while a lookup of its slot could not reach memory");
      @(clock_rise);
      pulse_resets(1'b0, 1'b1, 0, 8, -1);

      // The commit is cancelled: the slot keeps its old values and no response follows
      uncertain_write.delete();
      commit_open[0] = 1'b0;
      post_read(slot_address(0, 4), 2'd2);
      post_read(slot_address(0, 3), 2'd2);
      fabric_ready_percent = 100;
      wait_registers("first reads after the AXI reset", 400);
      if (last_read_data != control_word(old_slot, 1'b0))
        fail($sformatf("CONTROL reads 0x%08h after the AXI reset cancelled its commit", last_read_data));
      wait_lookups("lookups held by the cancelled commit", 40000);

      // The staged values survive and commit later
      write_register(slot_address(0, 3), control_word(new_slot, 1'b0));
      random_lookups(200, 1024);
      wait_lookups("after the delayed commit", 20000);

      // AXI reset during reads and writes, idle lookups
      for (int n = 0; n < 6; n++) begin
        align_to_axi();
        tick(n);
        post_write(slot_address(2, 2), $urandom(), 4'hf, 2'($urandom_range(3)), 1'b0);
        post_read(slot_address(2, 2), 2'($urandom_range(3)));
        tick(n);
        pulse_resets(1'b0, 1'b1, 0, 8 + n % 2, -1);
        read_register(slot_address(2, 2), data);
        write_register(slot_address(2, 2), 32'h5a5a_0000 + 32'(n));
        read_register(slot_address(2, 2), data);
        if (data != 32'h5a5a_0000 + 32'(n))
          fail("write after the AXI reset did not take");
      end
    endtask

    static function automatic logic [31:0] register_word(slot_t slot, int word);
      case (word)
        0: return slot.index_base[31:0];
        1: return 32'(slot.index_base[52:32]);
        2: return slot.triangle_offset;
        3: return control_word(slot, 1'b0);
        4: return slot.desc_base[31:0];
        5: return 32'(slot.desc_base[52:32]);
        6: return slot.data_base[31:0];
        default: return 32'(slot.data_base[52:32]);
      endcase
    endfunction

    static task automatic run_reset_min();
      slot_t old_slot;
      slot_t new_slot;
      slot_t side_slot;
      slot_t probe_slot;
      logic [31:0] data;
      int span;
      longint unsigned start;
      int requests_before;
      bit cleared;

      old_slot = random_slot(1'b1);
      new_slot = random_slot(1'b0);
      side_slot = random_slot(1'b1);
      probe_slot = random_slot(1'b0);
      populate(old_slot, 256, 64, 4096);
      populate(new_slot, 256, 64, 4096);
      populate(side_slot, 256, 64, 4096);
      populate(probe_slot, 64, 16, 256);
      first_triangle = 0;

      // Length of one commit through both clocks
      configure_slot(0, old_slot, 1'b0);
      for (int w = 0; w < 8; w++)
        if (w != 3)
          post_write(slot_address(0, w), register_word(new_slot, w), 4'hf, 2'd3, 1'b0);
      wait_registers("staging", 4000);
      align_to_axi();
      start = cycle;
      post_write(slot_address(0, 3), control_word(new_slot, 1'b0), 4'hf, 2'd2, 1'b0);
      wait_registers("commit", 4000);
      span = int'(cycle - start) + 2;
      if (span > 30)
        span = 30;
      $display("commit takes %0d cycles; resets start at offsets 0 to %0d", span - 2, span - 1);

      cleared = 1'b1;
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < span; offset++) begin
          bit core;
          bit axi;
          core = kind != 1;
          axi = kind != 0;

          // Known start: slot 0 old with new values staged, slot 1 traffic with misses, slot 2 a cached probe
          if (cleared) begin
            configure_slot(1, side_slot, 1'b0);
            configure_slot(2, probe_slot, 1'b0);
            lookup_alone(0, 2, first_triangle, 0);
          end
          configure_slot(0, old_slot, 1'b0);
          for (int w = 0; w < 8; w++)
            if (w != 3)
              post_write(slot_address(0, w), register_word(new_slot, w), 4'hf, 2'd3, 1'b0);
          wait_registers("staging", 4000);
          for (int n = 0; n < 12; n++)
            request(1, 1, $urandom_range(255), MICRO_BITS'($urandom()));

          // A commit and a read, and the resets at their minimum length from each cycle of them
          align_to_axi();
          post_write(slot_address(0, 3), control_word(new_slot, 1'b0), 4'hf, 2'd2, 1'b0);
          post_read(slot_address(1, 2), 2'd2);
          tick(offset);
          pulse_resets(core, axi, 16, 8, core ? 3 : 2);
          wait_lookups($sformatf("first lookup after reset kind %0d at offset %0d", kind, offset), 2000);
          wait_registers($sformatf("first read after reset kind %0d at offset %0d", kind, offset), 2000);

          // Settle what the cut commit did
          for (int w = 0; w < 8; w++)
            read_register(slot_address(0, w), data);
          if (uncertain_write.size() > 0 || commit_open[0])
            fail($sformatf("reset kind %0d at offset %0d left slot 0 neither committed nor cancelled", kind, offset));

          // A core reset clears every sector
          cleared = core;
          if (core) begin
            configure_slot(2, probe_slot, 1'b0);
            requests_before = fabric_requests;
            lookup_alone(0, 2, first_triangle, 0);
            if (fabric_requests == requests_before)
              fail("a lookup after the core reset hit a line cached before it");
          end
          for (int n = 0; n < 16; n++)
            request(n % 2, $urandom_range(1), $urandom_range(255), MICRO_BITS'($urandom()));
          wait_lookups($sformatf("lookups after reset kind %0d at offset %0d", kind, offset), 8000);
        end
    endtask

    // Two-state option
    // Triangles 0 to 15 of a slot give every kind of answer: 0 to 6 end at the index (-1 to -4, -5, the most negative
    // index and another negative one), 7 to 12 read state bytes of known value in both formats, and 13 to 15 end at
    // the descriptor (formats 0 and 3, level 13).
    static function automatic logic [1:0] path_state(int k);
      case (k)
        0, 1, 2, 3: return 2'(k);
        7, 12: return STATE_TRANSPARENT;
        8, 11: return STATE_OPAQUE;
        9: return STATE_UNKNOWN_TRANSPARENT;
        default: return STATE_UNKNOWN_OPAQUE;
      endcase
    endfunction

    static function automatic int path_accesses(int k);
      if (k < 7)
        return 1;
      return k < 13 ? 3 : 2;
    endfunction

    static task automatic write_paths(slot_t slot);
      logic [31:0] value;
      for (int k = 0; k < 16; k++) begin
        case (k)
          0, 1, 2, 3: value = -(k + 1);
          4: value = -5;
          5: value = slot.index_size ? 32'h8000_0000 : 32'hffff_8000;
          6: value = slot.index_size ? -32'd70000 : -32'd300;
          default: value = k;
        endcase
        write_index(slot, 32'(k) + slot.triangle_offset, value);
      end
      for (int k = 7; k < 13; k++) begin
        write_descriptor(slot, k, 32'(16 * k), 16'd0, (k < 11) ? FORMAT_4_STATE : FORMAT_2_STATE);
        write_byte(slot.data_base + 53'(16 * k), {6'($urandom()), path_state(k)});
      end
      write_descriptor(slot, 13, $urandom(), 16'd3, 16'd0);
      write_descriptor(slot, 14, $urandom(), 16'd1, 16'd3);
      write_descriptor(slot, 15, $urandom(), 16'd13, FORMAT_4_STATE);
      for (int k = 0; k < 16; k++) begin
        expect_model($sformatf("path %0d of a slot with %0d-bit indices", k, slot.index_size ? 32 : 16), slot, 32'(k),
                     MICRO_BITS'($urandom()), path_state(k), path_accesses(k));
        slot.enable = 1'b0;
        expect_model($sformatf("path %0d of a disabled slot", k), slot, 32'(k), MICRO_BITS'($urandom()),
                     STATE_UNKNOWN_OPAQUE, 0);
        slot.enable = 1'b1;
      end
    endtask

    static task automatic expect_control(int s, logic [31:0] value, string what);
      logic [31:0] data;
      read_register(slot_address(s, 3), data);
      if (data != value)
        fail($sformatf("CONTROL of slot %0d reads 0x%08h %s, expected 0x%08h", s, data, what, value));
    endtask

    static task automatic request_paths(int slot, int rounds);
      for (int n = 0; n < rounds; n++)
        for (int k = 0; k < 16; k++)
          for (int port = 0; port < PORTS; port++)
            request(port, slot, 32'(k), MICRO_BITS'($urandom()));
    endtask

    static task automatic run_two_state();
      logic [LINE_BITS-1:0] base;
      slot_t wide;
      slot_t narrow;
      slot_t off;
      slot_t plain;
      slot_t next;
      logic [31:0] data;
      int requests_before;
      int behind;

      // Reset value
      for (int s = 0; s < SLOTS; s++)
        expect_control(s, 32'd0, "after the power-on reset");

      // Slot 0 two-state with 32-bit indices, slot 1 two-state with 16-bit ones, slot 2 disabled and two-state, slot 3
      // four-state on slot 0's tables. Slot 3's eight first index words share one sector.
      base = LINE_BITS'({$urandom(), $urandom()});
      wide = make_slot(1'b1, 1'b1, {base, 7'd0} | 53'd1, $urandom() & ~32'd7, {base + 46'h1000, 7'd0} | 53'd3,
                       random_address(), 1'b1);
      narrow = make_slot(1'b1, 1'b0, {base + 46'h2000, 7'd0} | 53'd2, $urandom(), {base + 46'h3000, 7'd0},
                         random_address(), 1'b1);
      off = wide;
      off.enable = 1'b0;
      plain = wide;
      plain.two_state = 1'b0;
      write_paths(wide);
      write_paths(narrow);
      configure_slot(0, wide, 1'b0);
      configure_slot(1, narrow, 1'b0);
      configure_slot(2, off, 1'b0);
      configure_slot(3, plain, 1'b0);

      // Read-back, reserved bits ignored
      expect_control(0, 32'hb, "after 0xb");
      expect_control(1, 32'h9, "after 0x9");
      expect_control(2, 32'ha, "after 0xa");
      expect_control(3, 32'h3, "after 0x3");
      write_register(slot_address(0, 3), {28'($urandom()), 4'hb});
      expect_control(0, 32'hb, "after a write with reserved bits set");

      // Every kind of answer on both ports, first missing and then hitting
      for (int s = 0; s < SLOTS; s++)
        request_paths(s, 1);
      wait_lookups("every kind of answer, missing", 8000);
      for (int n = 0; n < 600; n++)
        for (int port = 0; port < PORTS; port++)
          request(port, $urandom_range(SLOTS - 1), $urandom_range(15), MICRO_BITS'($urandom()));
      wait_lookups("every kind of answer, mixed slots", 8000);

      // CONTROL writes with wstrb[0] = 0 keep the control bits and make no flush
      requests_before = fabric_requests;
      write_register(slot_address(0, 3), 32'hffff_ff04, 4'b1110);
      expect_control(0, 32'hb, "after a write of 0x04 with wstrb[0] = 0");
      post_write(slot_address(3, 3), 32'hffff_ffff, 4'b1110, 2'($urandom_range(3)), 1'b0);
      wait_registers("CONTROL written without wstrb[0]", 4000);
      expect_control(3, 32'h3, "after a write of 0xff with wstrb[0] = 0");
      request_paths(0, 1);
      request_paths(3, 1);
      wait_lookups("after CONTROL writes without wstrb[0]", 4000);
      if (fabric_requests != requests_before)
        fail("a CONTROL write with wstrb[0] = 0 flushed the cache");

      // Bit 3 written alone through wstrb[0]
      post_write(slot_address(1, 3), 32'h0000_0001, 4'b0001, 2'($urandom_range(3)), 1'b0);
      request_paths(1, 1);
      wait_registers("slot 1 made four-state", 4000);
      expect_control(1, 32'h1, "after 0x1 through wstrb[0] alone");
      request_paths(1, 1);
      wait_lookups("slot 1 four-state", 4000);
      write_register(slot_address(1, 3), 32'h5a5a_5a09, 4'b0001);
      expect_control(1, 32'h9, "after 0x09 through wstrb[0] alone");
      request_paths(1, 1);
      wait_lookups("slot 1 two-state again", 4000);

      // Flush with the bit set
      request_paths(3, 1);
      wait_lookups("slot 3 before its flush", 4000);
      plain.two_state = 1'b1;
      write_register(slot_address(3, 3), control_word(plain, 1'b1));
      expect_control(3, 32'hb, "after a flush with two_state");
      requests_before = fabric_requests;
      request_paths(3, 1);
      wait_lookups("slot 3 after its flush", 4000);
      if (fabric_requests == requests_before)
        fail("lookups after a flush with two_state found their lines still valid");

      // Flush with the bit cleared while every slot is in use
      plain.two_state = 1'b0;
      for (int n = 0; n < 300; n++)
        for (int port = 0; port < PORTS; port++)
          request(port, $urandom_range(SLOTS - 1), $urandom_range(15), MICRO_BITS'($urandom()));
      tick(100);
      write_register(slot_address(3, 3), control_word(plain, 1'b1));
      wait_lookups("flush of slot 3 in mid-traffic", 8000);
      expect_control(3, 32'h3, "after a flush without two_state");

      // A commit right behind the slot's last response on each port
      // After a flush, slot 3's lookups that end at an index of -3, -4 or a bad index all wait for one index sector,
      // and the fill answers them on both ports together. The commit is then pending, and it takes effect just after
      // the last of those responses has left: each must keep the old rule, and the lookups held behind the commit,
      // which read the same and other sectors, take the new one once the B response is in.
      fill_delay_min = 10;
      fill_delay_max = 40;
      for (int pass = 0; pass < 4; pass++) begin
        configure_slot(2, off, 1'b1);
        fill_hold = 1'b1;
        for (int n = 0; n < 8; n++)
          for (int port = 0; port < PORTS; port++)
            request(port, 3, 32'(2 + $urandom_range(4)), MICRO_BITS'($urandom()));
        wait_accepted($sformatf("lookups ahead of two-state commit %0d", pass), 4000);
        tick(30);
        if (fabric_outstanding != 1)
          fail($sformatf("two-state commit %0d: %0d sectors requested, expected slot 3's index sector", pass,
                         fabric_outstanding));

        next = plain;
        next.two_state = !plain.two_state;
        post_write(slot_address(3, 3), control_word(next, 1'b0), 4'hf, 2'($urandom_range(3)), 1'b0);
        tick(100);
        if (writes_done == writes_posted)
          fail($sformatf("two-state commit %0d finished while lookups of its slot waited for a fill", pass));
        for (int n = 0; n < 16; n++)
          for (int port = 0; port < PORTS; port++)
            request(port, 3, (n % 4 == 3) ? 32'(13 + $urandom_range(2)) : 32'(2 + $urandom_range(4)),
                    MICRO_BITS'($urandom()));
        fill_hold = 1'b0;
        wait_registers($sformatf("two-state commit %0d", pass), 4000);
        behind = queued_requests(0) + queued_requests(1) + int'(request_held[0]) + int'(request_held[1]);
        $display("two-state commit %0d: B response at cycle %0d, slot 3's last responses on the ports at %0d and %0d, %0d lookups behind it still to be taken",
                 pass, cycle, slot_response_at[0][3], slot_response_at[1][3], behind);
        if (behind == 0)
          fail($sformatf("two-state commit %0d: every lookup behind it was taken before its B response", pass));
        wait_lookups($sformatf("lookups behind two-state commit %0d", pass), 4000);
        plain = next;
      end
      expect_control(3, 32'h3, "after four two-state commits");

      // Core reset with the bit set in every slot: the first lookup finds slot 0 disabled and four-state
      configure_slot(3, wide, 1'b0);
      for (int s = 0; s < SLOTS; s++)
        expect_control(s, (s == 2) ? 32'ha : (s == 1) ? 32'h9 : 32'hb, "before the core reset");
      first_triangle = $urandom_range(15);
      pulse_resets(1'b1, 1'b0, 16, 0, 0);
      wait_lookups("first lookup after the core reset", 400);
      for (int s = 0; s < SLOTS; s++)
        expect_control(s, 32'd0, "after the core reset");
      request_paths(0, 1);
      wait_lookups("lookups after the core reset", 4000);

      // AXI reset keeps the bits
      configure_slot(0, wide, 1'b0);
      configure_slot(2, off, 1'b0);
      pulse_resets(1'b0, 1'b1, 0, 8, -1);
      expect_control(0, 32'hb, "after the AXI reset");
      expect_control(2, 32'ha, "after the AXI reset");
      request_paths(0, 1);
      request_paths(2, 1);
      wait_lookups("lookups after the AXI reset", 4000);

      // Random CONTROL words and strobes while every slot is in use
      configure_slot(1, narrow, 1'b0);
      configure_slot(3, plain, 1'b0);
      for (int n = 0; n < 40; n++) begin
        for (int k = 0; k < 24; k++)
          request(k % 2, $urandom_range(SLOTS - 1), $urandom_range(15), MICRO_BITS'($urandom()));
        data = $urandom();
        if ($urandom_range(3) != 0)
          data[2] = 1'b0;
        post_write(slot_address($urandom_range(SLOTS - 1), 3), data, 4'($urandom()), 2'($urandom_range(3)), 1'b0);
        tick($urandom_range(30));
      end
      wait_registers("random CONTROL writes", 20000);
      wait_lookups("random CONTROL writes", 20000);
      for (int s = 0; s < SLOTS; s++)
        read_register(slot_address(s, 3), data);
    endtask

    // Scan shift in mid-traffic, 30 times, then lookups to show that the block still answers
    static task automatic run_scan_shift();
      slot_t slot;
      int outstanding_at_shift = 0;

      // Slot 0, 16-bit indices, 128 triangles with valid descriptors
      slot = make_slot(1'b1, 1'b0, random_address(), $urandom_range(1 << 20), random_address(), random_address());
      for (int t = 0; t < 128; t++)
        write_index(slot, 32'(t) + slot.triangle_offset, $urandom_range(63));
      for (int d = 0; d < 64; d++)
        write_descriptor(slot, d, $urandom_range(8191), 16'($urandom_range(12)),
                         ($urandom_range(1) == 1) ? FORMAT_4_STATE : FORMAT_2_STATE);
      fill_delay_min = 5;
      fill_delay_max = 40;

      for (int repetition = 0; repetition < 30; repetition++) begin
        configure_slot(0, slot, 1'b0);
        for (int n = 0; n < 60; n++)
          for (int port = 0; port < PORTS; port++)
            request(port, 0, $urandom_range(127), MICRO_BITS'($urandom()));
        tick($urandom_range(120, 20));
        if (fabric_outstanding > 0)
          outstanding_at_shift++;
        request_queue_0.delete();
        request_queue_1.delete();

        // Shift, then both resets, which start under scan_en so that no port is unwatched after it
        scan_mode = 1'b1;
        tick(58);
        core_reset_request = 1'b1;
        axi_reset_request = 1'b1;
        tick(2);
        scan_mode = 1'b0;
        tick(16);
        core_reset_request = 1'b0;
        axi_reset_request = 1'b0;
        forget_cut_transactions();
        tick(12);
      end
      if (outstanding_at_shift < 20)
        fail($sformatf("misses were outstanding at only %0d of 30 shifts", outstanding_at_shift));

      // The block still answers after the last shift
      configure_slot(0, slot, 1'b0);
      for (int n = 0; n < 16; n++)
        for (int port = 0; port < PORTS; port++)
          request(port, 0, $urandom_range(127), MICRO_BITS'($urandom()));
      wait_lookups("lookups after the last shift", 4000);
      $display("scan shifts %0d, misses outstanding at %0d of them", 30, outstanding_at_shift);
    endtask

    // Run selection
    static task automatic run(string name);
      check_model();
      reset_registers();
      start_resets();

      case (name)
        "workload": run_workload(1'b0);
        "spread": run_workload(1'b1);
        "latency": begin watchdog_cycles = 30000; run_latency(); end
        "random": begin watchdog_cycles = 150000; run_random(); end
        "misses": begin watchdog_cycles = 120000; run_misses(); end
        "special": begin watchdog_cycles = 80000; run_special(); end
        "commit": begin watchdog_cycles = 150000; run_commit(); end
        "chain": begin watchdog_cycles = 120000; run_chain(); end
        "core_reset": begin watchdog_cycles = 80000; run_core_reset(); end
        "axi_reset": begin watchdog_cycles = 80000; run_axi_reset(); end
        "reset_min": begin watchdog_cycles = 250000; run_reset_min(); end
        "two_state": begin watchdog_cycles = 80000; run_two_state(); end
        "scan_shift": begin watchdog_cycles = 60000; run_scan_shift(); end
        default: fail($sformatf("unknown run %s", name));
      endcase

      wait_lookups("end of run", 40000);
      wait_registers("end of run", 4000);
      tick(20);
      if (fabric_outstanding != 0 || lookups_open() != 0)
        fail("requests still open at the end of the run");
      $display("responses %0d and %0d, sectors %0d, cycles %0d", response_count[0], response_count[1], fabric_requests,
               cycle);
      if (!failed)
        $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
