package bank_group_pkg;

  // Sizing
  localparam int WAYS = 4;
  localparam int BANKS = 8;
  localparam int PAIRS = BANKS / 2;
  localparam int ROWS = 256;
  localparam int ROW_W = 8;
  localparam int BANK_W = 3;
  localparam int WAY_W = 3;

  // Entry layout
  localparam int KEY_W = 104;
  localparam int ACTION_W = 20;
  localparam int ENTRY_W = 128;
  localparam int ROW_DATA_W = WAYS * ENTRY_W;
  localparam int ENTRY_ACTION_LSB = 104;
  localparam int ENTRY_VALID_BIT = 124;
  localparam int ENTRY_SPARE_LSB = 125;
  localparam int ENTRY_PARITY_BIT = 127;

  // Replays serve a slot 4 to 4 + REPLAY_AGES - 1 slots after it
  localparam int REPLAY_AGES = 5;
  localparam int AGE_W = 3;

  // Scan chains per level
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = 5 * PART_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_RING_CHAINS;

  // Update port operations
  localparam logic [1:0] UPDATE_INSERT = 2'd0;
  localparam logic [1:0] UPDATE_CLEAR = 2'd1;
  localparam logic [1:0] UPDATE_MOVE = 2'd2;
  localparam logic [1:0] UPDATE_MOVE_GIVEN = 2'd3;

  // Data bank operation, one per bank per slot
  localparam logic [1:0] BANK_IDLE = 2'd0;
  localparam logic [1:0] BANK_READ = 2'd1;
  localparam logic [1:0] BANK_WRITE = 2'd2;

  // Parity partition operation, one per slot
  localparam logic [2:0] PARITY_IDLE = 3'd0;
  localparam logic [2:0] PARITY_LOOKUP_REBUILD = 3'd1;
  localparam logic [2:0] PARITY_REPLAY = 3'd2;
  localparam logic [2:0] PARITY_JOIN = 3'd3;
  localparam logic [2:0] PARITY_UPDATE_READ = 3'd4;
  localparam logic [2:0] PARITY_WRITE = 3'd5;
  localparam logic [2:0] PARITY_CLEAR = 3'd6;
  localparam logic [2:0] PARITY_SCRUB_READ = 3'd7;

  function automatic logic entry_parity_error(input logic [ENTRY_W-1:0] entry);
    return ^entry;
  endfunction

endpackage
