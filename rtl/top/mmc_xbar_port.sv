// Crossbar output for one bank, placed beside the bank's input pins.
// A source competes only when the live credits of its bank cover everything that the offered access may need, and
// the round-robin winner takes them all at once while its access goes through the mux to the bank's input register.
// The counters take a grant a cycle late and the credit check subtracts that grant, so that no counter arithmetic
// follows the arbiter in the cycle of the grant.
module mmc_xbar_port
  import mmc_pkg::*;
#(
  parameter int SOURCES = 10
) (
  input  logic clk,
  input  logic reset,

  // Sources
  input  logic [SOURCES-1:0] request,
  input  logic [SOURCES-1:0][1:0] level,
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
  logic [CREDIT_BITS-1:0] input_next;
  logic [CREDIT_BITS-1:0] level1_next;
  logic [CREDIT_BITS-1:0] level2_next;
  logic [CREDIT_BITS-1:0] response_next;
  logic [CREDIT_BITS-1:0] pool_next;
  logic [CREDIT_BITS-1:0] entry_next;
  logic granted;
  logic take_level1;
  logic take_level2;
  logic granted_last;
  logic take_level1_last;
  logic take_level2_last;
  logic input_left;
  logic level1_left;
  logic level2_left;
  logic response_left;
  logic pool_left;
  logic entry_left;
  logic common_room;
  logic level0_room;
  logic level1_room;
  logic [SOURCES-1:0] eligible;

  // Live credits
  function automatic logic credit_left(input logic [CREDIT_BITS-1:0] credit, input logic taken);
    return (credit > CREDIT_BITS'(1)) || ((credit == CREDIT_BITS'(1)) && !taken);
  endfunction

  assign input_left = credit_left(input_credit, granted_last);
  assign level1_left = credit_left(level1_credit, take_level1_last);
  assign level2_left = credit_left(level2_credit, take_level2_last);
  assign response_left = credit_left(response_credit, granted_last);
  assign pool_left = credit_left(pool_credit, granted_last);
  assign entry_left = credit_left(entry_credit, granted_last);

  // Credit check by level
  assign common_room = input_left && response_left && pool_left && entry_left;
  assign level0_room = common_room && level1_left;
  assign level1_room = common_room && level2_left;
  assign room = common_room;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      case (level[s])
        LEVEL_INDEX: eligible[s] = request[s] && level0_room;
        LEVEL_DESCRIPTOR: eligible[s] = request[s] && level1_room;
        default: eligible[s] = request[s] && common_room;
      endcase
    end
  end

  // Arbiter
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

  assign granted = (grant != '0);
  assign acc_in_valid = granted;

  always_comb begin
    take_level1 = 1'b0;
    take_level2 = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      take_level1 = take_level1 || (grant[s] && (level[s] == LEVEL_INDEX));
      take_level2 = take_level2 || (grant[s] && (level[s] == LEVEL_DESCRIPTOR));
    end
  end

  // Credit counters
  assign input_next = input_credit - CREDIT_BITS'(granted_last) + CREDIT_BITS'(acc_in_free_input);
  assign level1_next = level1_credit - CREDIT_BITS'(take_level1_last) + CREDIT_BITS'(acc_in_free_level1);
  assign level2_next = level2_credit - CREDIT_BITS'(take_level2_last) + CREDIT_BITS'(acc_in_free_level2);
  assign response_next = response_credit - CREDIT_BITS'(granted_last) + CREDIT_BITS'(acc_in_free_response);
  assign pool_next = pool_credit - CREDIT_BITS'(granted_last) + CREDIT_BITS'(acc_in_free_pool);
  assign entry_next = entry_credit - CREDIT_BITS'(granted_last) + CREDIT_BITS'(acc_in_free_entry);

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
    end else begin
      input_credit <= input_next;
      level1_credit <= level1_next;
      level2_credit <= level2_next;
      response_credit <= response_next;
      pool_credit <= pool_next;
      entry_credit <= entry_next;
      granted_last <= granted;
      take_level1_last <= take_level1;
      take_level2_last <= take_level2;
    end
  end

  // Counter bounds
  assert property (@(posedge clk) disable iff (reset !== 1'b0) input_next <= CREDIT_BITS'(INPUT_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) level1_next <= CREDIT_BITS'(LEVEL1_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) level2_next <= CREDIT_BITS'(LEVEL2_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) response_next <= CREDIT_BITS'(RESPONSE_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pool_next <= CREDIT_BITS'(POOL_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) entry_next <= CREDIT_BITS'(MISS_ENTRIES));

endmodule
