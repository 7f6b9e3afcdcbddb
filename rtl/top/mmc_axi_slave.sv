// AXI4-Lite slave of the slot registers, in the axi_clk domain.
// It takes one transaction at a time, a write when both address and data are valid, else a read, and hands it to
// the core domain as a command level, answering when the core's done level rises. The command and the done level
// are held until the other side has answered, so the handshake needs no phase of the clocks. The core reset
// arrives through a synchronizer on axi_clk. From the first edge that reads it the slave takes nothing until the
// core is out of reset, and ends a transaction that it has taken with SLVERR.
module mmc_axi_slave (
  input  logic axi_clk,
  input  logic axi_alive,
  input  logic core_reset,

  // AXI4-Lite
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
  output logic [1:0] axil_rresp,

  // Commands to the core domain
  output logic command_valid,
  output logic command_write,
  output logic [7:2] command_address,
  output logic [31:0] command_data,
  output logic [3:0] command_strobe,
  input  logic command_done,
  input  logic [31:0] command_read_data
);

  logic reset;
  logic write_ready_flop;
  logic read_ready_flop;
  logic bvalid_flop;
  logic rvalid_flop;
  logic slave_error;
  logic command_flop;
  logic release_wait;
  logic write_fire;
  logic read_fire;
  logic command_end;
  logic write_end;
  logic read_end;
  logic command_next;
  logic release_next;
  logic bvalid_next;
  logic rvalid_next;
  logic busy_next;

  assign reset = !axi_alive;

  // Handshakes
  // Every register here reads the core reset from its synchronizer alone, so all of them see it at one edge.
  // A transfer taken at that edge ends with SLVERR at the next edge.
  assign axil_awready = write_ready_flop && axi_alive;
  assign axil_wready = write_ready_flop && axi_alive;
  assign axil_arready = read_ready_flop && axi_alive;
  assign axil_bvalid = bvalid_flop && axi_alive;
  assign axil_rvalid = rvalid_flop && axi_alive;
  assign write_fire = axil_awvalid && axil_wvalid && axil_awready;
  assign read_fire = axil_arvalid && axil_arready;

  // Busy until response and release
  assign command_end = command_flop && (command_done || core_reset);
  assign write_end = command_end && command_write;
  assign read_end = command_end && !command_write;
  assign command_next = write_fire || read_fire || (command_flop && !command_end);
  assign release_next = command_end || (release_wait && command_done);
  assign bvalid_next = write_end || (bvalid_flop && !axil_bready);
  assign rvalid_next = read_end || (rvalid_flop && !axil_rready);
  assign busy_next = command_next || release_next || bvalid_next || rvalid_next;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_ready_flop <= 1'b0;
      read_ready_flop <= 1'b0;
      command_flop <= 1'b0;
      release_wait <= 1'b0;
      bvalid_flop <= 1'b0;
      rvalid_flop <= 1'b0;
      slave_error <= 1'b0;
    end else begin
      write_ready_flop <= !busy_next && !core_reset && axil_awvalid && axil_wvalid;
      read_ready_flop <= !busy_next && !core_reset && axil_arvalid && !(axil_awvalid && axil_wvalid);
      command_flop <= command_next;
      release_wait <= release_next;
      bvalid_flop <= bvalid_next;
      rvalid_flop <= rvalid_next;
      if (command_end) begin
        slave_error <= core_reset;
      end
    end
  end

  // Command fields and responses
  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      command_address <= axil_awaddr[7:2];
      command_data <= axil_wdata;
      command_strobe <= axil_wstrb;
    end else if (read_fire) begin
      command_address <= axil_araddr[7:2];
    end
    if (write_fire || read_fire) begin
      command_write <= write_fire;
    end
    if (read_end) begin
      axil_rdata <= core_reset ? '0 : command_read_data;
    end
  end

  // Only OKAY and SLVERR are ever answered, so bit 0 of both responses is 0.
  assign axil_bresp = {slave_error, 1'b0};
  assign axil_rresp = {slave_error, 1'b0};

  // The command drops with the AXI reset. The core side reads it through its own synchronizer and then
  // cancels a waiting commit.
  assign command_valid = command_flop && axi_alive;

endmodule
