// Latina-LSU shared types and codes
package lsu_pkg;

  // Address fields
  localparam int ADDR_W = 36;
  localparam int LINE_W = 30;
  localparam int DWORD_W = 33;
  localparam int TAG_W = 24;
  localparam int SET_W = 6;
  localparam int AGE_W = 8;
  localparam int WAYS = 8;
  localparam int MISS_IDS = 4;
  localparam int LQ_DEPTH = 40;
  localparam int LOCKS = 4;

  // Replay causes on ldr_cause
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_MISS = 3'd1;
  localparam logic [2:0] CAUSE_PARTIAL = 3'd2;
  localparam logic [2:0] CAUSE_PENDING = 3'd3;
  localparam logic [2:0] CAUSE_ATOMIC = 3'd4;
  localparam logic [2:0] CAUSE_MISS_FULL = 3'd5;
  localparam logic [2:0] CAUSE_CONFLICT = 3'd6;
  localparam logic [2:0] CAUSE_PARITY = 3'd7;

  // Operations on st_op
  localparam logic [3:0] OP_STORE = 4'd0;
  localparam logic [3:0] OP_SWAP = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_AND = 4'd3;
  localparam logic [3:0] OP_OR = 4'd4;
  localparam logic [3:0] OP_XOR = 4'd5;
  localparam logic [3:0] OP_SMIN = 4'd6;
  localparam logic [3:0] OP_SMAX = 4'd7;
  localparam logic [3:0] OP_UMIN = 4'd8;
  localparam logic [3:0] OP_UMAX = 4'd9;

  // Line states
  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  // Ages are modular: a is older than b when a - b wraps negative
  function automatic logic age_older(input logic [AGE_W-1:0] a, input logic [AGE_W-1:0] b);
    logic [AGE_W-1:0] difference;
    difference = a - b;
    return difference[AGE_W-1];
  endfunction

  function automatic logic is_atomic(input logic [3:0] op);
    return (op >= OP_SWAP) && (op <= OP_UMAX);
  endfunction

  // Queues, lock table and configuration
  localparam int COUNTERS = 8;
  localparam int EVENT_LOAD = 0;
  localparam int EVENT_LOAD_HIT = 1;
  localparam int EVENT_LOAD_REPLAY = 2;
  localparam int EVENT_STORE_DRAIN = 3;
  localparam int EVENT_SNOOP = 4;
  localparam int EVENT_SNOOP_HIT = 5;
  localparam int EVENT_ORDER_REPLAY = 6;
  localparam int EVENT_MISS = 7;

  // Tag row: eight 32-bit ways of {parity, 5'b0, state, tag}
  localparam int ENTRY_W = 32;
  localparam int ROW_W = WAYS * ENTRY_W;
  localparam int PLRU_W = WAYS - 1;

  function automatic logic [ENTRY_W-1:0] tag_entry(input logic [TAG_W-1:0] tag, input logic [1:0] state);
    logic parity;
    parity = ^{state, tag};
    return {parity, 5'b0, state, tag};
  endfunction

  function automatic logic entry_bad(input logic [ENTRY_W-1:0] entry);
    return ^entry;
  endfunction

  // Tag engine operations
  localparam logic [2:0] TOP_LOOKUP = 3'd0;
  localparam logic [2:0] TOP_INSTALL = 3'd1;
  localparam logic [2:0] TOP_SHARE = 3'd2;
  localparam logic [2:0] TOP_INVAL = 3'd3;
  localparam logic [2:0] TOP_OWN = 3'd4;

  // Tag engine requesters, highest priority first
  localparam int REQUESTERS = 4;
  localparam int RQ_SNOOP = 0;
  localparam int RQ_MISS = 1;
  localparam int RQ_SCRUB = 2;
  localparam int RQ_DRAIN = 3;

  function automatic logic [SET_W-1:0] line_set(input logic [LINE_W-1:0] line);
    return line[SET_W-1:0];
  endfunction

  function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
    return line[LINE_W-1:SET_W];
  endfunction

  // Pseudo-LRU tree: node 0 picks a half, nodes 1-2 a quarter, nodes 3-6 a way
  function automatic logic [2:0] plru_victim(input logic [PLRU_W-1:0] tree);
    logic half;
    logic quarter;
    logic leaf;
    half = tree[0];
    quarter = tree[1 + half];
    leaf = tree[3 + 2 * half + quarter];
    return {half, quarter, leaf};
  endfunction

  function automatic logic [PLRU_W-1:0] plru_touch(input logic [PLRU_W-1:0] tree, input logic [2:0] way);
    logic [PLRU_W-1:0] result;
    result = tree;
    result[0] = !way[2];
    result[1 + way[2]] = !way[1];
    result[3 + 2 * way[2] + way[1]] = !way[0];
    return result;
  endfunction

  function automatic logic [2:0] onehot_index(input logic [WAYS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        index = index | 3'(w);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] first_index(input logic [WAYS-1:0] bits);
    logic [2:0] index;
    index = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (bits[w]) begin
        index = 3'(w);
      end
    end
    return index;
  endfunction

endpackage
