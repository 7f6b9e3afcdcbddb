// AXI4-Lite slave of the slot registers, in the axi_clk domain.
// It holds at most one write and one read, hands one of them at a time to the core domain as a command level
// (a complete write ahead of the read), and answers when the core's done level rises. Every signal between the domains is a level held
// until the other side has answered, so no phase of the clocks is needed. While the core is in reset, the slave
// accepts nothing and ends each transaction that it holds with SLVERR.
module mmc_axi_slave (
  input  logic axi_clk,
  input  logic axi_alive,
  input  logic core_alive,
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

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic reset;
  logic command_flop;
  logic awready_flop;
  logic wready_flop;
  logic arready_flop;
  logic bvalid_flop;
  logic rvalid_flop;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic [7:2] write_address;
  logic [7:2] read_address;
  logic write_failed;
  logic release_wait;
  logic command_end;
  logic start_write;
  logic start_read;
  logic write_end;
  logic read_end;
  logic failed_write_end;
  logic failed_read_end;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign reset = !axi_alive;

  // Handshakes; the readies also fall at the clk edge that synchronizes a core reset, between axi_clk edges
  assign axil_awready = awready_flop && axi_alive && core_alive;
  assign axil_wready = wready_flop && axi_alive && core_alive;
  assign axil_arready = arready_flop && axi_alive && core_alive;
  assign axil_bvalid = bvalid_flop && axi_alive;
  assign axil_rvalid = rvalid_flop && axi_alive;
  assign aw_fire = axil_awvalid && axil_awready;
  assign w_fire = axil_wvalid && axil_wready;
  assign ar_fire = axil_arvalid && axil_arready;

  // Sequencing, the write ahead of the read
  assign start_write = !command_flop && !release_wait && aw_held && w_held && !bvalid_flop && !write_failed && !core_reset;
  assign start_read = !command_flop && !release_wait && ar_held && !(aw_held && w_held) && !rvalid_flop && !core_reset;
  assign command_end = command_flop && (command_done || core_reset);
  assign failed_write_end = write_failed && aw_held && w_held && !bvalid_flop;
  assign failed_read_end = core_reset && !command_flop && ar_held && !rvalid_flop;
  assign write_end = (command_end && command_write) || failed_write_end;
  assign read_end = (command_end && !command_write) || failed_read_end;

  assign aw_held_next = (aw_held || aw_fire) && !write_end;
  assign w_held_next = (w_held || w_fire) && !write_end;
  assign ar_held_next = (ar_held || ar_fire) && !read_end;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      awready_flop <= 1'b0;
      wready_flop <= 1'b0;
      arready_flop <= 1'b0;
      write_failed <= 1'b0;
      command_flop <= 1'b0;
      release_wait <= 1'b0;
      bvalid_flop <= 1'b0;
      rvalid_flop <= 1'b0;
      axil_bresp <= RESPONSE_OKAY;
      axil_rresp <= RESPONSE_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      awready_flop <= !aw_held_next && !core_reset;
      wready_flop <= !w_held_next && !core_reset;
      arready_flop <= !ar_held_next && !core_reset;

      if (failed_write_end) begin
        write_failed <= 1'b0;
      end else if (core_reset && !command_flop && (aw_held || w_held)) begin
        write_failed <= 1'b1;
      end

      if (start_write || start_read) begin
        command_flop <= 1'b1;
      end else if (command_end) begin
        command_flop <= 1'b0;
      end

      if (command_end) begin
        release_wait <= 1'b1;
      end else if (!command_done) begin
        release_wait <= 1'b0;
      end

      if (write_end) begin
        bvalid_flop <= 1'b1;
        axil_bresp <= (failed_write_end || core_reset) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (axil_bready) begin
        bvalid_flop <= 1'b0;
      end

      if (read_end) begin
        rvalid_flop <= 1'b1;
        axil_rresp <= (failed_read_end || core_reset) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (axil_rready) begin
        rvalid_flop <= 1'b0;
      end
    end
  end

  // Addresses, data and responses
  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      write_address <= axil_awaddr[7:2];
    end
    if (w_fire) begin
      command_data <= axil_wdata;
      command_strobe <= axil_wstrb;
    end
    if (ar_fire) begin
      read_address <= axil_araddr[7:2];
    end
    if (start_write || start_read) begin
      command_write <= start_write;
    end
    if (read_end) begin
      axil_rdata <= (failed_read_end || core_reset) ? '0 : command_read_data;
    end
  end

  // The core side sees the command drop with the synchronized AXI reset, and cancels a waiting commit
  assign command_valid = command_flop && axi_alive;
  assign command_address = command_write ? write_address : read_address;

endmodule
