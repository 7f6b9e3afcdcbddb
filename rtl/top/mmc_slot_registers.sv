// Slot registers in the core clock domain, with the commit of a slot and the lookup counts that it waits for.
// The AXI slave hands over one transaction at a time as a held command, which arrives here through a synchronizer
// and is copied before use, and waits for the done level. A base or offset write goes to the staging registers at
// once. A control write becomes a waiting commit, which holds the slot's new admissions (every slot's for a flush)
// until its lookups have drained, then loads the committed registers, broadcasts the slot to the banks and raises
// done, unless the command is withdrawn first. The two-state option is committed with the rest of CONTROL but
// stays in this domain, since the response merges apply it and the banks' shadow copies do not hold it.
module mmc_slot_registers
  import mmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Commands from the AXI slave
  input  logic command_valid,
  input  logic command_write,
  input  logic [7:2] command_address,
  input  logic [31:0] command_data,
  input  logic [3:0] command_strobe,
  output logic command_done,
  output logic [31:0] command_read_data,

  // Lookup counting
  input  logic [SLOTS-1:0] older_waiting,
  input  logic [PORTS-1:0] admit_valid,
  input  logic [PORTS-1:0][1:0] admit_slot,
  input  logic [PORTS-1:0] leave_valid,
  input  logic [PORTS-1:0][1:0] leave_slot,

  // Committed slots
  output logic [SLOTS-1:0] slot_held,
  output logic [SLOTS-1:0] slot_room,
  output logic [SLOTS-1:0] slot_enable,
  output logic [SLOTS-1:0] slot_index_size,
  output logic [SLOTS-1:0] slot_two_state,
  output logic [SLOTS-1:0][ADDRESS_BITS-1:2] slot_index_base,
  output logic [SLOTS-1:0][TRIANGLE_BITS-1:0] slot_triangle_offset,

  // Shadow copies in the banks
  output logic cfg_valid,
  output logic [107:0] cfg_data,
  output logic cfg_flush
);

  localparam logic [2:0] WORD_CONTROL = 3'd3;
  localparam int HIGH_BITS = ADDRESS_BITS - 32;
  localparam logic [7:0] IN_FLIGHT_LIMIT = 8'd250;

  logic held_write;
  logic [7:2] held_address;
  logic [31:0] held_data;
  logic [3:0] held_strobe;
  logic start;
  logic mapped;
  logic [1:0] command_slot;
  logic [2:0] command_word;
  logic [31:0] read_value;
  logic [31:0] write_word;
  logic [31:0] merged_word;
  logic [31:0] stage_input;
  logic write_step;
  logic staging_write;
  logic control_write;
  logic pending;
  logic [1:0] pending_slot;
  logic pending_enable;
  logic pending_index_size;
  logic pending_two_state;
  logic pending_flush;
  logic drained;
  logic commit;
  logic [1:0] broadcast_slot;
  logic [SLOTS-1:0][7:0][31:0] staged;
  logic [SLOTS-1:0][7:0] in_flight;
  logic [SLOTS-1:0] slot_idle;
  slot_config_t broadcast;

  // Command register
  // The copy follows the AXI side's fields while no command is seen and stays as it is while one is. The AXI
  // side sets the fields with the command and keeps them until the core has seen the command fall, so the
  // copy is settled at least one edge before the synchronized command rises.
  always_ff @(posedge clk) begin
    if (!command_valid) begin
      held_write <= command_write;
      held_address <= command_address;
      held_data <= command_data;
      held_strobe <= command_strobe;
    end
  end

  // Command decode
  assign start = command_valid && !pending && !command_done && !write_step;
  assign mapped = !held_address[7];
  assign command_slot = held_address[6:5];
  assign command_word = held_address[4:2];
  assign control_write = start && held_write && mapped && (command_word == WORD_CONTROL);
  assign read_value = staged[command_slot][command_word];

  // Merge the strobed bytes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged_word[8*i +: 8] = held_strobe[i] ? held_data[8*i +: 8] : read_value[8*i +: 8];
    end
  end

  // A base or offset word is written one cycle after the command starts, from a register, because the merged word
  // fans out to every staging register.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_step <= 1'b0;
    end else begin
      write_step <= start && held_write && !control_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_word <= merged_word;
    end
  end

  assign staging_write = write_step && mapped && (command_word != WORD_CONTROL);
  assign stage_input = reset ? '0 : write_word;

  // Staging and committed registers
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic committed_clk;
    logic committed_load;
    logic enable;
    logic index_size;
    logic two_state;
    logic [ADDRESS_BITS-1:2] committed_index_base;
    logic [TRIANGLE_BITS-1:0] committed_triangle_offset;

    for (genvar w = 0; w < 8; w++) begin : g_word
      if (w == 3) begin : g_control
        assign staged[s][w] = {28'd0, two_state, 1'b0, index_size, enable};
      end else begin : g_stored
        localparam int WIDTH = (w % 2 == 1) ? HIGH_BITS : 32;

        logic word_clk;
        logic word_load;
        logic [WIDTH-1:0] value;

        assign word_load = reset || (staging_write && (command_slot == 2'(s)) && (command_word == 3'(w)));

        mmc_clock_gate u_gate (
          .clk(clk),
          .enable(word_load),
          .scan_en(scan_en),
          .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
          value <= stage_input[WIDTH-1:0];
        end

        assign staged[s][w] = 32'(value);
      end
    end

    assign committed_load = reset || (commit && (pending_slot == 2'(s)));

    mmc_clock_gate u_committed_gate (
      .clk(clk),
      .enable(committed_load),
      .scan_en(scan_en),
      .gated_clk(committed_clk)
    );

    always_ff @(posedge committed_clk) begin
      if (reset) begin
        enable <= 1'b0;
        index_size <= 1'b0;
        two_state <= 1'b0;
        committed_index_base <= '0;
        committed_triangle_offset <= '0;
      end else begin
        enable <= pending_enable;
        index_size <= pending_index_size;
        two_state <= pending_two_state;
        committed_index_base <= {staged[s][1][HIGH_BITS-1:0], staged[s][0][31:2]};
        committed_triangle_offset <= staged[s][2];
      end
    end

    assign slot_enable[s] = enable;
    assign slot_index_size[s] = index_size;
    assign slot_two_state[s] = two_state;
    assign slot_index_base[s] = committed_index_base;
    assign slot_triangle_offset[s] = committed_triangle_offset;
  end

  // Lookups in flight per slot
  // Admissions are counted a cycle after they happen, to keep the count off the admission path, so a slot is
  // idle only when no admission waits to be counted either.
  for (genvar s = 0; s < SLOTS; s++) begin : g_count
    logic [1:0] enter;
    logic [1:0] leave;
    logic [8:0] next_count;

    assign leave = 2'(leave_valid[0] && (leave_slot[0] == 2'(s))) + 2'(leave_valid[1] && (leave_slot[1] == 2'(s)));
    assign next_count = {1'b0, in_flight[s]} + 9'(enter) - 9'(leave);

    always_ff @(posedge clk) begin
      if (reset) begin
        enter <= '0;
        in_flight[s] <= '0;
      end else begin
        enter <= 2'(admit_valid[0] && (admit_slot[0] == 2'(s))) + 2'(admit_valid[1] && (admit_slot[1] == 2'(s)));
        in_flight[s] <= next_count[7:0];
      end
    end

    assign slot_idle[s] = (in_flight[s] == '0) && (enter == '0) && !older_waiting[s];
    assign slot_held[s] = pending && (pending_flush || (pending_slot == 2'(s)));
    assign slot_room[s] = (in_flight[s] < IN_FLIGHT_LIMIT);

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || mmc.checks_off) !next_count[8]);
  end

  // Commit after the drain
  // Drained is registered to keep the commit off the west-edge buffers. It cannot fall again while the commit
  // waits, because every request that the commit holds back was taken after it began.
  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= pending && (pending_flush ? (slot_idle == '1) : slot_idle[pending_slot]);
    end
  end

  assign commit = pending && command_valid && drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      command_done <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_flush <= 1'b0;
      broadcast_slot <= '0;
    end else begin
      cfg_valid <= commit;
      cfg_flush <= commit && pending_flush;
      if (control_write) begin
        pending <= 1'b1;
      end else if (commit || !command_valid) begin
        pending <= 1'b0;
      end
      if (commit) begin
        broadcast_slot <= pending_slot;
      end
      if (commit || write_step || (start && !held_write)) begin
        command_done <= 1'b1;
      end else if (!command_valid) begin
        command_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_write) begin
      pending_slot <= command_slot;
      pending_enable <= held_strobe[0] ? held_data[0] : slot_enable[command_slot];
      pending_index_size <= held_strobe[0] ? held_data[1] : slot_index_size[command_slot];
      pending_two_state <= held_strobe[0] ? held_data[3] : slot_two_state[command_slot];
      pending_flush <= held_strobe[0] && held_data[2];
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (start && !held_write) begin
      command_read_data <= mapped ? read_value : '0;
    end
  end

  // Broadcast to the banks
  always_comb begin
    broadcast.slot = broadcast_slot;
    broadcast.enable = slot_enable[broadcast_slot];
    broadcast.index_size = slot_index_size[broadcast_slot];
    broadcast.desc_base = {staged[broadcast_slot][5][HIGH_BITS-1:0], staged[broadcast_slot][4][31:3]};
    broadcast.data_base = {staged[broadcast_slot][7][HIGH_BITS-1:0], staged[broadcast_slot][6]};
  end

  assign cfg_data = {1'b0, broadcast};

endmodule
