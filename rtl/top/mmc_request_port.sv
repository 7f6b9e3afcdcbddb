// Request input register and skid buffer at the west edge, so that ready comes straight from a flop
module mmc_request_port (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic core_alive,
  input  logic req_valid,
  output logic req_ready,
  input  logic [71:0] req_data,
  output logic head_valid,
  output logic [71:0] head_data,
  input  logic head_take
);

  logic ready_flop;
  logic accept;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic skid_valid;
  logic [71:0] skid_data;
  logic main_clk;
  logic skid_clk;

  assign req_ready = ready_flop && core_alive;
  assign accept = req_valid && req_ready;

  // Load control
  assign main_free = !head_valid || head_take;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = !main_free && accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      if (main_free) begin
        head_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
        ready_flop <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        ready_flop <= 1'b0;
      end
    end
  end

  // Data registers
  mmc_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  mmc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    head_data <= skid_valid ? skid_data : req_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= req_data;
  end

endmodule
