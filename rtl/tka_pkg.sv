package tka_pkg;

  // sizes
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int LEAVES = 32;
  localparam int LEAF_W = 5;
  localparam int DIST_W = 16;
  localparam int VID_W = 32;
  localparam int SHARD_W = 6;
  localparam int SHARDS_W = 7;
  localparam int FILL_W = 6;
  localparam int SCORE_W = 23;
  localparam int ELEMENTS = 128;
  localparam int BEAT_BYTES = 32;
  localparam int MAX_READS = 32;

  localparam logic [DIST_W-1:0] DIST_EMPTY = 16'hFFFF;

  // record kinds on cand_data
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_CAND = 2'd1;
  localparam logic [1:0] KIND_DONE = 2'd2;
  localparam logic [1:0] KIND_BOTH = 2'd3;

  // one operation of the insertion engine, as held in the candidate queue
  typedef struct packed {
    logic init;
    logic cand;
    logic done;
    logic [SHARDS_W-1:0] shards;
    logic [SHARD_W-1:0] shard;
    logic [SLOT_W-1:0] slot;
    logic [DIST_W-1:0] distance;
    logic [VID_W-1:0] vid;
  } op_t;

  // ID macro of a word of four leaves
  // leaf bit 2, exchanged on slots of odd parity, so that queries with
  // neighbouring slot numbers that fill in step write different macros
  function automatic logic id_macro(input logic [SLOT_W-1:0] slot, input logic leaf_bit2);
    return leaf_bit2 ^ (^slot);
  endfunction

  // tree-node row of the index macro
  localparam int NODE_BITS = 31 * LEAF_W;
  localparam int ROW_FILL_LSB = NODE_BITS;
  localparam int ROW_DONE_CNT_LSB = ROW_FILL_LSB + FILL_W;
  localparam int ROW_SHARDS_LSB = ROW_DONE_CNT_LSB + SHARDS_W;
  localparam int ROW_BITMAP_LSB = ROW_SHARDS_LSB + SHARDS_W;

  // status words read over the handshake
  localparam int STAT_RECORDS = 0;
  localparam int STAT_FILTERED = 1;
  localparam int STAT_INACTIVE = 2;
  localparam int STAT_LATE = 3;
  localparam int STAT_INSERTED = 4;
  localparam int STAT_DONE_ERRORS = 5;
  localparam int STAT_BOUNDS = 6;
  localparam int STAT_QUERIES = 7;
  localparam int STAT_READ_ERRORS = 8;
  localparam int STAT_ACTIVE_LO = 9;
  localparam int STAT_ACTIVE_HI = 10;
  localparam int STAT_WORDS = 11;

  // sticky error flags
  localparam int ERR_DONE = 0;
  localparam int ERR_READ = 1;
  localparam int ERR_INACTIVE = 2;
  localparam int ERR_LOAD = 3;
  localparam int ERR_FLAGS = 4;

endpackage
