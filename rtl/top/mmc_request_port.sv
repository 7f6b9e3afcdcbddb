// Request input register and skid buffer at the west edge, so that ready comes straight from a flop.
// Each request is marked as it is taken if a commit of its slot, or a flush, is already waiting. Only marked
// requests are held back by that commit, which waits for the unmarked ones, because they were taken before it.
module mmc_request_port
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic core_alive,
  input  logic req_valid,
  output logic req_ready,
  input  logic [71:0] req_data,
  input  logic [SLOTS-1:0] slot_held,
  output logic head_valid,
  output logic [71:0] head_data,
  output logic head_fresh,
  input  logic head_take,
  output logic [SLOTS-1:0] older_waiting
);

  logic ready_flop;
  logic accept;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic skid_valid;
  logic skid_fresh;
  logic [71:0] skid_data;
  logic arriving_fresh;
  logic hold_active;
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

  // Commit marks
  // The marks clear once no commit waits, so that a later commit does not hold these requests.
  assign arriving_fresh = slot_held[req_data[57:56]];
  assign hold_active = (slot_held != '0);

  always_ff @(posedge clk) begin
    if (main_free) begin
      head_fresh <= (skid_valid ? skid_fresh : arriving_fresh) && hold_active;
    end else begin
      head_fresh <= head_fresh && hold_active;
    end
    if (skid_load) begin
      skid_fresh <= arriving_fresh && hold_active;
    end else begin
      skid_fresh <= skid_fresh && hold_active;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      older_waiting[s] = (head_valid && !head_fresh && (head_data[57:56] == 2'(s))) || (skid_valid && !skid_fresh && (skid_data[57:56] == 2'(s)));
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
