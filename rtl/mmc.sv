// Micromap array block cache, top level.
// Two request ports are admitted and translated at the centre of the spine into level-0 accesses for a crossbar of
// ten sources and eight banks. Each bank sends its next accesses back into the crossbar and its finished lookups to a
// merge per port, and its misses go to the memory fabric at the east edge, which returns fills along the spine.
// The slot registers sit in the core domain behind an AXI4-Lite slave on axi_clk.
module mmc
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // Request port 0
  input  logic req0_valid,
  output logic req0_ready,
  input  logic [71:0] req0_data,

  // Request port 1
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [71:0] req1_data,

  // Responses
  output logic rsp0_valid,
  output logic [15:0] rsp0_data,
  output logic rsp1_valid,
  output logic [15:0] rsp1_data,

  // Memory fabric
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic [55:0] mem_req_data,
  input  logic mem_fill_valid,
  output logic mem_fill_ready,
  input  logic [7:0] mem_fill_id,
  input  logic [255:0] mem_fill_data,

  // AXI4-Lite slave on axi_clk
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [7:0] axil_awaddr,
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  input  logic [7:0] axil_araddr,
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp
);

  localparam int SOURCES = PORTS + BANKS;

  // Resets
  logic bank_reset_n;
  logic core_alive;
  logic core_reset;
  logic axi_alive;
  logic axi_core_reset;

  mmc_reset_control u_reset (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .bank_reset_n(bank_reset_n),
    .core_alive(core_alive),
    .core_reset(core_reset),
    .axi_alive(axi_alive),
    .axi_core_reset(axi_core_reset)
  );

  // Assertion window
  // A shift loads every register whatever its enable, so the assertions stay off from the rise of scan_en until
  // the core reset that follows. Only assertions read shifted and checks_off, so synthesis removes them. The core
  // synchronizer is off the chains, so core_alive shows the pin's reset and not shifted data.
  logic shifted;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      shifted <= 1'b1;
    end else if (!core_alive) begin
      shifted <= 1'b0;
    end
  end

  assign checks_off = (scan_en !== 1'b0) || (shifted !== 1'b0);

  // Bank pins
  logic [BANKS-1:0] bank_acc_in_valid;
  logic [BANKS-1:0][95:0] bank_acc_in_data;
  logic [BANKS-1:0] bank_free_input;
  logic [BANKS-1:0][1:0] bank_free_level1;
  logic [BANKS-1:0][1:0] bank_free_level2;
  logic [BANKS-1:0][1:0] bank_free_response;
  logic [BANKS-1:0][1:0] bank_free_pool;
  logic [BANKS-1:0][1:0] bank_free_entry;
  logic [BANKS-1:0] bank_acc_out_valid;
  logic [BANKS-1:0][2:0] bank_acc_out_bank;
  logic [BANKS-1:0][95:0] bank_acc_out_data;
  logic [BANKS-1:0] bank_credit_level1;
  logic [BANKS-1:0] bank_credit_level2;
  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0][18:0] bank_rsp_data;
  logic [BANKS-1:0] bank_rsp_credit;
  logic [BANKS-1:0] bank_miss_valid;
  logic [BANKS-1:0][52:0] bank_miss_data;
  logic [BANKS-1:0] bank_miss_credit;
  logic [BANKS-1:0] bank_fill_valid;
  logic [BANKS-1:0][4:0] bank_fill_entry;
  logic [BANKS-1:0][255:0] bank_fill_data;
  logic [BANKS-1:0] bank_fill_credit;
  logic [BANKS-1:0][3:0] bank_scan_in;
  logic [BANKS-1:0][3:0] bank_scan_out;
  logic cfg_valid;
  logic [107:0] cfg_data;
  logic cfg_flush;

  // Slot registers and their AXI4-Lite slave
  logic axi_command_valid;
  logic command_valid;
  logic command_write;
  logic [7:2] command_address;
  logic [31:0] command_data;
  logic [3:0] command_strobe;
  logic command_done;
  logic [31:0] command_read_data;
  logic [PORTS-1:0] admit_valid;
  logic [PORTS-1:0][1:0] admit_slot;
  logic [PORTS-1:0] leave_valid;
  logic [PORTS-1:0][1:0] leave_slot;
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] slot_room;
  logic [SLOTS-1:0] older_waiting;
  logic [SLOTS-1:0] slot_enable;
  logic [SLOTS-1:0] slot_index_size;
  logic [SLOTS-1:0] slot_two_state;
  logic [SLOTS-1:0][ADDRESS_BITS-1:2] slot_index_base;
  logic [SLOTS-1:0][TRIANGLE_BITS-1:0] slot_triangle_offset;

  mmc_axi_slave u_axi (
    .axi_clk(axi_clk),
    .axi_alive(axi_alive),
    .core_reset(axi_core_reset),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .command_valid(axi_command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_strobe(command_strobe),
    .command_done(command_done),
    .command_read_data(command_read_data)
  );

  // The AXI reset can drop the command at any time, so the core domain reads it through a synchronizer. The
  // other command fields are stable from before the command rises until after the core has seen it fall.
  mmc_sync #(
    .STAGES(2)
  ) u_command_sync (
    .clk(clk),
    .d(axi_command_valid),
    .q(command_valid)
  );

  mmc_slot_registers u_slots (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_strobe(command_strobe),
    .command_done(command_done),
    .command_read_data(command_read_data),
    .older_waiting(older_waiting),
    .admit_valid(admit_valid),
    .admit_slot(admit_slot),
    .leave_valid(leave_valid),
    .leave_slot(leave_slot),
    .slot_held(slot_held),
    .slot_room(slot_room),
    .slot_enable(slot_enable),
    .slot_index_size(slot_index_size),
    .slot_two_state(slot_two_state),
    .slot_index_base(slot_index_base),
    .slot_triangle_offset(slot_triangle_offset),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  // No AXI command across a core release
  // The slave ends a command with SLVERR once it sees the core reset, and the minimum reset length lets the
  // command's fall pass both synchronizers before the slot registers leave reset.
  assert property (@(posedge clk) disable iff (checks_off) $fell(core_reset) |-> !command_valid);

  // Request ports and translation
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0][71:0] head_data;
  logic [PORTS-1:0] head_fresh;
  logic [PORTS-1:0] head_take;
  logic [PORTS-1:0][SLOTS-1:0] port_older_waiting;
  logic [SOURCES-1:0][BANKS-1:0] offer_index;
  logic [SOURCES-1:0][BANKS-1:0] offer_descriptor;
  logic [SOURCES-1:0][BANKS-1:0] offer_state;
  logic [SOURCES-1:0][95:0] offer_data;
  logic [SOURCES-1:0] offer_grant;
  logic [PORTS-1:0] answer_valid;
  logic [PORTS-1:0][REQUEST_TAG_BITS+1:0] answer_data;
  logic [PORTS-1:0] answer_take;

  mmc_request_port u_request0 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .core_alive(core_alive),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_data(req0_data),
    .slot_held(slot_held),
    .head_valid(head_valid[0]),
    .head_data(head_data[0]),
    .head_fresh(head_fresh[0]),
    .head_take(head_take[0]),
    .older_waiting(port_older_waiting[0])
  );

  mmc_request_port u_request1 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .core_alive(core_alive),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_data(req1_data),
    .slot_held(slot_held),
    .head_valid(head_valid[1]),
    .head_data(head_data[1]),
    .head_fresh(head_fresh[1]),
    .head_take(head_take[1]),
    .older_waiting(port_older_waiting[1])
  );

  mmc_translate #(
    .PORT(1'b0)
  ) u_translate0 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .head_valid(head_valid[0]),
    .head_data(head_data[0]),
    .head_fresh(head_fresh[0]),
    .head_take(head_take[0]),
    .slot_held(slot_held),
    .slot_room(slot_room),
    .slot_enable(slot_enable),
    .slot_index_size(slot_index_size),
    .slot_index_base(slot_index_base),
    .slot_triangle_offset(slot_triangle_offset),
    .admit_valid(admit_valid[0]),
    .admit_slot(admit_slot[0]),
    .offer_index(offer_index[0]),
    .offer_data(offer_data[0]),
    .offer_grant(offer_grant[0]),
    .answer_valid(answer_valid[0]),
    .answer_data(answer_data[0]),
    .answer_take(answer_take[0])
  );

  mmc_translate #(
    .PORT(1'b1)
  ) u_translate1 (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .head_valid(head_valid[1]),
    .head_data(head_data[1]),
    .head_fresh(head_fresh[1]),
    .head_take(head_take[1]),
    .slot_held(slot_held),
    .slot_room(slot_room),
    .slot_enable(slot_enable),
    .slot_index_size(slot_index_size),
    .slot_index_base(slot_index_base),
    .slot_triangle_offset(slot_triangle_offset),
    .admit_valid(admit_valid[1]),
    .admit_slot(admit_slot[1]),
    .offer_index(offer_index[1]),
    .offer_data(offer_data[1]),
    .offer_grant(offer_grant[1]),
    .answer_valid(answer_valid[1]),
    .answer_data(answer_data[1]),
    .answer_take(answer_take[1])
  );

  assign older_waiting = port_older_waiting[0] | port_older_waiting[1];

  // Translation offers only level-0 accesses, and a bank source only level-1 and level-2 ones
  for (genvar p = 0; p < PORTS; p++) begin : g_port_offer
    assign offer_descriptor[p] = '0;
    assign offer_state[p] = '0;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_offer
    assign offer_index[PORTS + b] = '0;
  end

  // Crossbar
  logic [BANKS-1:0] room;
  logic [BANKS-1:0][SOURCES-1:0] grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_source
    mmc_hold_queue u_hold (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .acc_out_valid(bank_acc_out_valid[b]),
      .acc_out_bank(bank_acc_out_bank[b]),
      .acc_out_data(bank_acc_out_data[b]),
      .acc_out_credit_level1(bank_credit_level1[b]),
      .acc_out_credit_level2(bank_credit_level2[b]),
      .room(room),
      .offer_descriptor(offer_descriptor[PORTS + b]),
      .offer_state(offer_state[PORTS + b]),
      .offer_data(offer_data[PORTS + b]),
      .offer_grant(offer_grant[PORTS + b])
    );
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_destination
    logic [SOURCES-1:0] request_index;
    logic [SOURCES-1:0] request_descriptor;
    logic [SOURCES-1:0] request_state;

    for (genvar s = 0; s < SOURCES; s++) begin : g_request
      assign request_index[s] = offer_index[s][k];
      assign request_descriptor[s] = offer_descriptor[s][k];
      assign request_state[s] = offer_state[s][k];
    end

    mmc_xbar_port #(
      .SOURCES(SOURCES)
    ) u_port (
      .clk(clk),
      .reset(core_reset),
      .request_index(request_index),
      .request_descriptor(request_descriptor),
      .request_state(request_state),
      .data(offer_data),
      .grant(grant[k]),
      .room(room[k]),
      .acc_in_valid(bank_acc_in_valid[k]),
      .acc_in_data(bank_acc_in_data[k]),
      .acc_in_free_input(bank_free_input[k]),
      .acc_in_free_level1(bank_free_level1[k]),
      .acc_in_free_level2(bank_free_level2[k]),
      .acc_in_free_response(bank_free_response[k]),
      .acc_in_free_pool(bank_free_pool[k]),
      .acc_in_free_entry(bank_free_entry[k])
    );
  end

  // Only the destination that a source names can grant it, so an or of all ports' grants is enough.
  always_comb begin
    offer_grant = '0;
    for (int k = 0; k < BANKS; k++) begin
      offer_grant = offer_grant | grant[k];
    end
  end

  // Responses
  logic [BANKS-1:0][PORTS-1:0] merge_ready;
  logic [BANKS-1:0][17:0] merge_data;
  logic [BANKS-1:0] merge_take;
  logic [PORTS-1:0][BANKS-1:0] port_ready;
  logic [PORTS-1:0][BANKS-1:0] port_take;

  for (genvar b = 0; b < BANKS; b++) begin : g_merge
    mmc_merge_queue u_queue (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .rsp_valid(bank_rsp_valid[b]),
      .rsp_data(bank_rsp_data[b]),
      .rsp_credit(bank_rsp_credit[b]),
      .head_ready(merge_ready[b]),
      .head_data(merge_data[b]),
      .head_take(merge_take[b])
    );

    assign port_ready[0][b] = merge_ready[b][0];
    assign port_ready[1][b] = merge_ready[b][1];
    assign merge_take[b] = port_take[0][b] || port_take[1][b];
  end

  mmc_response_merge u_response0 (
    .clk(clk),
    .reset(core_reset),
    .core_alive(core_alive),
    .bank_ready(port_ready[0]),
    .bank_data(merge_data),
    .bank_take(port_take[0]),
    .answer_valid(answer_valid[0]),
    .answer_data(answer_data[0]),
    .answer_take(answer_take[0]),
    .slot_two_state(slot_two_state),
    .rsp_valid(rsp0_valid),
    .rsp_data(rsp0_data),
    .leave_valid(leave_valid[0]),
    .leave_slot(leave_slot[0])
  );

  mmc_response_merge u_response1 (
    .clk(clk),
    .reset(core_reset),
    .core_alive(core_alive),
    .bank_ready(port_ready[1]),
    .bank_data(merge_data),
    .bank_take(port_take[1]),
    .answer_valid(answer_valid[1]),
    .answer_data(answer_data[1]),
    .answer_take(answer_take[1]),
    .slot_two_state(slot_two_state),
    .rsp_valid(rsp1_valid),
    .rsp_data(rsp1_data),
    .leave_valid(leave_valid[1]),
    .leave_slot(leave_slot[1])
  );

  // Memory fabric
  mmc_miss_arbiter u_miss (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .core_alive(core_alive),
    .miss_valid(bank_miss_valid),
    .miss_data(bank_miss_data),
    .miss_credit(bank_miss_credit),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data)
  );

  mmc_fill_distributor u_fill (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .core_alive(core_alive),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_id(mem_fill_id),
    .mem_fill_data(mem_fill_data),
    .fill_valid(bank_fill_valid),
    .fill_entry(bank_fill_entry),
    .fill_data(bank_fill_data),
    .fill_credit(bank_fill_credit)
  );

  // Scan chains through bank pairs
  for (genvar b = 0; b < BANKS / 2; b++) begin : g_scan
    assign bank_scan_in[b] = scan_in[4*b +: 4];
    assign bank_scan_in[b + BANKS / 2] = bank_scan_out[b];
    assign scan_out[4*b +: 4] = bank_scan_out[b + BANKS / 2];
  end

  assign scan_out[19:16] = '0;

  // Banks
  mmc_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0]),
    .acc_in_valid(bank_acc_in_valid[0]),
    .acc_in_data(bank_acc_in_data[0]),
    .acc_in_free_input(bank_free_input[0]),
    .acc_in_free_level1(bank_free_level1[0]),
    .acc_in_free_level2(bank_free_level2[0]),
    .acc_in_free_response(bank_free_response[0]),
    .acc_in_free_pool(bank_free_pool[0]),
    .acc_in_free_entry(bank_free_entry[0]),
    .acc_out_valid(bank_acc_out_valid[0]),
    .acc_out_bank(bank_acc_out_bank[0]),
    .acc_out_data(bank_acc_out_data[0]),
    .acc_out_credit_level1(bank_credit_level1[0]),
    .acc_out_credit_level2(bank_credit_level2[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_data(bank_rsp_data[0]),
    .rsp_credit(bank_rsp_credit[0]),
    .miss_valid(bank_miss_valid[0]),
    .miss_data(bank_miss_data[0]),
    .miss_credit(bank_miss_credit[0]),
    .fill_valid(bank_fill_valid[0]),
    .fill_entry(bank_fill_entry[0]),
    .fill_data(bank_fill_data[0]),
    .fill_credit(bank_fill_credit[0]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  mmc_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1]),
    .acc_in_valid(bank_acc_in_valid[1]),
    .acc_in_data(bank_acc_in_data[1]),
    .acc_in_free_input(bank_free_input[1]),
    .acc_in_free_level1(bank_free_level1[1]),
    .acc_in_free_level2(bank_free_level2[1]),
    .acc_in_free_response(bank_free_response[1]),
    .acc_in_free_pool(bank_free_pool[1]),
    .acc_in_free_entry(bank_free_entry[1]),
    .acc_out_valid(bank_acc_out_valid[1]),
    .acc_out_bank(bank_acc_out_bank[1]),
    .acc_out_data(bank_acc_out_data[1]),
    .acc_out_credit_level1(bank_credit_level1[1]),
    .acc_out_credit_level2(bank_credit_level2[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_data(bank_rsp_data[1]),
    .rsp_credit(bank_rsp_credit[1]),
    .miss_valid(bank_miss_valid[1]),
    .miss_data(bank_miss_data[1]),
    .miss_credit(bank_miss_credit[1]),
    .fill_valid(bank_fill_valid[1]),
    .fill_entry(bank_fill_entry[1]),
    .fill_data(bank_fill_data[1]),
    .fill_credit(bank_fill_credit[1]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  mmc_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2]),
    .acc_in_valid(bank_acc_in_valid[2]),
    .acc_in_data(bank_acc_in_data[2]),
    .acc_in_free_input(bank_free_input[2]),
    .acc_in_free_level1(bank_free_level1[2]),
    .acc_in_free_level2(bank_free_level2[2]),
    .acc_in_free_response(bank_free_response[2]),
    .acc_in_free_pool(bank_free_pool[2]),
    .acc_in_free_entry(bank_free_entry[2]),
    .acc_out_valid(bank_acc_out_valid[2]),
    .acc_out_bank(bank_acc_out_bank[2]),
    .acc_out_data(bank_acc_out_data[2]),
    .acc_out_credit_level1(bank_credit_level1[2]),
    .acc_out_credit_level2(bank_credit_level2[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_data(bank_rsp_data[2]),
    .rsp_credit(bank_rsp_credit[2]),
    .miss_valid(bank_miss_valid[2]),
    .miss_data(bank_miss_data[2]),
    .miss_credit(bank_miss_credit[2]),
    .fill_valid(bank_fill_valid[2]),
    .fill_entry(bank_fill_entry[2]),
    .fill_data(bank_fill_data[2]),
    .fill_credit(bank_fill_credit[2]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  mmc_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3]),
    .acc_in_valid(bank_acc_in_valid[3]),
    .acc_in_data(bank_acc_in_data[3]),
    .acc_in_free_input(bank_free_input[3]),
    .acc_in_free_level1(bank_free_level1[3]),
    .acc_in_free_level2(bank_free_level2[3]),
    .acc_in_free_response(bank_free_response[3]),
    .acc_in_free_pool(bank_free_pool[3]),
    .acc_in_free_entry(bank_free_entry[3]),
    .acc_out_valid(bank_acc_out_valid[3]),
    .acc_out_bank(bank_acc_out_bank[3]),
    .acc_out_data(bank_acc_out_data[3]),
    .acc_out_credit_level1(bank_credit_level1[3]),
    .acc_out_credit_level2(bank_credit_level2[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_data(bank_rsp_data[3]),
    .rsp_credit(bank_rsp_credit[3]),
    .miss_valid(bank_miss_valid[3]),
    .miss_data(bank_miss_data[3]),
    .miss_credit(bank_miss_credit[3]),
    .fill_valid(bank_fill_valid[3]),
    .fill_entry(bank_fill_entry[3]),
    .fill_data(bank_fill_data[3]),
    .fill_credit(bank_fill_credit[3]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  mmc_bank u_bank4 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[4]),
    .scan_out(bank_scan_out[4]),
    .acc_in_valid(bank_acc_in_valid[4]),
    .acc_in_data(bank_acc_in_data[4]),
    .acc_in_free_input(bank_free_input[4]),
    .acc_in_free_level1(bank_free_level1[4]),
    .acc_in_free_level2(bank_free_level2[4]),
    .acc_in_free_response(bank_free_response[4]),
    .acc_in_free_pool(bank_free_pool[4]),
    .acc_in_free_entry(bank_free_entry[4]),
    .acc_out_valid(bank_acc_out_valid[4]),
    .acc_out_bank(bank_acc_out_bank[4]),
    .acc_out_data(bank_acc_out_data[4]),
    .acc_out_credit_level1(bank_credit_level1[4]),
    .acc_out_credit_level2(bank_credit_level2[4]),
    .rsp_valid(bank_rsp_valid[4]),
    .rsp_data(bank_rsp_data[4]),
    .rsp_credit(bank_rsp_credit[4]),
    .miss_valid(bank_miss_valid[4]),
    .miss_data(bank_miss_data[4]),
    .miss_credit(bank_miss_credit[4]),
    .fill_valid(bank_fill_valid[4]),
    .fill_entry(bank_fill_entry[4]),
    .fill_data(bank_fill_data[4]),
    .fill_credit(bank_fill_credit[4]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  mmc_bank u_bank5 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[5]),
    .scan_out(bank_scan_out[5]),
    .acc_in_valid(bank_acc_in_valid[5]),
    .acc_in_data(bank_acc_in_data[5]),
    .acc_in_free_input(bank_free_input[5]),
    .acc_in_free_level1(bank_free_level1[5]),
    .acc_in_free_level2(bank_free_level2[5]),
    .acc_in_free_response(bank_free_response[5]),
    .acc_in_free_pool(bank_free_pool[5]),
    .acc_in_free_entry(bank_free_entry[5]),
    .acc_out_valid(bank_acc_out_valid[5]),
    .acc_out_bank(bank_acc_out_bank[5]),
    .acc_out_data(bank_acc_out_data[5]),
    .acc_out_credit_level1(bank_credit_level1[5]),
    .acc_out_credit_level2(bank_credit_level2[5]),
    .rsp_valid(bank_rsp_valid[5]),
    .rsp_data(bank_rsp_data[5]),
    .rsp_credit(bank_rsp_credit[5]),
    .miss_valid(bank_miss_valid[5]),
    .miss_data(bank_miss_data[5]),
    .miss_credit(bank_miss_credit[5]),
    .fill_valid(bank_fill_valid[5]),
    .fill_entry(bank_fill_entry[5]),
    .fill_data(bank_fill_data[5]),
    .fill_credit(bank_fill_credit[5]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  mmc_bank u_bank6 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[6]),
    .scan_out(bank_scan_out[6]),
    .acc_in_valid(bank_acc_in_valid[6]),
    .acc_in_data(bank_acc_in_data[6]),
    .acc_in_free_input(bank_free_input[6]),
    .acc_in_free_level1(bank_free_level1[6]),
    .acc_in_free_level2(bank_free_level2[6]),
    .acc_in_free_response(bank_free_response[6]),
    .acc_in_free_pool(bank_free_pool[6]),
    .acc_in_free_entry(bank_free_entry[6]),
    .acc_out_valid(bank_acc_out_valid[6]),
    .acc_out_bank(bank_acc_out_bank[6]),
    .acc_out_data(bank_acc_out_data[6]),
    .acc_out_credit_level1(bank_credit_level1[6]),
    .acc_out_credit_level2(bank_credit_level2[6]),
    .rsp_valid(bank_rsp_valid[6]),
    .rsp_data(bank_rsp_data[6]),
    .rsp_credit(bank_rsp_credit[6]),
    .miss_valid(bank_miss_valid[6]),
    .miss_data(bank_miss_data[6]),
    .miss_credit(bank_miss_credit[6]),
    .fill_valid(bank_fill_valid[6]),
    .fill_entry(bank_fill_entry[6]),
    .fill_data(bank_fill_data[6]),
    .fill_credit(bank_fill_credit[6]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

  mmc_bank u_bank7 (
    .clk(clk),
    .rst_n(bank_reset_n),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[7]),
    .scan_out(bank_scan_out[7]),
    .acc_in_valid(bank_acc_in_valid[7]),
    .acc_in_data(bank_acc_in_data[7]),
    .acc_in_free_input(bank_free_input[7]),
    .acc_in_free_level1(bank_free_level1[7]),
    .acc_in_free_level2(bank_free_level2[7]),
    .acc_in_free_response(bank_free_response[7]),
    .acc_in_free_pool(bank_free_pool[7]),
    .acc_in_free_entry(bank_free_entry[7]),
    .acc_out_valid(bank_acc_out_valid[7]),
    .acc_out_bank(bank_acc_out_bank[7]),
    .acc_out_data(bank_acc_out_data[7]),
    .acc_out_credit_level1(bank_credit_level1[7]),
    .acc_out_credit_level2(bank_credit_level2[7]),
    .rsp_valid(bank_rsp_valid[7]),
    .rsp_data(bank_rsp_data[7]),
    .rsp_credit(bank_rsp_credit[7]),
    .miss_valid(bank_miss_valid[7]),
    .miss_data(bank_miss_data[7]),
    .miss_credit(bank_miss_credit[7]),
    .fill_valid(bank_fill_valid[7]),
    .fill_entry(bank_fill_entry[7]),
    .fill_data(bank_fill_data[7]),
    .fill_credit(bank_fill_credit[7]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_flush(cfg_flush)
  );

endmodule
