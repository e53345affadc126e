package l2_pkg;

  // geometry
  localparam int BANKS = 2;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int SET_BITS = 6;
  localparam int WAY_BITS = 2;
  localparam int ROW_BITS = SET_BITS + WAY_BITS;
  localparam int TAG_BITS = 32;
  localparam int LINE_BITS = TAG_BITS + SET_BITS + 1;
  localparam int ID_BITS = 6;

  // line and word sizes
  localparam int WORDS = 8;
  localparam int WORD_BITS = 64;
  localparam int WORD_CHECK_BITS = 32;
  localparam int DATA_BITS = WORDS * WORD_BITS;
  localparam int CHECK_BITS = WORDS * WORD_CHECK_BITS;
  localparam int MASK_BITS = DATA_BITS / 8;
  localparam int BEAT_BITS = DATA_BITS / 2;
  localparam int BEAT_MASK_BITS = MASK_BITS / 2;
  localparam int DATA_MACROS = 4;
  localparam int DATA_MACRO_BITS = DATA_BITS / DATA_MACROS;
  localparam int CHECK_MACRO_BITS = CHECK_BITS / DATA_MACROS;

  // tag entries
  localparam int ENTRY_BITS = 36;
  localparam int ENTRY_CHECK_BITS = 24;
  localparam int ENTRY_SLOT_BITS = 64;
  localparam int TAG_ROW_BITS = WAYS * ENTRY_SLOT_BITS;
  localparam int VALID_BIT = 32;
  localparam int DIRTY_BIT = 33;

  // fill trackers
  localparam int TRACKERS_PER_BANK = 6;
  localparam int TRACKERS = BANKS * TRACKERS_PER_BANK;
  localparam int TRACKER_BITS = 4;
  localparam int TRACKER_INDEX_BITS = 3;

  // fill tracker states
  localparam logic [2:0] TRACKER_FREE = 3'd0;
  localparam logic [2:0] TRACKER_VICTIM_READ = 3'd1;
  localparam logic [2:0] TRACKER_VICTIM_WAIT = 3'd2;
  localparam logic [2:0] TRACKER_REQUEST = 3'd3;
  localparam logic [2:0] TRACKER_ISSUED = 3'd4;
  localparam logic [2:0] TRACKER_FILLING = 3'd5;

  // scrub tracker states
  localparam logic [1:0] SCRUB_IDLE = 2'd0;
  localparam logic [1:0] SCRUB_READ = 2'd1;
  localparam logic [1:0] SCRUB_WRITEBACK = 2'd2;

  // fill buffers shared by the banks
  localparam int FILL_BUFFERS = 2;

  // victim buffers of each bank
  localparam int VICTIM_ENTRIES = 2;

  // response queue
  localparam int RESPONSE_ENTRIES = 6;
  localparam int RESPONSE_INDEX_BITS = 3;
  localparam int CREDIT_BITS = 4;

  // scrub arbitration
  localparam int SCRUB_URGENT_CYCLES = 16;

endpackage
