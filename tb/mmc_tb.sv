// Self-checking top-level testbench of the micromap array block cache
module mmc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mmc_pkg::*;
  import mmc_model_pkg::*;
  import mmc_tb_pkg::*;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic req0_valid;
  logic req0_ready;
  logic [REQUEST_BITS-1:0] req0_data;
  logic req1_valid;
  logic req1_ready;
  logic [REQUEST_BITS-1:0] req1_data;
  logic rsp0_valid;
  logic [RESPONSE_BITS-1:0] rsp0_data;
  logic rsp1_valid;
  logic [RESPONSE_BITS-1:0] rsp1_data;

  logic mem_req_valid;
  logic mem_req_ready;
  logic [55:0] mem_req_data;
  logic mem_fill_valid;
  logic mem_fill_ready;
  logic [7:0] mem_fill_id;
  logic [255:0] mem_fill_data;

  logic axil_awvalid;
  logic axil_awready;
  logic [7:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [7:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  mmc dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(scan_mode ? 1'b0 : req0_valid),
    .req0_ready(req0_ready),
    .req0_data(scan_mode ? '0 : req0_data),
    .req1_valid(scan_mode ? 1'b0 : req1_valid),
    .req1_ready(req1_ready),
    .req1_data(scan_mode ? '0 : req1_data),
    .rsp0_valid(rsp0_valid),
    .rsp0_data(rsp0_data),
    .rsp1_valid(rsp1_valid),
    .rsp1_data(rsp1_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(scan_mode ? 1'b0 : mem_req_ready),
    .mem_req_data(mem_req_data),
    .mem_fill_valid(scan_mode ? 1'b0 : mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_id(scan_mode ? '0 : mem_fill_id),
    .mem_fill_data(scan_mode ? '0 : mem_fill_data),
    .axil_awvalid(scan_mode ? 1'b0 : axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(scan_mode ? '0 : axil_awaddr),
    .axil_wvalid(scan_mode ? 1'b0 : axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(scan_mode ? '0 : axil_wdata),
    .axil_wstrb(scan_mode ? '0 : axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(scan_mode ? 1'b0 : axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(scan_mode ? 1'b0 : axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(scan_mode ? '0 : axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(scan_mode ? 1'b0 : axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp)
  );

  mmc_tb_requester u_port0 (
    .clk(clk),
    .port(1'b0),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_data(req0_data),
    .rsp_valid(rsp0_valid),
    .rsp_data(rsp0_data)
  );

  mmc_tb_requester u_port1 (
    .clk(clk),
    .port(1'b1),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_data(req1_data),
    .rsp_valid(rsp1_valid),
    .rsp_data(rsp1_data)
  );

  mmc_tb_fabric u_fabric (
    .clk(clk),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_id(mem_fill_id),
    .mem_fill_data(mem_fill_data)
  );

  mmc_tb_axi u_axi (
    .axi_clk(axi_clk),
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
    .axil_rresp(axil_rresp)
  );

  // Clocks
  // Both clocks come from this one process, and the reset history is taken just before each
  // rising edge, so that every checker sees the same view of the edge it runs on.
  real period_ns;

  initial begin
    period_ns = 1.04167;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_in = '0;

    // Power-on reset
    // Both pins fall a quarter period after time 0, so that the synchronizers see a falling pin in every
    // simulator and from any start state, as a power-on reset does.
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // In scan shift both clocks rise together every 10 ns
    forever begin
      #(scan_mode ? 5.0 : period_ns / 2.0);
      cycle++;
      core_low_history = {core_low_history[6:0], !rst_n};
      core_low_edges = rst_n ? 0 : core_low_edges + 1;
      axi_edge = scan_mode || !axi_clk;
      if (axi_edge) begin
        axi_low_history = {axi_low_history[6:0], !axi_rst_n};
        axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
      end
      if (core_low_history[1] && !core_low_history[2]) begin
        drop_lookups();
        reset_registers();
        for (int s = 0; s < SLOTS; s++)
          commit_open[s] = 1'b0;
        core_reset_count++;
      end
      clk = 1'b1;
      axi_clk = scan_mode || !axi_clk;
      -> clock_rise;

      // Reset pins change at the falling edge, away from both clocks' rising edges
      #(scan_mode ? 5.0 : period_ns / 2.0);
      clk = 1'b0;
      if (scan_mode) begin
        axi_clk = 1'b0;
        scan_in = $urandom();
      end
      rst_n = !core_reset_request;
      axi_rst_n = !axi_reset_request;
    end
  end

  // Port rules during and after the resets
  longint unsigned ready_deadline = 0;
  bit [1:0] ready_seen = 2'b00;

  function automatic void check_known(logic value, string name);
    if ($isunknown(value))
      fail($sformatf("%s is unknown", name));
  endfunction

  function automatic void check_quiet(logic value, string name, string reset);
    if (value !== 1'b0)
      fail($sformatf("%s is not 0 during the %s reset (%0d core and %0d AXI edges have sampled their reset low)",
                     name, reset, core_low_edges, axi_low_edges));
  endfunction

  always @(posedge clk) begin
    if (cycle > 64'(watchdog_cycles))
      fail($sformatf("watchdog: run not finished in %0d cycles", watchdog_cycles));
    if (core_low_history[4] && axi_low_history[2])
      checks_on = 1'b1;

    if (checks_on && !scan_mode) begin
      check_known(req0_ready, "req0_ready");
      check_known(req1_ready, "req1_ready");
      check_known(rsp0_valid, "rsp0_valid");
      check_known(rsp1_valid, "rsp1_valid");
      check_known(mem_req_valid, "mem_req_valid");
      check_known(mem_fill_ready, "mem_fill_ready");
      check_known(axil_awready, "axil_awready");
      check_known(axil_wready, "axil_wready");
      check_known(axil_bvalid, "axil_bvalid");
      check_known(axil_arready, "axil_arready");
      check_known(axil_rvalid, "axil_rvalid");
      if (rsp0_valid === 1'b1 && $isunknown(rsp0_data))
        fail("rsp0_data is unknown while valid");
      if (rsp1_valid === 1'b1 && $isunknown(rsp1_data))
        fail("rsp1_data is unknown while valid");
      if (mem_req_valid === 1'b1 && $isunknown(mem_req_data))
        fail("mem_req_data is unknown while valid");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        fail("axil_bresp is unknown while valid");
      if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata}))
        fail("axil_rresp or axil_rdata is unknown while valid");

      if (core_quiet()) begin
        check_quiet(req0_ready, "req0_ready", "core");
        check_quiet(req1_ready, "req1_ready", "core");
        check_quiet(rsp0_valid, "rsp0_valid", "core");
        check_quiet(rsp1_valid, "rsp1_valid", "core");
        check_quiet(mem_req_valid, "mem_req_valid", "core");
        check_quiet(mem_fill_ready, "mem_fill_ready", "core");
      end
      if (axi_edge && core_quiet_at_axi()) begin
        check_quiet(axil_awready, "axil_awready", "core");
        check_quiet(axil_wready, "axil_wready", "core");
        check_quiet(axil_arready, "axil_arready", "core");
      end
      if (axi_edge && axi_quiet()) begin
        check_quiet(axil_awready, "axil_awready", "AXI");
        check_quiet(axil_wready, "axil_wready", "AXI");
        check_quiet(axil_bvalid, "axil_bvalid", "AXI");
        check_quiet(axil_arready, "axil_arready", "AXI");
        check_quiet(axil_rvalid, "axil_rvalid", "AXI");
      end

      // Ready within eight cycles of the reset's release
      if (core_low_history[1] && !core_low_history[0]) begin
        ready_deadline = cycle + 8;
        ready_seen = 2'b00;
      end
      if (ready_deadline != 0) begin
        if (core_low_history[0]) begin
          ready_deadline = 0;
        end else begin
          if (req0_ready === 1'b1)
            ready_seen[0] = 1'b1;
          if (req1_ready === 1'b1)
            ready_seen[1] = 1'b1;
          if (cycle == ready_deadline) begin
            if (ready_seen != 2'b11 && !commit_waiting())
              fail($sformatf("req_ready not high within 8 cycles of the core reset (ports seen %02b)", ready_seen));
            ready_deadline = 0;
          end
        end
      end
    end

    if (cycle % 1024 == 0)
      check_lookup_ages();
  end

  function automatic bit commit_waiting();
    for (int s = 0; s < SLOTS; s++)
      if (commit_open[s])
        return 1'b1;
    return 1'b0;
  endfunction

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    sequences::run(test_name);
  end

endmodule
