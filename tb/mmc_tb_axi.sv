// AXI4-Lite master for the slot registers, with its response checks
module mmc_tb_axi
  import mmc_pkg::*;
  import mmc_model_pkg::*;
  import mmc_tb_pkg::*;
(
  input  logic axi_clk,
  output logic axil_awvalid,
  input  logic axil_awready,
  output logic [7:0] axil_awaddr,
  output logic axil_wvalid,
  input  logic axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0] axil_wstrb,
  input  logic axil_bvalid,
  output logic axil_bready,
  input  logic [1:0] axil_bresp,
  output logic axil_arvalid,
  input  logic axil_arready,
  output logic [7:0] axil_araddr,
  input  logic axil_rvalid,
  output logic axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0] axil_rresp
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  axi_command_t write_command;
  bit write_active = 1'b0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  int address_wait = 0;
  int data_wait = 0;
  int write_reset_count = 0;
  bit write_pending_b = 1'b0;
  logic [1:0] held_bresp;

  axi_command_t read_command;
  bit read_active = 1'b0;
  bit read_address_done = 1'b0;
  int read_address_wait = 0;
  int read_reset_count = 0;
  logic [31:0] read_snapshot;
  bit read_pending_r = 1'b0;
  logic [33:0] held_read;
  bit slave_write_open = 1'b0;
  bit slave_read_open = 1'b0;
  longint unsigned write_taken_at = 0;
  longint unsigned read_taken_at = 0;
  longint unsigned write_seen_at = 0;
  longint unsigned read_seen_at = 0;
  longint unsigned core_seen_at = 0;

  initial begin
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
  end

  // Model state with one write applied, for reads that race a write
  function automatic logic [31:0] read_with(logic [7:0] read_address, open_write_t write);
    logic [31:0] saved_words [SLOTS][8];
    slot_t saved_slots [SLOTS];
    logic [31:0] value;
    saved_words = staged_word;
    saved_slots = committed;
    register_write(write.address, write.data, write.strobe);
    value = register_read(read_address);
    staged_word = saved_words;
    committed = saved_slots;
    return value;
  endfunction

  function automatic bit same_word(logic [7:0] first, logic [7:0] second);
    if (first[7] || second[7])
      return 1'b0;
    return first[6:2] == second[6:2];
  endfunction

  function automatic void settle_uncertain(logic [7:0] address, logic [31:0] data);
    logic [31:0] without;
    logic [31:0] with_write;
    for (int k = uncertain_write.size() - 1; k >= 0; k--) begin
      if (!same_word(uncertain_write[k].address, address))
        continue;
      without = register_read(address);
      with_write = read_with(address, uncertain_write[k]);
      if (without == with_write)
        continue;
      if (data == with_write)
        register_write(uncertain_write[k].address, uncertain_write[k].data, uncertain_write[k].strobe);
      if (is_control(address))
        commit_open[address[6:5]] = 1'b0;
      uncertain_write.delete(k);
    end
  endfunction

  // The slave serves one transaction at a time, so a read returns the value at its address handshake
  function automatic bit read_allowed(logic [7:0] address, logic [31:0] data);
    if (data == read_snapshot)
      return 1'b1;
    foreach (uncertain_write[k])
      if (same_word(uncertain_write[k].address, address) && data == read_with(address, uncertain_write[k]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void finish_write(logic [1:0] response);
    bit overlapped;
    open_write_t write;
    overlapped = write_reset_count != core_reset_count || core_quiet() || core_low_history[0];
    write = '{write_command.address, write_command.data, write_command.strobe};
    if (write_command.expect_error && response != SLVERR)
      fail($sformatf("write to 0x%02h: response %0d, expected SLVERR after the core reset", write_command.address, response));
    if (overlapped) begin
      if (response != OKAY && response != SLVERR)
        fail($sformatf("write to 0x%02h across a core reset: response %0d", write_command.address, response));
      if (response == OKAY)
        uncertain_write.push_back(write);
    end else begin
      if (response != OKAY)
        fail($sformatf("write to 0x%02h: response %0d, expected OKAY", write_command.address, response));
      register_write(write_command.address, write_command.data, write_command.strobe);
      if (is_control(write_command.address))
        commit_open[write_command.address[6:5]] = 1'b0;
    end
    writes_done++;
  endfunction

  function automatic void finish_read(logic [31:0] data, logic [1:0] response);
    bit overlapped;
    overlapped = read_reset_count != core_reset_count || core_quiet() || core_low_history[0];
    last_read_data = data;
    if (overlapped && response == SLVERR) begin
      if (data != 32'd0)
        fail($sformatf("read of 0x%02h ended with SLVERR and data 0x%08h", read_command.address, data));
    end else begin
      if (response != OKAY)
        fail($sformatf("read of 0x%02h: response %0d, expected OKAY", read_command.address, response));
      if (!read_allowed(read_command.address, data))
        fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", read_command.address, data,
                       read_snapshot));
      settle_uncertain(read_command.address, data);
    end
    reads_done++;
  endfunction

  function automatic int short_wait();
    return ($urandom_range(99) < 32'(axi_delay_percent)) ? int'($urandom_range(3, 1)) : 0;
  endfunction

  // Slave-side rules: a write takes AW and W together, a read only when no write can be taken,
  // and one transaction at a time from its address handshake to its response handshake.
  // The slave's readies are registered, so a write counts as pending only once it was shown at the edge before.
  bit write_shown_before = 1'b0;

  function automatic void check_handshakes(bit address_taken, bit data_taken, bit read_taken);
    if (address_taken != data_taken)
      fail("awready and wready did not take the write in the same cycle");
    if (read_taken && axil_awvalid && axil_wvalid && write_shown_before)
      fail("a read was taken while a write could be taken");
    if ((address_taken || read_taken) && (slave_write_open || slave_read_open))
      fail("a transaction was taken before the previous one's response handshake");
    if (address_taken && read_taken)
      fail("a write and a read were taken in the same cycle");
  endfunction

  // A transaction taken by the time the slave sees a core reset ends with SLVERR, unless its response was out
  function automatic void check_core_reset_response(longint unsigned taken_at, longint unsigned seen_at,
                                                    logic [1:0] response, string what);
    if (core_seen_at != 0 && taken_at <= core_seen_at && seen_at > core_seen_at && response != SLVERR)
      fail($sformatf("%s taken before the core reset answered %0d, expected SLVERR", what, response));
  endfunction

  always @(posedge axi_clk) begin
    if (core_low_history[4] && !core_low_history[6])
      core_seen_at = cycle;

    // Handshakes seen at the edge that first samples the AXI reset still count
    if (!axi_low_history[1] && !scan_mode) begin
      bit address_taken;
      bit data_taken;
      bit read_taken;

      // Write response
      if (checks_on && !axi_quiet()) begin
        if (write_pending_b && (axil_bvalid !== 1'b1 || axil_bresp !== held_bresp))
          fail("bvalid or bresp changed before bready");
        if (axil_bvalid === 1'b1) begin
          if (!write_active || !address_done || !data_done)
            fail("write response with no write accepted");
          if (!write_pending_b)
            write_seen_at = cycle;
          if (axil_bready) begin
            check_core_reset_response(write_taken_at, write_seen_at, axil_bresp,
                                      $sformatf("write to 0x%02h", write_command.address));
            finish_write(axil_bresp);
            write_active = 1'b0;
            slave_write_open = 1'b0;
            write_pending_b = 1'b0;
          end else begin
            write_pending_b = 1'b1;
            held_bresp = axil_bresp;
          end
        end else begin
          write_pending_b = 1'b0;
        end
      end

      // Read data
      if (checks_on && !axi_quiet()) begin
        if (read_pending_r && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== held_read))
          fail("rvalid, rresp or rdata changed before rready");
        if (axil_rvalid === 1'b1) begin
          if (!read_active || !read_address_done)
            fail("read data with no read accepted");
          if (!read_pending_r)
            read_seen_at = cycle;
          if (axil_rready) begin
            check_core_reset_response(read_taken_at, read_seen_at, axil_rresp,
                                      $sformatf("read of 0x%02h", read_command.address));
            finish_read(axil_rdata, axil_rresp);
            read_active = 1'b0;
            slave_read_open = 1'b0;
            read_pending_r = 1'b0;
          end else begin
            read_pending_r = 1'b1;
            held_read = {axil_rresp, axil_rdata};
          end
        end else begin
          read_pending_r = 1'b0;
        end
      end

      // Address handshakes
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken = axil_wvalid && axil_wready === 1'b1;
      read_taken = axil_arvalid && axil_arready === 1'b1;
      if (checks_on)
        check_handshakes(address_taken, data_taken, read_taken);
      write_shown_before = axil_awvalid && axil_wvalid;
      if (address_taken)
        address_done = 1'b1;
      if (data_taken)
        data_done = 1'b1;
      if (write_active && address_done && data_done && !slave_write_open && (address_taken || data_taken)) begin
        slave_write_open = 1'b1;
        write_taken_at = cycle;
      end
      if (read_taken) begin
        read_address_done = 1'b1;
        slave_read_open = 1'b1;
        read_taken_at = cycle;
        read_snapshot = register_read(read_command.address);
      end
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      if (read_address_wait > 0)
        read_address_wait--;

      // Next transactions, none while the AXI reset is sampled
      if (!axi_low_history[0] && !write_active && write_queue.size() > 0) begin
        write_command = write_queue.pop_front();
        write_active = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        write_reset_count = core_reset_count;
        if (is_control(write_command.address)) begin
          commit_next[write_command.address[6:5]] = commit_preview(write_command.address, write_command.data,
                                                                   write_command.strobe);
          commit_open[write_command.address[6:5]] = 1'b1;
        end
        case (write_command.order)
          2'd0: begin address_wait = 0; data_wait = short_wait() + 1; end
          2'd1: begin address_wait = short_wait() + 1; data_wait = 0; end
          2'd2: begin address_wait = 0; data_wait = 0; end
          default: begin address_wait = short_wait(); data_wait = short_wait(); end
        endcase
      end
      if (!axi_low_history[0] && !read_active && read_queue.size() > 0) begin
        read_command = read_queue.pop_front();
        read_active = 1'b1;
        read_address_done = 1'b0;
        read_reset_count = core_reset_count;
        read_address_wait = (read_command.order == 2'd2) ? 0 : short_wait();
      end

      axil_awvalid <= write_active && !address_done && address_wait == 0;
      axil_awaddr <= write_command.address;
      axil_wvalid <= write_active && !data_done && data_wait == 0;
      axil_wdata <= write_command.data;
      axil_wstrb <= write_command.strobe;
      axil_bready <= $urandom_range(99) >= 32'(axi_delay_percent);
      axil_arvalid <= read_active && !read_address_done && read_address_wait == 0;
      axil_araddr <= read_command.address;
      axil_rready <= $urandom_range(99) >= 32'(axi_delay_percent);
    end

    // AXI reset drops the transactions in progress
    if (axi_low_history[0]) begin
      if (write_active && address_done && data_done)
        uncertain_write.push_back('{write_command.address, write_command.data, write_command.strobe});
      else if (write_active && is_control(write_command.address))
        commit_open[write_command.address[6:5]] = 1'b0;
      write_active = 1'b0;
      read_active = 1'b0;
      write_pending_b = 1'b0;
      read_pending_r = 1'b0;
      slave_write_open = 1'b0;
      slave_read_open = 1'b0;
      write_shown_before = 1'b0;
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_bready <= 1'b0;
      axil_arvalid <= 1'b0;
      axil_rready <= 1'b0;
    end
  end

endmodule
