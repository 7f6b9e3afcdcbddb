// Reference model of the micromap array block cache: memory, slot registers and the lookup
package mmc_model_pkg;

  import mmc_pkg::*;

  typedef struct packed {
    logic enable;
    logic index_size;
    logic two_state;
    logic [ADDRESS_BITS-1:0] index_base;
    logic [31:0] triangle_offset;
    logic [ADDRESS_BITS-1:0] desc_base;
    logic [ADDRESS_BITS-1:0] data_base;
  } slot_t;

  typedef struct packed {
    logic [1:0] state;
    logic [1:0] accesses;
    logic [2:0][SECTOR_ADDRESS_BITS-1:0] sector;
  } lookup_t;

  // Sparse byte memory
  // Bytes never written read as a hash of their address, so that any address holds data.
  logic [7:0] memory_bytes [longint unsigned];
  longint unsigned memory_salt = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [7:0] background_byte(logic [ADDRESS_BITS-1:0] address);
    longint unsigned mixed;
    mixed = (64'(address) ^ memory_salt) * 64'h9e37_79b9_7f4a_7c15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hbf58_476d_1ce4_e5b9;
    return mixed[47:40];
  endfunction

  function automatic logic [7:0] read_byte(logic [ADDRESS_BITS-1:0] address);
    if (memory_bytes.exists(64'(address)))
      return memory_bytes[64'(address)];
    return background_byte(address);
  endfunction

  function automatic void write_byte(logic [ADDRESS_BITS-1:0] address, logic [7:0] value);
    memory_bytes[64'(address)] = value;
  endfunction

  function automatic logic [63:0] read_bytes(logic [ADDRESS_BITS-1:0] address, int count);
    logic [63:0] value;
    value = '0;
    for (int k = 0; k < count; k++)
      value[8*k +: 8] = read_byte(address + ADDRESS_BITS'(k));
    return value;
  endfunction

  function automatic void write_bytes(logic [ADDRESS_BITS-1:0] address, logic [63:0] value, int count);
    for (int k = 0; k < count; k++)
      write_byte(address + ADDRESS_BITS'(k), value[8*k +: 8]);
  endfunction

  function automatic logic [255:0] read_sector(logic [SECTOR_ADDRESS_BITS-1:0] sector);
    logic [255:0] data;
    for (int k = 0; k < 32; k++)
      data[8*k +: 8] = read_byte({sector, 5'(k)});
    return data;
  endfunction

  function automatic void clear_memory(longint unsigned salt);
    memory_bytes.delete();
    memory_salt = salt;
  endfunction

  // Index and descriptor writers
  function automatic void write_index(slot_t slot, logic [31:0] index, logic [31:0] value);
    logic [ADDRESS_BITS-1:0] address;
    address = {slot.index_base[ADDRESS_BITS-1:2], 2'b00};
    if (slot.index_size) begin
      address = address + {index, 2'b00};
      write_bytes(address, 64'(value), 4);
    end else begin
      address = address + {index, 1'b0};
      write_bytes(address, 64'(value), 2);
    end
  endfunction

  function automatic void write_descriptor(slot_t slot, logic [31:0] index, logic [31:0] data_offset,
                                           logic [15:0] level, logic [15:0] format);
    logic [ADDRESS_BITS-1:0] address;
    address = {slot.desc_base[ADDRESS_BITS-1:3], 3'b000} + {index, 3'b000};
    write_bytes(address, {format, level, data_offset}, 8);
  endfunction

  // One lookup
  function automatic logic [ADDRESS_BITS-1:0] index_address(slot_t slot, logic [31:0] triangle);
    logic [31:0] index;
    index = triangle + slot.triangle_offset;
    if (slot.index_size)
      return {slot.index_base[ADDRESS_BITS-1:2], 2'b00} + {index, 2'b00};
    return {slot.index_base[ADDRESS_BITS-1:2], 2'b00} + {index, 1'b0};
  endfunction

  // The lookup function before the two-state option
  function automatic lookup_t four_state_lookup(slot_t slot, logic [31:0] triangle, logic [MICRO_BITS-1:0] micro);
    lookup_t result;
    logic [ADDRESS_BITS-1:0] address;
    logic [31:0] value;
    logic [63:0] descriptor;
    logic [31:0] data_offset;
    logic [15:0] level;
    logic [15:0] format;
    logic [MICRO_BITS-1:0] micro_index;
    logic [MICRO_BITS:0] bit_offset;
    logic [2:0] position;
    logic [7:0] state_byte;

    result = '0;
    if (!slot.enable) begin
      result.state = STATE_UNKNOWN_OPAQUE;
      return result;
    end

    // Level 0, index
    address = index_address(slot, triangle);
    result.sector[0] = address[ADDRESS_BITS-1:5];
    result.accesses = 2'd1;
    if (slot.index_size) begin
      value = read_bytes(address, 4);
    end else begin
      value = read_bytes(address, 2);
      value = {{16{value[15]}}, value[15:0]};
    end
    if (value[31]) begin
      if ($signed(value) >= -32'sd4)
        result.state = 2'(-$signed(value) - 32'sd1);
      else
        result.state = STATE_UNKNOWN_OPAQUE;
      return result;
    end

    // Level 1, descriptor
    address = {slot.desc_base[ADDRESS_BITS-1:3], 3'b000} + {value, 3'b000};
    result.sector[1] = address[ADDRESS_BITS-1:5];
    result.accesses = 2'd2;
    descriptor = read_bytes(address, 8);
    data_offset = descriptor[31:0];
    level = descriptor[47:32];
    format = descriptor[63:48];
    if ((format != FORMAT_2_STATE && format != FORMAT_4_STATE) || level > 16'(MAX_SUBDIVISION)) begin
      result.state = STATE_UNKNOWN_OPAQUE;
      return result;
    end

    // Level 2, state
    micro_index = micro & MICRO_BITS'((64'd1 << (2 * level)) - 64'd1);
    bit_offset = (format == FORMAT_4_STATE) ? {micro_index, 1'b0} : {1'b0, micro_index};
    address = slot.data_base + ADDRESS_BITS'(data_offset) + ADDRESS_BITS'(bit_offset >> 3);
    position = bit_offset[2:0];
    result.sector[2] = address[ADDRESS_BITS-1:5];
    result.accesses = 2'd3;
    state_byte = read_byte(address);
    if (format == FORMAT_4_STATE)
      result.state = state_byte[position +: 2];
    else
      result.state = {1'b0, state_byte[position]};
    return result;
  endfunction

  // Two-state option, on every answer
  function automatic lookup_t lookup(slot_t slot, logic [31:0] triangle, logic [MICRO_BITS-1:0] micro);
    lookup_t result;
    result = four_state_lookup(slot, triangle, micro);
    if (slot.two_state)
      result.state[1] = 1'b0;
    return result;
  endfunction

  // Slot registers
  // Word 3 of a slot is CONTROL and has no staging copy.
  logic [31:0] staged_word [SLOTS][8];
  slot_t committed [SLOTS];

  function automatic void reset_registers();
    for (int s = 0; s < SLOTS; s++) begin
      committed[s] = '0;
      for (int w = 0; w < 8; w++)
        staged_word[s][w] = '0;
    end
  endfunction

  function automatic slot_t staged_slot(int s, logic enable, logic index_size, logic two_state);
    slot_t slot;
    slot.enable = enable;
    slot.index_size = index_size;
    slot.two_state = two_state;
    slot.index_base = {staged_word[s][1][20:0], staged_word[s][0]};
    slot.triangle_offset = staged_word[s][2];
    slot.desc_base = {staged_word[s][5][20:0], staged_word[s][4]};
    slot.data_base = {staged_word[s][7][20:0], staged_word[s][6]};
    return slot;
  endfunction

  function automatic logic [31:0] register_read(logic [7:0] address);
    int s;
    int w;
    if (address[7])
      return '0;
    s = int'(address[6:5]);
    w = int'(address[4:2]);
    if (w == 3)
      return {28'd0, committed[s].two_state, 1'b0, committed[s].index_size, committed[s].enable};
    return staged_word[s][w];
  endfunction

  // The slot that a write to CONTROL would commit, for the bench to allow either side of a commit
  function automatic slot_t commit_preview(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    int s;
    s = int'(address[6:5]);
    if (!strobe[0])
      return staged_slot(s, committed[s].enable, committed[s].index_size, committed[s].two_state);
    return staged_slot(s, data[0], data[1], data[3]);
  endfunction

  function automatic bit is_control(logic [7:0] address);
    return !address[7] && address[4:2] == 3'd3;
  endfunction

  function automatic void register_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    int s;
    int w;
    logic [31:0] mask;
    if (address[7])
      return;
    s = int'(address[6:5]);
    w = int'(address[4:2]);
    if (w == 3) begin
      committed[s] = commit_preview(address, data, strobe);
      return;
    end
    for (int k = 0; k < 4; k++)
      if (strobe[k])
        staged_word[s][w][8*k +: 8] = data[8*k +: 8];
    mask = (w == 1 || w == 5 || w == 7) ? 32'h001f_ffff : 32'hffff_ffff;
    staged_word[s][w] = staged_word[s][w] & mask;
  endfunction

endpackage
