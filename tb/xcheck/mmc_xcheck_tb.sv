// Four-state check of the top: no handshake output is unknown once the resets have fallen
module mmc_xcheck_tb;

  localparam real PERIOD = 1.04167;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 300;
  localparam int LOOKUPS = 8;
  localparam int FILL_DELAY = 12;
  localparam int WATCHDOG = 4000;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic req0_valid = 1'b0;
  logic req0_ready;
  logic [71:0] req0_data = '0;
  logic req1_valid = 1'b0;
  logic req1_ready;
  logic [71:0] req1_data = '0;
  logic rsp0_valid;
  logic [15:0] rsp0_data;
  logic rsp1_valid;
  logic [15:0] rsp1_data;

  logic mem_req_valid;
  logic mem_req_ready = 1'b1;
  logic [55:0] mem_req_data;
  logic mem_fill_valid = 1'b0;
  logic mem_fill_ready;
  logic [7:0] mem_fill_id = '0;
  logic [255:0] mem_fill_data = '0;

  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [7:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [7:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  mmc dut (.*);

  // Clocks
  // axi_clk rises with every other rising edge of clk
  always begin
    #(PERIOD / 2.0);
    clk = 1'b1;
    axi_clk = !axi_clk;
    #(PERIOD / 2.0);
    clk = 1'b0;
  end

  // Handshake outputs
  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{"req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "mem_req_valid",
                                        "mem_fill_ready", "axil_awready", "axil_wready", "axil_bvalid", "axil_arready",
                                        "axil_rvalid"};
  logic [OUTPUTS-1:0] control;
  assign control = {axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready, mem_fill_ready, mem_req_valid,
                    rsp1_valid, rsp0_valid, req1_ready, req0_ready};

  bit checking = 1'b0;
  int samples = 0;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] == 0)
            first_unknown[i] = cycle;
          unknown[i]++;
        end
      end
    end
  end

  // Memory fabric
  // Every sector request is answered by a fill of zeros, FILL_DELAY cycles later.
  logic [7:0] pending_id [$];
  int pending_due [$];
  int fills = 0;

  always @(posedge clk) begin
    if (mem_fill_valid && mem_fill_ready) begin
      mem_fill_valid <= 1'b0;
      fills++;
    end
    if (mem_req_valid === 1'b1 && mem_req_ready) begin
      pending_id.push_back(mem_req_data[55:48]);
      pending_due.push_back(cycle + FILL_DELAY);
    end
    if ((!mem_fill_valid || mem_fill_ready) && pending_id.size() > 0 && pending_due[0] <= cycle) begin
      mem_fill_valid <= 1'b1;
      mem_fill_id <= pending_id.pop_front();
      void'(pending_due.pop_front());
    end
  end

  // Responses
  int responses = 0;

  always @(posedge clk) begin
    responses += int'(rsp0_valid === 1'b1) + int'(rsp1_valid === 1'b1);
  end

  // Every handshake input changes on a falling edge and every ready is seen there, so the
  // rising edge after a ready has been seen takes the transfer.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    do
      @(negedge axi_clk);
    while (!(axil_awready === 1'b1 && axil_wready === 1'b1));
    @(negedge axi_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    while (axil_bvalid !== 1'b1)
      @(negedge axi_clk);
    @(negedge axi_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address);
    @(negedge axi_clk);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do
      @(negedge axi_clk);
    while (axil_arready !== 1'b1);
    @(negedge axi_clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    while (axil_rvalid !== 1'b1)
      @(negedge axi_clk);
    @(negedge axi_clk);
    axil_rready = 1'b0;
  endtask

  // Request data is {tag, slot, triangle, micro}
  task automatic lookup(input int port, input logic [13:0] tag, input logic [1:0] slot, input logic [31:0] triangle);
    @(negedge clk);
    if (port == 0) begin
      req0_valid = 1'b1;
      req0_data = {tag, slot, triangle, 24'd5};
      while (req0_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      req0_valid = 1'b0;
    end else begin
      req1_valid = 1'b1;
      req1_data = {tag, slot, triangle, 24'd5};
      while (req1_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      req1_valid = 1'b0;
    end
  endtask

  task automatic wait_for_responses(input int count);
    repeat (WATCHDOG) begin
      if (responses >= count)
        return;
      @(negedge clk);
    end
    report($sformatf("%0d of %0d responses after %0d cycles", responses, count, WATCHDOG));
  endtask

  initial begin
    // Reset
    // Both pins fall a quarter period in, and are held longer than the specification's minimum for either clock.
    #(PERIOD / 4.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // Lookups on a disabled slot, answered without memory
    for (int i = 0; i < LOOKUPS; i++)
      lookup(i % 2, 14'(i), 2'd1, 32'(i * 37));
    wait_for_responses(LOOKUPS);

    // Lookups on slot 0, enabled with 32-bit indices, which miss and are filled from the fabric
    axi_write(8'h00, 32'h0001_0000);
    axi_write(8'h10, 32'h0002_0000);
    axi_write(8'h18, 32'h0003_0000);
    axi_write(8'h0c, 32'h0000_0003);
    axi_read(8'h0c);
    for (int i = 0; i < LOOKUPS; i++)
      lookup(i % 2, 14'(100 + i), 2'd0, 32'(i * 1031));
    wait_for_responses(2 * LOOKUPS);
    repeat (IDLE_CYCLES / 3) @(negedge clk);
    report("");
  end

  // A handshake that never completes, as on an unknown ready, ends the run here
  initial begin
    #(PERIOD * (RESET_CYCLES + 2 * IDLE_CYCLES + 2 * WATCHDOG));
    report("the stimulus did not finish");
  end

  task automatic report(input string stuck);
    automatic int failed = 0;
    checking = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] > 0) begin
        $display("%s unknown in %0d of %0d cycles, first in cycle %0d", NAMES[i], unknown[i], samples, first_unknown[i]);
        failed++;
      end
    end
    $display("xcheck: %0d cycles sampled, %0d responses, %0d fills", samples, responses, fills);
    if (stuck != "")
      $display("XCHECK FAIL: %s", stuck);
    else if (failed == 0)
      $display("XCHECK PASS: %0d outputs known in every cycle", OUTPUTS);
    else
      $display("XCHECK FAIL: %0d outputs unknown", failed);
    $finish;
  endtask

endmodule
