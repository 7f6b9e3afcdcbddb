// Slot registers in the core clock domain, with the commit of a slot and the lookup counts that it waits for.
// The AXI slave hands over one transaction at a time as a held command and waits for the done level. A base or
// offset write goes to the staging registers at once; a control write becomes a waiting commit, which holds the
// slot's admissions (every slot's for a flush) until the lookups in flight have drained, then loads the committed
// registers, broadcasts the slot to the banks and raises done. A command withdrawn before done cancels its commit.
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

  // Lookups admitted and answered
  input  logic [PORTS-1:0] admit_valid,
  input  logic [PORTS-1:0][1:0] admit_slot,
  input  logic [PORTS-1:0] leave_valid,
  input  logic [PORTS-1:0][1:0] leave_slot,

  // Committed slots
  output logic [SLOTS-1:0] slot_open,
  output logic [SLOTS-1:0] slot_enable,
  output logic [SLOTS-1:0] slot_index_size,
  output logic [SLOTS-1:0][ADDRESS_BITS-1:2] slot_index_base,
  output logic [SLOTS-1:0][TRIANGLE_BITS-1:0] slot_triangle_offset,

  // Shadow copies in the banks
  output logic cfg_valid,
  output logic [107:0] cfg_data,
  output logic cfg_flush
);

  localparam logic [2:0] WORD_INDEX_LOW = 3'd0;
  localparam logic [2:0] WORD_INDEX_HIGH = 3'd1;
  localparam logic [2:0] WORD_TRIANGLE_OFFSET = 3'd2;
  localparam logic [2:0] WORD_CONTROL = 3'd3;
  localparam logic [2:0] WORD_DESC_LOW = 3'd4;
  localparam logic [2:0] WORD_DESC_HIGH = 3'd5;
  localparam logic [2:0] WORD_DATA_LOW = 3'd6;
  localparam logic [2:0] WORD_DATA_HIGH = 3'd7;
  localparam int HIGH_BITS = ADDRESS_BITS - 32;
  localparam logic [7:0] IN_FLIGHT_LIMIT = 8'd254;

  logic start;
  logic mapped;
  logic [1:0] command_slot;
  logic [2:0] command_word;
  logic [31:0] write_word;
  logic staging_write;
  logic control_write;
  logic pending;
  logic [1:0] pending_slot;
  logic pending_enable;
  logic pending_index_size;
  logic pending_flush;
  logic drained;
  logic commit;
  logic [1:0] broadcast_slot;
  logic [31:0] read_value;
  logic [SLOTS-1:0][ADDRESS_BITS-1:0] staged_index_base;
  logic [SLOTS-1:0][TRIANGLE_BITS-1:0] staged_triangle_offset;
  logic [SLOTS-1:0][ADDRESS_BITS-1:0] staged_desc_base;
  logic [SLOTS-1:0][ADDRESS_BITS-1:0] staged_data_base;
  logic [SLOTS-1:0][7:0] in_flight;
  logic [SLOTS-1:0] slot_idle;
  slot_config_t broadcast;

  // Command decode
  assign start = command_valid && !pending && !command_done;
  assign mapped = !command_address[7];
  assign command_slot = command_address[6:5];
  assign command_word = command_address[4:2];
  assign staging_write = start && command_write && mapped && (command_word != WORD_CONTROL);
  assign control_write = start && command_write && mapped && (command_word == WORD_CONTROL);

  // Bytes of the addressed word, old where the strobe is low
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_word[8*i +: 8] = command_strobe[i] ? command_data[8*i +: 8] : read_value[8*i +: 8];
    end
  end

  // Staging and committed registers of each slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic staging_clk;
    logic committed_clk;
    logic staging_load;
    logic committed_load;
    logic [ADDRESS_BITS-1:0] index_base;
    logic [TRIANGLE_BITS-1:0] triangle_offset;
    logic [ADDRESS_BITS-1:0] desc_base;
    logic [ADDRESS_BITS-1:0] data_base;
    logic enable;
    logic index_size;
    logic [ADDRESS_BITS-1:2] committed_index_base;
    logic [TRIANGLE_BITS-1:0] committed_triangle_offset;

    assign staging_load = reset || (staging_write && (command_slot == 2'(s)));
    assign committed_load = reset || (commit && (pending_slot == 2'(s)));

    mmc_clock_gate u_staging_gate (
      .clk(clk),
      .enable(staging_load),
      .scan_en(scan_en),
      .gated_clk(staging_clk)
    );

    mmc_clock_gate u_committed_gate (
      .clk(clk),
      .enable(committed_load),
      .scan_en(scan_en),
      .gated_clk(committed_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (reset) begin
        index_base <= '0;
        triangle_offset <= '0;
        desc_base <= '0;
        data_base <= '0;
      end else begin
        case (command_word)
          WORD_INDEX_LOW: index_base[31:0] <= write_word;
          WORD_INDEX_HIGH: index_base[ADDRESS_BITS-1:32] <= write_word[HIGH_BITS-1:0];
          WORD_TRIANGLE_OFFSET: triangle_offset <= write_word;
          WORD_DESC_LOW: desc_base[31:0] <= write_word;
          WORD_DESC_HIGH: desc_base[ADDRESS_BITS-1:32] <= write_word[HIGH_BITS-1:0];
          WORD_DATA_LOW: data_base[31:0] <= write_word;
          WORD_DATA_HIGH: data_base[ADDRESS_BITS-1:32] <= write_word[HIGH_BITS-1:0];
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge committed_clk) begin
      if (reset) begin
        enable <= 1'b0;
        index_size <= 1'b0;
        committed_index_base <= '0;
        committed_triangle_offset <= '0;
      end else begin
        enable <= pending_enable;
        index_size <= pending_index_size;
        committed_index_base <= index_base[ADDRESS_BITS-1:2];
        committed_triangle_offset <= triangle_offset;
      end
    end

    assign staged_index_base[s] = index_base;
    assign staged_triangle_offset[s] = triangle_offset;
    assign staged_desc_base[s] = desc_base;
    assign staged_data_base[s] = data_base;
    assign slot_enable[s] = enable;
    assign slot_index_size[s] = index_size;
    assign slot_index_base[s] = committed_index_base;
    assign slot_triangle_offset[s] = committed_triangle_offset;
  end

  // Lookups in flight per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_count
    logic [1:0] enter;
    logic [1:0] leave;
    logic [8:0] next_count;

    assign enter = 2'(admit_valid[0] && (admit_slot[0] == 2'(s))) + 2'(admit_valid[1] && (admit_slot[1] == 2'(s)));
    assign leave = 2'(leave_valid[0] && (leave_slot[0] == 2'(s))) + 2'(leave_valid[1] && (leave_slot[1] == 2'(s)));
    assign next_count = {1'b0, in_flight[s]} + 9'(enter) - 9'(leave);

    always_ff @(posedge clk) begin
      if (reset) begin
        in_flight[s] <= '0;
      end else begin
        in_flight[s] <= next_count[7:0];
      end
    end

    assign slot_idle[s] = (in_flight[s] == '0);
    assign slot_open[s] = !(pending && (pending_flush || (pending_slot == 2'(s)))) && (in_flight[s] < IN_FLIGHT_LIMIT);

    assert property (@(posedge clk) disable iff (reset) !next_count[8]);
  end

  // Commit, once the slot or the whole block has drained
  assign drained = pending_flush ? (slot_idle == '1) : slot_idle[pending_slot];
  assign commit = pending && command_valid && drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      command_done <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_flush <= 1'b0;
    end else begin
      cfg_valid <= commit;
      cfg_flush <= commit && pending_flush;
      if (control_write) begin
        pending <= 1'b1;
      end else if (commit || !command_valid) begin
        pending <= 1'b0;
      end
      if (commit || (start && !control_write)) begin
        command_done <= 1'b1;
      end else if (!command_valid) begin
        command_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_write) begin
      pending_slot <= command_slot;
      pending_enable <= command_strobe[0] ? command_data[0] : slot_enable[command_slot];
      pending_index_size <= command_strobe[0] ? command_data[1] : slot_index_size[command_slot];
      pending_flush <= command_strobe[0] && command_data[2];
    end
    if (commit) begin
      broadcast_slot <= pending_slot;
    end
  end

  // Read data
  always_comb begin
    case (command_word)
      WORD_INDEX_LOW: read_value = staged_index_base[command_slot][31:0];
      WORD_INDEX_HIGH: read_value = 32'(staged_index_base[command_slot][ADDRESS_BITS-1:32]);
      WORD_TRIANGLE_OFFSET: read_value = staged_triangle_offset[command_slot];
      WORD_CONTROL: read_value = {30'd0, slot_index_size[command_slot], slot_enable[command_slot]};
      WORD_DESC_LOW: read_value = staged_desc_base[command_slot][31:0];
      WORD_DESC_HIGH: read_value = 32'(staged_desc_base[command_slot][ADDRESS_BITS-1:32]);
      WORD_DATA_LOW: read_value = staged_data_base[command_slot][31:0];
      default: read_value = 32'(staged_data_base[command_slot][ADDRESS_BITS-1:32]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (start && !command_write) begin
      command_read_data <= mapped ? read_value : '0;
    end
  end

  // Broadcast to the banks
  always_comb begin
    broadcast.slot = broadcast_slot;
    broadcast.enable = slot_enable[broadcast_slot];
    broadcast.index_size = slot_index_size[broadcast_slot];
    broadcast.desc_base = staged_desc_base[broadcast_slot][ADDRESS_BITS-1:3];
    broadcast.data_base = staged_data_base[broadcast_slot];
  end

  assign cfg_data = {1'b0, broadcast};

endmodule
