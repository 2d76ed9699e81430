// Architectural reference for the load-store unit testbench
package lsu_ref_model;

  typedef enum int {KIND_LOAD, KIND_STORE, KIND_ATOMIC} kind_t;

  // Line states as the L2 sees them
  typedef enum int {LINE_I, LINE_S, LINE_E, LINE_M} line_state_t;

  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_MISS = 1;
  localparam int CAUSE_PARTIAL = 2;
  localparam int CAUSE_PENDING = 3;
  localparam int CAUSE_ATOMIC = 4;
  localparam int CAUSE_MISS_FULL = 5;
  localparam int CAUSE_CONFLICT = 6;
  localparam int CAUSE_PARITY = 7;

  function automatic bit older(input bit [7:0] a, input bit [7:0] b);
    bit [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  function automatic bit older_or_same(input bit [7:0] a, input bit [7:0] b);
    return (a == b) || older(a, b);
  endfunction

  function automatic string cause_name(input int cause);
    case (cause)
      0: return "none";
      1: return "miss";
      2: return "partial overlap";
      3: return "line pending";
      4: return "older atomic";
      5: return "miss table full";
      6: return "slot conflict";
      default: return "tag parity";
    endcase
  endfunction

  // Only these mask and op pairs make an atomic, everything else acts as a plain store
  function automatic bit is_atomic(input bit [3:0] op, input bit [7:0] mask);
    return (op >= 1) && (op <= 9) && (mask == 8'h0F || mask == 8'hF0 || mask == 8'hFF);
  endfunction

  function automatic bit [63:0] lane_mask(input bit [7:0] mask);
    bit [63:0] bits;
    for (int i = 0; i < 8; i++)
      bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic bit [63:0] atomic_word(input bit [3:0] op, input bit [63:0] old, input bit [63:0] operand,
                                            input int width);
    bit [63:0] result;
    bit [63:0] a;
    bit [63:0] b;
    bit signed_less;
    bit unsigned_less;
    a = old;
    b = operand;
    if (width == 32) begin
      a = {32'd0, old[31:0]};
      b = {32'd0, operand[31:0]};
      signed_less = $signed(old[31:0]) < $signed(operand[31:0]);
    end else begin
      signed_less = $signed(old) < $signed(operand);
    end
    unsigned_less = a < b;
    case (op)
      1: result = b;
      2: result = a + b;
      3: result = a & b;
      4: result = a | b;
      5: result = a ^ b;
      6: result = signed_less ? a : b;
      7: result = signed_less ? b : a;
      8: result = unsigned_less ? a : b;
      9: result = unsigned_less ? b : a;
      default: result = b;
    endcase
    if (width == 32)
      result = {32'd0, result[31:0]};
    return result;
  endfunction

  // New doubleword lanes of an atomic, from the old doubleword and the operand lanes
  function automatic bit [63:0] atomic_result(input bit [3:0] op, input bit [7:0] mask, input bit [63:0] old,
                                              input bit [63:0] operand);
    bit [63:0] word;
    case (mask)
      8'h0F: begin
        word = atomic_word(op, {32'd0, old[31:0]}, {32'd0, operand[31:0]}, 32);
        return {32'd0, word[31:0]};
      end
      8'hF0: begin
        word = atomic_word(op, {32'd0, old[63:32]}, {32'd0, operand[63:32]}, 32);
        return {word[31:0], 32'd0};
      end
      default: return atomic_word(op, old, operand, 64);
    endcase
  endfunction

  // One access of the core's program
  class lsu_op;
    int          seq;
    kind_t       kind;
    bit [7:0]    age;
    bit [32:0]   dword;
    bit [7:0]    mask;
    bit [63:0]   data;
    bit [3:0]    op;

    // Core-side progress
    bit          taken;
    longint      taken_edge;
    longint      first_taken_edge;
    bit          done;
    bit [63:0]   result;
    bit          retired;
    longint      retired_edge;
    bit          visible;
    bit          value_known;
    bit [63:0]   value;
    bit          hold_issue;
    bit          hold_retire;
    longint      issue_after;
    int          replays;
    int          last_cause;
    int          first_cause;
    int          flushes;
    bit          flagged;
    longint      flagged_at;
    longint      last_flagged_at;
    longint      replayed_at;
    longint      done_at;
    bit          immediate_checked;

    function new(int seq_number, kind_t op_kind, bit [7:0] op_age, bit [32:0] op_dword, bit [7:0] op_mask,
                 bit [63:0] op_data, bit [3:0] op_code);
      seq = seq_number;
      kind = op_kind;
      age = op_age;
      dword = op_dword;
      mask = op_mask;
      data = op_data & lane_mask(op_mask);
      op = op_code;
      restart();
      hold_issue = 0;
      hold_retire = 0;
      issue_after = 0;
      replays = 0;
      first_cause = 0;
      flushes = 0;
      first_taken_edge = -1;
      last_flagged_at = -1;
      replayed_at = -100;
      retired = 0;
      retired_edge = -1;
      visible = 0;
    endfunction

    // Back to the state before issue, after a flush
    function void restart();
      taken = 0;
      taken_edge = -1;
      done = 0;
      result = '0;
      flagged = 0;
      flagged_at = -1;
      done_at = -1;
      immediate_checked = 0;
      last_cause = 0;
      value_known = (kind == KIND_STORE);
      value = (kind == KIND_STORE) ? data : '0;
    endfunction

    function bit writes(bit [7:0] bytes);
      return (kind != KIND_LOAD) && ((mask & bytes) != 0);
    endfunction

    function bit [29:0] line();
      return dword[32:3];
    endfunction

    function string describe();
      string name;
      case (kind)
        KIND_LOAD: name = "load";
        KIND_STORE: name = "store";
        default: name = "atomic";
      endcase
      return $sformatf("%s age %0d addr %h mask %h", name, age, {dword, 3'b000}, mask);
    endfunction
  endclass

  // Memory image, line states and the core's program in order
  class lsu_reference;
    bit [63:0]   image[bit [32:0]];
    line_state_t state[bit [29:0]];
    bit          granted_dirty[bit [29:0]];

    // Unretired accesses in program order, then retired stores not yet seen in memory
    lsu_op       ops[$];
    lsu_op       retired_stores[$];

    // Stores taken as written back that may still be queued, with the count of stores retired before them
    lsu_op       maybe_queued[$];
    longint      maybe_queued_serial[$];
    longint      retired_serial;

    // Bytes of retired stores that are certainly in the cache, since the store queue cannot hold them
    bit [63:0]   absorbed_data[bit [32:0]];
    bit [7:0]    absorbed_mask[bit [32:0]];
    int          queue_bound;

    function new(int store_queue_bound);
      queue_bound = store_queue_bound;
      retired_serial = 0;
    endfunction

    // A core reset loses the cache contents and every access in flight
    function void reset_core();
      maybe_queued.delete();
      maybe_queued_serial.delete();
      state.delete();
      granted_dirty.delete();
      ops.delete();
      retired_stores.delete();
      absorbed_data.delete();
      absorbed_mask.delete();
    endfunction

    static function bit [63:0] initial_value(bit [32:0] dword);
      bit [63:0] mixed;
      mixed = {dword[31:0], ~dword[31:0]} ^ 64'h9E37_79B9_7F4A_7C15;
      mixed = mixed ^ (mixed >> 29);
      mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
      mixed = mixed ^ (mixed >> 32);
      return mixed;
    endfunction

    function bit [63:0] memory(bit [32:0] dword);
      if (image.exists(dword))
        return image[dword];
      return initial_value(dword);
    endfunction

    function bit [127:0] memory_row(bit [29:0] line, int row);
      return {memory({line, 3'(2 * row + 1)}), memory({line, 3'(2 * row)})};
    endfunction

    function void write_memory(bit [32:0] dword, bit [63:0] data, bit [7:0] mask);
      bit [63:0] bits;
      bits = lane_mask(mask);
      image[dword] = (memory(dword) & ~bits) | (data & bits);
    endfunction

    function line_state_t line_state(bit [29:0] line);
      if (state.exists(line))
        return state[line];
      return LINE_I;
    endfunction

    function void set_line(bit [29:0] line, line_state_t new_state, bit dirty);
      state[line] = new_state;
      granted_dirty[line] = dirty;
    endfunction

    function bit known_dirty(bit [29:0] line);
      return granted_dirty.exists(line) && granted_dirty[line];
    endfunction

    function bit has_absorbed(bit [29:0] line);
      for (int d = 0; d < 8; d++)
        if (absorbed_mask.exists({line, 3'(d)}))
          return 1;
      return 0;
    endfunction

    function int index_of(lsu_op target);
      foreach (ops[i])
        if (ops[i] == target)
          return i;
      return -1;
    endfunction

    function bit [63:0] base_value(bit [32:0] dword);
      bit [63:0] result;
      result = memory(dword);
      if (absorbed_mask.exists(dword)) begin
        bit [63:0] bits;
        bits = lane_mask(absorbed_mask[dword]);
        result = (result & ~bits) | (absorbed_data[dword] & bits);
      end
      return result;
    endfunction

    // The core's view of a load's bytes: memory below every older store not yet seen in memory.
    // With edge_limit >= 0 only stores taken at or before that edge count.
    function bit [63:0] view(lsu_op load, longint edge_limit, output bit known);
      bit [63:0] result;
      int index;
      known = 1;
      result = base_value(load.dword);
      foreach (retired_stores[i])
        apply(result, known, retired_stores[i], load, -1);
      index = index_of(load);
      for (int i = 0; i < index; i++)
        apply(result, known, ops[i], load, edge_limit);
      return result & lane_mask(load.mask);
    endfunction

    function void apply(ref bit [63:0] result, ref bit known, input lsu_op store, input lsu_op load,
                        input longint edge_limit);
      bit [7:0] hit;
      if (store.kind == KIND_LOAD || store.dword != load.dword || !store.taken || store.visible)
        return;
      if (edge_limit >= 0 && store.taken_edge > edge_limit)
        return;
      hit = store.mask & load.mask;
      if (hit == 0)
        return;
      if (!store.value_known)
        known = 0;
      result = (result & ~lane_mask(hit)) | (store.value & lane_mask(hit));
    endfunction

    // Youngest older store or atomic that may still be in the store queue and writes a byte of the load
    function lsu_op youngest_older(lsu_op load, longint edge_limit);
      int index;
      index = index_of(load);
      for (int i = index - 1; i >= 0; i--)
        if (overlaps(ops[i], load, edge_limit))
          return ops[i];
      for (int i = retired_stores.size() - 1; i >= 0; i--)
        if (overlaps(retired_stores[i], load, -1))
          return retired_stores[i];
      return null;
    endfunction

    function bit overlaps(lsu_op store, lsu_op load, longint edge_limit);
      if (store.kind == KIND_LOAD || store.dword != load.dword || !store.taken || store.visible)
        return 0;
      if (edge_limit >= 0 && store.taken_edge > edge_limit)
        return 0;
      return (store.mask & load.mask) != 0;
    endfunction

    // An older store that may still be queued although its bytes were seen in memory
    function bit maybe_queued_overlap(lsu_op load);
      foreach (maybe_queued[i])
        if (maybe_queued[i].dword == load.dword && (maybe_queued[i].mask & load.mask) != 0 &&
            older(maybe_queued[i].age, load.age))
          return 1;
      return 0;
    endfunction

    function bit unretired_at(lsu_op op, longint edge_limit);
      return !op.retired || edge_limit < 0 || op.retired_edge > edge_limit;
    endfunction

    function bit older_atomic_pending(lsu_op load, longint edge_limit);
      int index;
      index = index_of(load);
      for (int i = index - 1; i >= 0; i--)
        if (ops[i].kind == KIND_ATOMIC && unretired_at(ops[i], edge_limit) && overlaps(ops[i], load, edge_limit))
          return 1;
      foreach (retired_stores[i])
        if (retired_stores[i].kind == KIND_ATOMIC && unretired_at(retired_stores[i], edge_limit) &&
            overlaps(retired_stores[i], load, -1))
          return 1;
      return 0;
    endfunction

    // Stores of a line that are taken and not yet seen in memory, in program order
    function void pending_stores(bit [29:0] line, ref lsu_op list[$]);
      list.delete();
      foreach (retired_stores[i])
        if (retired_stores[i].line() == line && !retired_stores[i].visible)
          list.push_back(retired_stores[i]);
      foreach (ops[i])
        if (ops[i].kind != KIND_LOAD && ops[i].line() == line && ops[i].taken && !ops[i].visible)
          list.push_back(ops[i]);
    endfunction

    // Finds how many of the line's pending stores a written-back line holds: the longest prefix in age
    // order, of at most limit stores, that matches every byte. Returns -1 when none matches. The shortest
    // matching prefix is returned too, because a store that writes the bytes already there leaves no trace.
    function int match_line(bit [29:0] line, bit [127:0] rows[4], int limit, output int shortest);
      lsu_op list[$];
      bit [63:0] candidate[8];
      int best;
      pending_stores(line, list);
      for (int d = 0; d < 8; d++)
        candidate[d] = base_value({line, 3'(d)});
      best = -1;
      shortest = -1;
      for (int k = 0; k <= list.size() && k <= limit; k++) begin
        bit same;
        if (k > 0) begin
          lsu_op store;
          bit [63:0] bits;
          store = list[k-1];
          if (!store.value_known)
            break;
          bits = lane_mask(store.mask);
          candidate[store.dword[2:0]] = (candidate[store.dword[2:0]] & ~bits) | (store.value & bits);
        end
        same = 1;
        for (int d = 0; d < 8; d++)
          if (candidate[d] != rows[d/2][64*(d%2) +: 64])
            same = 0;
        if (same) begin
          best = k;
          if (shortest < 0)
            shortest = k;
        end
      end
      return best;
    endfunction

    function int retired_pending(bit [29:0] line);
      lsu_op list[$];
      int count;
      pending_stores(line, list);
      count = 0;
      foreach (list[i])
        if (list[i].retired)
          count++;
      return count;
    endfunction

    // Takes a written-back line into memory and marks the first count pending stores visible. Those after the
    // first certain ones may still wait in the store queue.
    function void accept_line(bit [29:0] line, bit [127:0] rows[4], int count, int certain);
      lsu_op list[$];
      pending_stores(line, list);
      for (int k = 0; k < count && k < list.size(); k++) begin
        list[k].visible = 1;
        if (k >= certain) begin
          maybe_queued.push_back(list[k]);
          maybe_queued_serial.push_back(retired_serial);
        end
      end
      for (int d = 0; d < 8; d++) begin
        image[{line, 3'(d)}] = rows[d/2][64*(d%2) +: 64];
        absorbed_data.delete({line, 3'(d)});
        absorbed_mask.delete({line, 3'(d)});
      end
      prune();
    endfunction

    function void prune();
      lsu_op keep[$];
      foreach (retired_stores[i])
        if (!retired_stores[i].visible)
          keep.push_back(retired_stores[i]);
      retired_stores = keep;
    endfunction

    // Moves retired accesses out of the program window
    function void trim();
      while (ops.size() > 0 && ops[0].retired) begin
        lsu_op first;
        first = ops.pop_front();
        if (first.kind != KIND_LOAD) begin
          retired_serial++;
          if (!first.visible)
            retired_stores.push_back(first);
        end
      end
      while (maybe_queued.size() > 0 && retired_serial - maybe_queued_serial[0] > queue_bound) begin
        void'(maybe_queued.pop_front());
        void'(maybe_queued_serial.pop_front());
      end
      while (retired_stores.size() > queue_bound) begin
        lsu_op store;
        bit [63:0] bits;
        store = retired_stores.pop_front();
        if (!absorbed_mask.exists(store.dword)) begin
          absorbed_mask[store.dword] = 0;
          absorbed_data[store.dword] = 0;
        end
        bits = lane_mask(store.mask);
        absorbed_data[store.dword] = (absorbed_data[store.dword] & ~bits) | (store.value & bits);
        absorbed_mask[store.dword] |= store.mask;
      end
    endfunction
  endclass

endpackage
