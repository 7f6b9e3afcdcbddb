// Micromap array block cache, top level (port list only; the body follows)
module mmc (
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

  assign scan_out = '0;
  assign req0_ready = 1'b0;
  assign req1_ready = 1'b0;
  assign rsp0_valid = 1'b0;
  assign rsp0_data = '0;
  assign rsp1_valid = 1'b0;
  assign rsp1_data = '0;
  assign mem_req_valid = 1'b0;
  assign mem_req_data = '0;
  assign mem_fill_ready = 1'b0;
  assign axil_awready = 1'b0;
  assign axil_wready = 1'b0;
  assign axil_bvalid = 1'b0;
  assign axil_bresp = '0;
  assign axil_arready = 1'b0;
  assign axil_rvalid = 1'b0;
  assign axil_rdata = '0;
  assign axil_rresp = '0;

endmodule
