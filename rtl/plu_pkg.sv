package plu_pkg;

  // sizing
  localparam int SLICE_QUEUE_DEPTH = 16;

  // unit shape
  localparam int NUM_CORES = 4;
  localparam int NUM_SLICES = 8;
  localparam int BANKS_PER_SLICE = 2;
  localparam int NUM_BANKS = NUM_SLICES * BANKS_PER_SLICE;
  localparam int LINK_BUFFER_DEPTH = 4;
  localparam int WAKE_BUFFER_DEPTH = 4;

  // acquires leave this many queue credits to releases
  localparam int ACQUIRE_CREDIT_RESERVE = 2;

  // widths
  localparam int COORD_WIDTH = 11;
  localparam int MASK_WIDTH = 4;
  localparam int WARP_WIDTH = 10;
  localparam int TAG_WIDTH = 10;
  localparam int CORE_WIDTH = 2;
  localparam int SLICE_WIDTH = 3;
  localparam int ADDRESS_WIDTH = 8;
  localparam int OFFSET_WIDTH = 6;
  localparam int REQUEST_WIDTH = 48;
  localparam int WAKE_WIDTH = 24;
  localparam int SLICE_REQUEST_WIDTH = 36;
  localparam int SLICE_WAKE_WIDTH = 26;
  localparam int STATE_WIDTH = 128;
  localparam int WAITER_WIDTH = 34;
  localparam int SCAN_CHAINS_PER_SLICE = 4;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS = NUM_SLICES * SCAN_CHAINS_PER_SLICE + SCAN_CHAINS_TOP;

  // request op codes
  localparam logic [1:0] OP_ACQUIRE = 2'b01;
  localparam logic [1:0] OP_RELEASE = 2'b10;

  // core request, 48 bits
  typedef struct packed {
    logic [1:0] op;
    logic [COORD_WIDTH-1:0] quad_y;
    logic [COORD_WIDTH-1:0] quad_x;
    logic [MASK_WIDTH-1:0] mask;
    logic [WARP_WIDTH-1:0] warp;
    logic [TAG_WIDTH-1:0] tag;
  } request_t;

  // wake to a core, 24 bits
  typedef struct packed {
    logic [WARP_WIDTH-1:0] warp;
    logic [TAG_WIDTH-1:0] tag;
    logic [MASK_WIDTH-1:0] mask;
  } wake_t;

  // request on a slice link, 36 bits
  typedef struct packed {
    logic acquire;
    logic bank;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [MASK_WIDTH-1:0] mask;
    logic [CORE_WIDTH-1:0] core;
    logic [WARP_WIDTH-1:0] warp;
    logic [TAG_WIDTH-1:0] tag;
  } slice_request_t;

  // wake on a slice link, 26 bits
  typedef struct packed {
    logic [CORE_WIDTH-1:0] core;
    wake_t wake;
  } slice_wake_t;

  // one pixel of a state word, 32 bits
  typedef struct packed {
    logic [1:0] reserved;
    logic list_valid;
    logic [ADDRESS_WIDTH-1:0] tail;
    logic [ADDRESS_WIDTH-1:0] head;
    logic [TAG_WIDTH-1:0] owner_tag;
    logic [CORE_WIDTH-1:0] owner_core;
    logic held;
  } pixel_state_t;

  // waiter entry, 34 bits
  typedef struct packed {
    logic [3:0] reserved;
    logic [ADDRESS_WIDTH-1:0] next;
    logic [CORE_WIDTH-1:0] core;
    logic [WARP_WIDTH-1:0] warp;
    logic [TAG_WIDTH-1:0] tag;
  } waiter_t;

endpackage
