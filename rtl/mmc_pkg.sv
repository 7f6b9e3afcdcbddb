// Micromap array block cache, shared sizes and field layouts
package mmc_pkg;

  // Block shape
  localparam int BANKS = 8;
  localparam int PORTS = 2;
  localparam int SLOTS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 32;
  localparam int SECTORS = 4;

  // Addresses
  localparam int ADDRESS_BITS = 53;
  localparam int LINE_BITS = 46;
  localparam int SECTOR_ADDRESS_BITS = 48;
  localparam int TAG_BITS = 38;

  // Request and response
  localparam int REQUEST_TAG_BITS = 14;
  localparam int TRIANGLE_BITS = 32;
  localparam int MICRO_BITS = 24;
  localparam int REQUEST_BITS = 72;
  localparam int RESPONSE_BITS = 16;

  // Miss tracking
  localparam int MISS_ENTRIES = 24;
  localparam int ENTRY_BITS = 5;

  // Bank resources that the crossbar holds credits for
  localparam int INPUT_DEPTH = 4;
  localparam int LEVEL1_DEPTH = 8;
  localparam int LEVEL2_DEPTH = 8;
  localparam int RESPONSE_DEPTH = 24;
  localparam int POOL_DEPTH = 24;
  localparam int CREDIT_BITS = 5;

  // Top holding queues for each bank source and level, and for each bank at a response merge
  localparam int HOLD_DEPTH = 2;
  localparam int MERGE_DEPTH = 4;
  localparam int MISS_DEPTH = 2;
  localparam int FILL_DEPTH = 2;

  // Lookup states
  localparam logic [1:0] STATE_TRANSPARENT = 2'd0;
  localparam logic [1:0] STATE_OPAQUE = 2'd1;
  localparam logic [1:0] STATE_UNKNOWN_TRANSPARENT = 2'd2;
  localparam logic [1:0] STATE_UNKNOWN_OPAQUE = 2'd3;

  // Descriptor formats
  localparam logic [15:0] FORMAT_2_STATE = 16'd1;
  localparam logic [15:0] FORMAT_4_STATE = 16'd2;
  localparam int MAX_SUBDIVISION = 12;

  // Access levels
  localparam logic [1:0] LEVEL_INDEX = 2'd0;
  localparam logic [1:0] LEVEL_DESCRIPTOR = 2'd1;
  localparam logic [1:0] LEVEL_STATE = 2'd2;

  // Crossbar access, 96 bits
  typedef struct packed {
    logic [1:0] level;
    logic port;
    logic [REQUEST_TAG_BITS-1:0] tag;
    logic [1:0] slot;
    logic [ADDRESS_BITS-1:0] address;
    logic [MICRO_BITS-1:0] aux;
  } access_t;

  // Finished lookup from a bank, 19 bits
  typedef struct packed {
    logic port;
    logic [1:0] slot;
    logic [REQUEST_TAG_BITS-1:0] tag;
    logic [1:0] state;
  } bank_response_t;

  // Miss request from a bank, 53 bits
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [SECTOR_ADDRESS_BITS-1:0] sector;
  } miss_t;

  // Slot shadow write to the banks, 107 bits in the low bits of the 108-bit bus.
  // DESC_BASE bits [2:0] are taken as 0, so they are not carried.
  typedef struct packed {
    logic [1:0] slot;
    logic enable;
    logic index_size;
    logic [ADDRESS_BITS-1:3] desc_base;
    logic [ADDRESS_BITS-1:0] data_base;
  } slot_config_t;

  // Line address of a byte address
  function automatic logic [LINE_BITS-1:0] line_of(input logic [ADDRESS_BITS-1:0] address);
    return address[ADDRESS_BITS-1:7];
  endfunction

  // Bank hash, so that strided arrays spread over banks
  function automatic logic [2:0] bank_of(input logic [ADDRESS_BITS-1:0] address);
    logic [LINE_BITS-1:0] line;
    line = address[ADDRESS_BITS-1:7];
    return line[2:0] ^ line[10:8] ^ line[18:16];
  endfunction

endpackage
