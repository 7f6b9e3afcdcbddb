// Crossbar output for one bank, placed beside the bank's input pins.
// Each source offers from registers a one-hot request by level and its access. A request competes when the room
// flag of its level is set, and the round-robin winner takes every credit that its access may need while its access
// goes through a one-hot mux to the bank's input register. The room flags are registers, loaded at the end of the
// cycle from the counters, that cycle's returns and the grant. The counters take a grant a cycle late, so that only
// the flags wait for the grant and no counter arithmetic follows it.
module mmc_xbar_port
  import mmc_pkg::*;
#(
  parameter int SOURCES = 10
) (
  input  logic clk,
  input  logic reset,

  // Sources
  input  logic [SOURCES-1:0] request_index,
  input  logic [SOURCES-1:0] request_descriptor,
  input  logic [SOURCES-1:0] request_state,
  input  logic [SOURCES-1:0][95:0] data,
  output logic [SOURCES-1:0] grant,
  output logic room,

  // Bank input and its credits
  output logic acc_in_valid,
  output logic [95:0] acc_in_data,
  input  logic acc_in_free_input,
  input  logic [1:0] acc_in_free_level1,
  input  logic [1:0] acc_in_free_level2,
  input  logic [1:0] acc_in_free_response,
  input  logic [1:0] acc_in_free_pool,
  input  logic [1:0] acc_in_free_entry
);

  logic [CREDIT_BITS-1:0] input_credit;
  logic [CREDIT_BITS-1:0] level1_credit;
  logic [CREDIT_BITS-1:0] level2_credit;
  logic [CREDIT_BITS-1:0] response_credit;
  logic [CREDIT_BITS-1:0] pool_credit;
  logic [CREDIT_BITS-1:0] entry_credit;
  logic [CREDIT_BITS-1:0] input_sum;
  logic [CREDIT_BITS-1:0] level1_sum;
  logic [CREDIT_BITS-1:0] level2_sum;
  logic [CREDIT_BITS-1:0] response_sum;
  logic [CREDIT_BITS-1:0] pool_sum;
  logic [CREDIT_BITS-1:0] entry_sum;
  logic index_room;
  logic descriptor_room;
  logic state_room;
  logic common_after_grant;
  logic common_without_grant;
  logic common_next;
  logic level1_next_ok;
  logic level2_next_ok;
  logic [SOURCES-1:0] eligible;
  logic granted;
  logic take_level1;
  logic take_level2;
  logic granted_last;
  logic take_level1_last;
  logic take_level2_last;

  // Requests qualified by the room flags
  assign eligible = (request_index & {SOURCES{index_room}}) | (request_descriptor & {SOURCES{descriptor_room}}) | (request_state & {SOURCES{state_room}});

  mmc_round_robin #(
    .WIDTH(SOURCES)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request(eligible),
    .grant(grant)
  );

  // Access mux
  always_comb begin
    acc_in_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      acc_in_data = acc_in_data | ({96{grant[s]}} & data[s]);
    end
  end

  assign granted = (eligible != '0);
  assign acc_in_valid = granted;
  assign take_level1 = ((grant & request_index) != '0);
  assign take_level2 = ((grant & request_descriptor) != '0);

  // Credit counters
  // Each sum is the count after the returns and the last cycle's grant, which is what this cycle's grant can take.
  assign input_sum = input_credit + CREDIT_BITS'(acc_in_free_input) - CREDIT_BITS'(granted_last);
  assign level1_sum = level1_credit + CREDIT_BITS'(acc_in_free_level1) - CREDIT_BITS'(take_level1_last);
  assign level2_sum = level2_credit + CREDIT_BITS'(acc_in_free_level2) - CREDIT_BITS'(take_level2_last);
  assign response_sum = response_credit + CREDIT_BITS'(acc_in_free_response) - CREDIT_BITS'(granted_last);
  assign pool_sum = pool_credit + CREDIT_BITS'(acc_in_free_pool) - CREDIT_BITS'(granted_last);
  assign entry_sum = entry_credit + CREDIT_BITS'(acc_in_free_entry) - CREDIT_BITS'(granted_last);

  // Room flags for the next cycle
  // The sources' hint has a register of its own, so that its wires across the die do not load the arbiter's flags.
  assign common_after_grant = (input_sum > 1) && (response_sum > 1) && (pool_sum > 1) && (entry_sum > 1);
  assign common_without_grant = (input_sum != 0) && (response_sum != 0) && (pool_sum != 0) && (entry_sum != 0);
  assign common_next = granted ? common_after_grant : common_without_grant;
  assign level1_next_ok = take_level1 ? (level1_sum > 1) : (level1_sum != 0);
  assign level2_next_ok = take_level2 ? (level2_sum > 1) : (level2_sum != 0);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_credit <= CREDIT_BITS'(INPUT_DEPTH);
      level1_credit <= CREDIT_BITS'(LEVEL1_DEPTH);
      level2_credit <= CREDIT_BITS'(LEVEL2_DEPTH);
      response_credit <= CREDIT_BITS'(RESPONSE_DEPTH);
      pool_credit <= CREDIT_BITS'(POOL_DEPTH);
      entry_credit <= CREDIT_BITS'(MISS_ENTRIES);
      granted_last <= 1'b0;
      take_level1_last <= 1'b0;
      take_level2_last <= 1'b0;
      index_room <= 1'b1;
      descriptor_room <= 1'b1;
      state_room <= 1'b1;
      room <= 1'b1;
    end else begin
      input_credit <= input_sum;
      level1_credit <= level1_sum;
      level2_credit <= level2_sum;
      response_credit <= response_sum;
      pool_credit <= pool_sum;
      entry_credit <= entry_sum;
      granted_last <= granted;
      take_level1_last <= take_level1;
      take_level2_last <= take_level2;
      index_room <= common_next && level1_next_ok;
      descriptor_room <= common_next && level2_next_ok;
      state_room <= common_next;
      room <= common_next;
    end
  end

  // Counter bounds
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) input_sum <= CREDIT_BITS'(INPUT_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) level1_sum <= CREDIT_BITS'(LEVEL1_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) level2_sum <= CREDIT_BITS'(LEVEL2_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) response_sum <= CREDIT_BITS'(RESPONSE_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) pool_sum <= CREDIT_BITS'(POOL_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) entry_sum <= CREDIT_BITS'(MISS_ENTRIES));

endmodule
