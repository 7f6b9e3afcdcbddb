// Memory-fabric model: takes sector requests and returns fills from the model's memory
module mmc_tb_fabric
  import mmc_pkg::*;
  import mmc_model_pkg::*;
  import mmc_tb_pkg::*;
(
  input  logic clk,
  input  logic mem_req_valid,
  output logic mem_req_ready,
  input  logic [55:0] mem_req_data,
  output logic mem_fill_valid,
  input  logic mem_fill_ready,
  output logic [7:0] mem_fill_id,
  output logic [255:0] mem_fill_data
);

  typedef struct packed {
    logic [7:0] id;
    logic [SECTOR_ADDRESS_BITS-1:0] sector;
    logic [63:0] due;
  } outstanding_t;

  outstanding_t outstanding [$];
  logic [7:0] dropped_ids [$];
  bit offering = 1'b0;
  bit offering_genuine = 1'b0;
  logic [SECTOR_ADDRESS_BITS-1:0] offered_sector = '0;
  int stale_left = 0;
  bit previous_stalled = 1'b0;
  logic [55:0] previous_data = '0;

  initial begin
    mem_req_ready = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_id = '0;
    mem_fill_data = '0;
  end

  function automatic logic [255:0] noise();
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = $urandom();
    return data;
  endfunction

  function automatic void check_request(logic [55:0] data);
    logic [2:0] bank;
    logic [4:0] entry;
    logic [SECTOR_ADDRESS_BITS-1:0] sector;
    bank = data[55:53];
    entry = data[52:48];
    sector = data[47:0];
    if (bank != bank_of({sector, 5'd0}))
      fail($sformatf("sector request 0x%012h names bank %0d, its address hashes to bank %0d",
                     sector, bank, bank_of({sector, 5'd0})));
    if (int'(entry) >= MISS_ENTRIES)
      fail($sformatf("sector request names entry %0d of %0d", entry, MISS_ENTRIES));
    if (!sector_need.exists(64'(sector)))
      fail($sformatf("sector request 0x%012h that no lookup in flight reads", sector));
    if (offering && offering_genuine && (mem_fill_id == data[55:48] || offered_sector == sector))
      fail($sformatf("sector request 0x%012h with id %02h while the fill of id %02h is on offer",
                     sector, data[55:48], mem_fill_id));
    foreach (outstanding[k]) begin
      if (outstanding[k].id == data[55:48])
        fail($sformatf("sector request reuses id {bank %0d, entry %0d} while its fill is outstanding", bank, entry));
      if (outstanding[k].sector == sector)
        fail($sformatf("sector 0x%012h requested again while the first request is outstanding", sector));
    end
  endfunction

  // While fills are held, only the sectors named in fill_pass are offered
  function automatic void offer_genuine();
    int pick;
    int pass;
    int named;
    pick = -1;
    pass = -1;
    foreach (outstanding[k]) begin
      named = -1;
      foreach (fill_pass[p])
        if (fill_pass[p] == outstanding[k].sector)
          named = p;
      if (fill_hold && named < 0)
        continue;
      if (outstanding[k].due <= cycle && (pick < 0 || (!fill_in_order && $urandom_range(1) == 1))) begin
        pick = k;
        pass = named;
      end
    end
    if (pick < 0)
      return;
    if (pass >= 0)
      fill_pass.delete(pass);
    offering = 1'b1;
    offering_genuine = 1'b1;
    mem_fill_id <= outstanding[pick].id;
    mem_fill_data <= read_sector(outstanding[pick].sector);
    offered_sector = outstanding[pick].sector;
    outstanding.delete(pick);
  endfunction

  function automatic void offer_foreign(logic [7:0] id, int cycles);
    stale_left = cycles;
    offering = 1'b1;
    offering_genuine = 1'b0;
    mem_fill_id <= id;
    mem_fill_data <= noise();
  endfunction

  function automatic logic [7:0] stale_id();
    if (dropped_ids.size() > 0)
      return dropped_ids[$urandom_range(dropped_ids.size() - 1)];
    return 8'($urandom());
  endfunction

  always @(posedge clk) begin
    // Request channel
    if (checks_on && !scan_mode && !core_quiet() && previous_stalled)
      if (mem_req_valid !== 1'b1 || mem_req_data !== previous_data)
        fail("mem_req_valid or mem_req_data changed before mem_req_ready");
    if (mem_req_valid === 1'b1 && mem_req_ready && !scan_mode && !core_quiet()) begin
      check_request(mem_req_data);
      sector_requested_at[64'(mem_req_data[47:0])] = cycle;
      sector_request_id[64'(mem_req_data[47:0])] = mem_req_data[55:48];
      outstanding.push_back('{mem_req_data[55:48], mem_req_data[47:0],
                              cycle + 64'($urandom_range(fill_delay_max, fill_delay_min))});
      fabric_requests++;
    end
    previous_stalled = (mem_req_valid === 1'b1) && !mem_req_ready && !scan_mode && !core_quiet();
    previous_data = mem_req_data;

    // Fill channel
    if (offering && !scan_mode && mem_fill_ready === 1'b1) begin
      if (core_quiet())
        fail("fill accepted during the core reset");
      if (offering_genuine) begin
        fills_taken++;
        fill_taken_at[64'(offered_sector)] = cycle;
      end
      else
        stale_fills_taken++;
      offering = 1'b0;
    end

    // Core reset drops every request and withdraws the fill on offer
    if (core_reset_begins()) begin
      dropped_ids.delete();
      foreach (outstanding[k])
        dropped_ids.push_back(outstanding[k].id);
      if (offering && offering_genuine)
        dropped_ids.push_back(mem_fill_id);
      outstanding.delete();
      offering = 1'b0;
      if (stale_fill_in_reset)
        offer_foreign(stale_id(), 0);
    end

    // A stale fill stays on offer into the first cycle after the reset, and another follows for a while
    if (core_low_history[2] && !core_low_history[1]) begin
      if (offering && !offering_genuine)
        offering = 1'b0;
      if (stale_fill_after_reset)
        offer_foreign(stale_id(), 24);
    end else if (offering && !offering_genuine && stale_left > 0) begin
      stale_left--;
      if (stale_left == 0) begin
        offering = 1'b0;
        stale_fills_withdrawn++;
      end
    end

    // Next fill
    if (!offering && !core_low_history[0] && !core_quiet()) begin
      if (foreign_fill_queue.size() > 0)
        offer_foreign(foreign_fill_queue.pop_front(), 200);
      else if (!fill_hold || fill_pass.size() > 0)
        offer_genuine();
    end

    mem_fill_valid <= offering;
    mem_req_ready <= ($urandom_range(99) < 32'(fabric_ready_percent));
    fabric_outstanding = outstanding.size() + ((offering && offering_genuine) ? 1 : 0);
    fabric_fill_offering = offering ? 1 : 0;
  end

endmodule
