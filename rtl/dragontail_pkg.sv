// Dragontail-MDP shared sizes

package dragontail_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 5;
  localparam int TIER_DEPTH = 5;
  localparam int REREAD_WAIT = 8;
  localparam int TAG_WIDTH = 16;
  localparam int SHARDS = 8;
  localparam int BOOKS = 64;
  localparam int LEVELS = 8;

  // record widths
  localparam int DELTA_BITS = 128;
  localparam int TOP_BITS = 192;
  localparam int T5_BITS = 384;
  localparam int FD_BITS = 128;

  // copies of each word select in the shard, one per 16-bit slice of a level
  localparam int SELECT_COPIES = 4;

  // scan chains
  localparam int SHARD_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = SHARDS * SHARD_CHAINS + TOP_CHAINS;

  // actions
  localparam logic [1:0] ACTION_ADD = 2'd1;
  localparam logic [1:0] ACTION_CHANGE = 2'd2;
  localparam logic [1:0] ACTION_DELETE = 2'd3;

  // full-depth status
  localparam logic [2:0] STATUS_APPLIED = 3'd0;
  localparam logic [2:0] STATUS_BAD_ACTION = 3'd1;
  localparam logic [2:0] STATUS_BAD_QUANTITY = 3'd2;
  localparam logic [2:0] STATUS_DUPLICATE = 3'd3;
  localparam logic [2:0] STATUS_NOT_FOUND = 3'd4;
  localparam logic [2:0] STATUS_BEYOND = 3'd5;

  // change class
  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_FULL = 2'd1;
  localparam logic [1:0] CLASS_FIVE = 2'd2;
  localparam logic [1:0] CLASS_TOP = 2'd3;

endpackage
