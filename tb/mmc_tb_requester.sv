// Request driver and response checker for one port
module mmc_tb_requester
  import mmc_pkg::*;
  import mmc_model_pkg::*;
  import mmc_tb_pkg::*;
(
  input  logic clk,
  input  logic port,
  output logic req_valid,
  input  logic req_ready,
  output logic [REQUEST_BITS-1:0] req_data,
  input  logic rsp_valid,
  input  logic [RESPONSE_BITS-1:0] rsp_data
);

  request_t current;
  logic [REQUEST_TAG_BITS-1:0] next_tag;
  bit holding = 1'b0;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    next_tag = '0;
  end

  function automatic logic [REQUEST_TAG_BITS-1:0] free_tag();
    logic [REQUEST_TAG_BITS-1:0] tag;
    tag = next_tag;
    while (tag_busy(int'(port), tag))
      tag = tag + 1'b1;
    next_tag = tag + 1'b1;
    return tag;
  endfunction

  always @(posedge clk) begin
    // Response
    if (checks_on && !scan_mode && !core_quiet() && rsp_valid === 1'b1)
      record_response(int'(port), rsp_data);

    // Acceptance
    if (holding && !scan_mode && req_ready === 1'b1) begin
      if (core_quiet())
        fail($sformatf("port %0d accepted a request during the core reset", port));
      record_acceptance(int'(port), req_data[REQUEST_BITS-1 -: REQUEST_TAG_BITS], current);
      holding = 1'b0;
    end

    // Next request
    if (!holding && queued_requests(int'(port)) > 0 && $urandom_range(99) >= 32'(request_stall_percent[port])) begin
      current = (port == 1'b0) ? request_queue_0.pop_front() : request_queue_1.pop_front();
      req_data <= {free_tag(), current.slot, current.triangle, current.micro};
      holding = 1'b1;
    end
    req_valid <= holding;
    request_held[port] = holding;
  end

endmodule
