// Extract stage: takes the lookup's field from the hit half word and forms the next access or the
// response. An index gives the descriptor address, a descriptor the state byte address, and a state
// byte the response. Special and negative indices, bad formats and levels above 12 end the lookup
// early, and the next-level output entry that it held is returned.
module mmc_bank_extract
  import mmc_pkg::*;
(
  // Hit from the extract register
  input  logic active,
  input  access_t access,
  input  logic [63:0] word,

  // Shadow copy of the access's slot
  input  logic index_size,
  input  logic [ADDRESS_BITS-1:3] desc_base,
  input  logic [ADDRESS_BITS-1:0] data_base,

  // Next access, response and the output entry that is not needed
  output logic next_valid,
  output access_t next_access,
  output logic response_valid,
  output bank_response_t response,
  output logic unneeded_level1,
  output logic unneeded_level2
);

  logic is_index;
  logic is_descriptor;

  logic [15:0] index16;
  logic [31:0] index32;
  logic [31:0] index;
  logic index_negative;
  logic index_special;
  logic [ADDRESS_BITS-1:3] descriptor_address;

  logic [63:0] descriptor;
  logic [31:0] data_offset;
  logic [15:0] subdivision;
  logic [15:0] format;
  logic four_state;
  logic descriptor_good;
  logic [MICRO_BITS-1:0] micro_mask;
  logic [MICRO_BITS-1:0] micro;
  logic [MICRO_BITS:0] bit_offset;
  logic [ADDRESS_BITS-1:0] state_address;

  logic [7:0] state_byte;
  logic [1:0] state_pair;
  logic [1:0] state;
  logic [1:0] response_state;

  assign is_index = (access.level == LEVEL_INDEX);
  assign is_descriptor = (access.level == LEVEL_DESCRIPTOR);

  // Level 0, index
  assign index16 = word[16*access.address[2:1] +: 16];
  assign index32 = word[32*access.address[2] +: 32];
  assign index = index_size ? index32 : {{16{index16[15]}}, index16};
  assign index_negative = index[31];
  assign index_special = &index[31:2];
  assign descriptor_address = desc_base + (ADDRESS_BITS - 3)'(index[30:0]);

  // Level 1, descriptor
  assign descriptor = word;
  assign data_offset = descriptor[31:0];
  assign subdivision = descriptor[47:32];
  assign format = descriptor[63:48];
  assign four_state = (format == FORMAT_4_STATE);
  assign descriptor_good = (format == FORMAT_2_STATE || four_state) && subdivision <= 16'(MAX_SUBDIVISION);
  always_comb begin
    for (int i = 0; i < MICRO_BITS; i++)
      micro_mask[i] = (i / 2) < int'(subdivision[3:0]);
  end
  assign micro = access.aux & micro_mask;
  assign bit_offset = four_state ? {micro, 1'b0} : {1'b0, micro};
  assign state_address = data_base + ADDRESS_BITS'(data_offset) + ADDRESS_BITS'(bit_offset[MICRO_BITS:3]);

  // Level 2, state byte
  assign state_byte = word[8*access.address[2:0] +: 8];
  assign state_pair = 2'(state_byte >> access.aux[2:0]);
  assign state = access.aux[3] ? state_pair : {1'b0, state_pair[0]};

  // Next access
  assign next_valid = active && ((is_index && !index_negative) || (is_descriptor && descriptor_good));
  always_comb begin
    next_access = access;
    if (is_index) begin
      next_access.level = LEVEL_DESCRIPTOR;
      next_access.address = {descriptor_address, 3'b000};
    end else begin
      next_access.level = LEVEL_STATE;
      next_access.address = state_address;
      next_access.aux = {20'h00000, four_state, bit_offset[2:0]};
    end
  end

  // Response
  assign response_valid = active && !next_valid;
  always_comb begin
    if (is_index)
      response_state = index_special ? ~index[1:0] : STATE_UNKNOWN_OPAQUE;
    else if (is_descriptor)
      response_state = STATE_UNKNOWN_OPAQUE;
    else
      response_state = state;
  end
  assign response.port = access.port;
  assign response.slot = access.slot;
  assign response.tag = access.tag;
  assign response.state = response_state;

  // Output entries returned at an early end
  assign unneeded_level1 = active && is_index && index_negative;
  assign unneeded_level2 = active && is_descriptor && !descriptor_good;

endmodule
