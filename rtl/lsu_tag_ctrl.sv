// Tag control: main and duplicate tag macros, tag read-modify-write engine, pseudo-LRU
//
// Loads read the main tag and snoops the duplicate, both through access registers loaded one cycle ahead
// of the macro edge. Every change of a tag row goes through one engine, which reads the set from the main
// macro, parks the new row in the pending-write register and writes it into both macros in one cycle.
// Only one operation is open at a time, and a read of either macro that lands while the row is parked
// takes the parked row. After reset all 64 sets are written invalid before anything may use the tags.
module lsu_tag_ctrl
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic walk_busy,

  // Main tag slot, granted by the load pipeline one cycle before the access registers load
  input  logic load_read_grant,
  input  logic [SET_W-1:0] load_read_set,
  output logic engine_read_request,
  input  logic engine_read_grant,
  output logic tag_write_request,
  input  logic tag_write_grant,

  // Load compare in stage T
  input  logic [TAG_W-1:0] load_tag,
  output logic [WAYS-1:0] load_hit_ways,
  output logic [1:0] load_hit_state,
  output logic load_parity_error,

  // Open read-modify-write, for loads and snoops, and the one open in the next cycle for the fill ready
  output logic open_valid,
  output logic [SET_W-1:0] open_set,
  output logic [LINE_W-1:0] open_line,
  output logic open_install,
  output logic open_next_valid,
  output logic [SET_W-1:0] open_next_set,

  // Pseudo-LRU update by load hits
  input  logic touch_valid,
  input  logic [SET_W-1:0] touch_set,
  input  logic [2:0] touch_way,

  // Duplicate tag lookup for snoops
  input  logic dup_read_request,
  input  logic [SET_W-1:0] dup_read_set,
  output logic dup_read_taken,
  input  logic [TAG_W-1:0] dup_tag,
  output logic dup_hit,
  output logic [1:0] dup_state,

  // Engine requests
  input  logic snoop_op_request,
  input  logic [2:0] snoop_op_code,
  input  logic [LINE_W-1:0] snoop_op_line,
  input  logic miss_op_request,
  input  logic [2:0] miss_op_code,
  input  logic [LINE_W-1:0] miss_op_line,
  input  logic [2:0] miss_op_way,
  input  logic [1:0] miss_op_state,
  input  logic drain_op_request,
  input  logic drain_op_first,
  input  logic [2:0] drain_op_code,
  input  logic [LINE_W-1:0] drain_op_line,
  output logic snoop_op_done,
  output logic miss_op_done,
  output logic drain_op_done,

  // Engine result, held until the next operation
  output logic result_hit,
  output logic [2:0] result_way,
  output logic [1:0] result_state,
  output logic result_victim_valid,
  output logic [2:0] result_victim_way,
  output logic [TAG_W-1:0] result_victim_tag,
  output logic [1:0] result_victim_state,

  // Ways that the victim choice must skip
  output logic [SET_W-1:0] victim_set,
  input  logic [WAYS-1:0] victim_locked_ways,
  input  logic pin_valid,
  input  logic [LINE_W-1:0] pin_line,
  input  logic pin_way_valid,
  input  logic [2:0] pin_way,
  input  logic [MISS_IDS-1:0] reserved_valid,
  input  logic [MISS_IDS-1:0][SET_W-1:0] reserved_set,
  input  logic [MISS_IDS-1:0][2:0] reserved_way,
  input  logic snoop_busy_valid,
  input  logic [SET_W-1:0] snoop_busy_set,
  input  logic [2:0] snoop_busy_way,

  // Invalidated lines for the load-queue checks, in the cycle the main-tag write lands
  output logic check_valid,
  output logic [LINE_W-1:0] check_line,

  // Tag parity errors
  output logic parity_error_valid,
  output logic [SET_W-1:0] parity_error_set,
  output logic [2:0] parity_error_way
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_ACCESS,
    ENGINE_READ,
    ENGINE_WRITE,
    ENGINE_DONE
  } engine_state_t;

  // Invalidation walk after reset
  logic [6:0] walk_count_q;
  logic walk_active;

  assign walk_active = (walk_count_q < 7'd64);
  assign walk_busy = (walk_count_q < 7'd66);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_count_q <= '0;
    end else if (walk_busy) begin
      walk_count_q <= walk_count_q + 7'd1;
    end
  end

  // Engine state
  engine_state_t engine_q;
  logic [1:0] owner_q;
  logic [2:0] code_q;
  logic [LINE_W-1:0] line_q;
  logic [2:0] way_q;
  logic [1:0] state_q;
  logic may_write_q;
  logic [SET_W-1:0] op_set;
  logic [TAG_W-1:0] op_tag;

  assign op_set = line_set(line_q);
  assign op_tag = line_tag(line_q);

  // Scrub of a way with a parity error
  logic scrub_valid_q;
  logic [SET_W-1:0] scrub_set_q;
  logic [2:0] scrub_way_q;

  // Requester pick, the drain of a held store first
  logic [REQUESTERS-1:0] requests;
  logic [1:0] pick;
  logic [2:0] pick_code;
  logic [LINE_W-1:0] pick_line;
  logic [2:0] pick_way;
  logic [1:0] pick_state;

  assign requests[RQ_SNOOP] = snoop_op_request;
  assign requests[RQ_MISS] = miss_op_request;
  assign requests[RQ_SCRUB] = scrub_valid_q;
  assign requests[RQ_DRAIN] = drain_op_request;

  always_comb begin
    pick = 2'(RQ_DRAIN);
    pick_code = drain_op_code;
    pick_line = drain_op_line;
    pick_way = '0;
    pick_state = MESI_I;
    if (drain_op_request && drain_op_first) begin
      pick = 2'(RQ_DRAIN);
    end else if (requests[RQ_SNOOP]) begin
      pick = 2'(RQ_SNOOP);
      pick_code = snoop_op_code;
      pick_line = snoop_op_line;
    end else if (requests[RQ_MISS]) begin
      pick = 2'(RQ_MISS);
      pick_code = miss_op_code;
      pick_line = miss_op_line;
      pick_way = miss_op_way;
      pick_state = miss_op_state;
    end else if (requests[RQ_SCRUB]) begin
      pick = 2'(RQ_SCRUB);
      pick_code = TOP_INSTALL;
      pick_line = {{TAG_W{1'b0}}, scrub_set_q};
      pick_way = scrub_way_q;
      pick_state = MESI_I;
    end
  end

  // Main macro access registers
  logic main_enable_q;
  logic main_write_q;
  logic main_zero_q;
  logic [SET_W-1:0] main_address_q;
  logic main_engine_q;
  logic main_read_valid_q;
  logic main_read_engine_q;
  logic [SET_W-1:0] main_read_set_q;
  logic [ROW_W-1:0] main_read_data;
  logic [ROW_W-1:0] main_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_enable_q <= 1'b0;
      main_write_q <= 1'b0;
      main_zero_q <= 1'b0;
      main_engine_q <= 1'b0;
      main_address_q <= '0;
    end else if (walk_active) begin
      main_enable_q <= 1'b1;
      main_write_q <= 1'b1;
      main_zero_q <= 1'b1;
      main_engine_q <= 1'b0;
      main_address_q <= walk_count_q[SET_W-1:0];
    end else begin
      main_enable_q <= tag_write_grant || engine_read_grant || load_read_grant;
      main_write_q <= tag_write_grant;
      main_zero_q <= 1'b0;
      main_engine_q <= engine_read_grant;
      if (tag_write_grant) begin
        main_address_q <= op_set;
      end else if (engine_read_grant) begin
        main_address_q <= line_set(pick_line);
      end else begin
        main_address_q <= load_read_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_read_valid_q <= 1'b0;
      main_read_engine_q <= 1'b0;
      main_read_set_q <= '0;
    end else begin
      main_read_valid_q <= main_enable_q && !main_write_q;
      main_read_engine_q <= main_engine_q;
      main_read_set_q <= main_address_q;
    end
  end

  // Pending-write register
  logic [ROW_W-1:0] pending_row_q;
  logic [ROW_W-1:0] new_row;
  logic pending_load;
  logic pending_clock;

  assign pending_load = (engine_q == ENGINE_READ);

  lsu_clock_gate u_pending_gate (
    .clk_in(clk),
    .enable(pending_load),
    .test_enable(scan_en),
    .clk_out(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_row_q <= new_row;
  end

  assign main_write_data = main_zero_q ? '0 : pending_row_q;

  lsu_tag_ram u_main_tag (
    .clk(clk),
    .enable(main_enable_q),
    .write_enable(main_write_q),
    .address(main_address_q),
    .write_data(main_write_data),
    .read_data(main_read_data)
  );

  // Duplicate macro access registers
  logic dup_enable_q;
  logic dup_write_q;
  logic dup_zero_q;
  logic [SET_W-1:0] dup_address_q;
  logic dup_read_valid_q;
  logic [SET_W-1:0] dup_read_set_q;
  logic [ROW_W-1:0] dup_read_data;
  logic [ROW_W-1:0] dup_write_data;

  assign dup_read_taken = dup_read_request && !walk_active && !tag_write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_enable_q <= 1'b0;
      dup_write_q <= 1'b0;
      dup_zero_q <= 1'b0;
      dup_address_q <= '0;
    end else if (walk_active) begin
      dup_enable_q <= 1'b1;
      dup_write_q <= 1'b1;
      dup_zero_q <= 1'b1;
      dup_address_q <= walk_count_q[SET_W-1:0];
    end else begin
      dup_enable_q <= tag_write_grant || dup_read_request;
      dup_write_q <= tag_write_grant;
      dup_zero_q <= 1'b0;
      dup_address_q <= tag_write_grant ? op_set : dup_read_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_read_valid_q <= 1'b0;
      dup_read_set_q <= '0;
    end else begin
      dup_read_valid_q <= dup_enable_q && !dup_write_q;
      dup_read_set_q <= dup_address_q;
    end
  end

  assign dup_write_data = dup_zero_q ? '0 : pending_row_q;

  lsu_tag_ram u_dup_tag (
    .clk(clk),
    .enable(dup_enable_q),
    .write_enable(dup_write_q),
    .address(dup_address_q),
    .write_data(dup_write_data),
    .read_data(dup_read_data)
  );

  // Reads that land while a row is parked take the parked row
  // The choice is registered with the read: a read that lands in the cycle after READ finds the engine's row
  // in the pending register, which is either about to be written or equal to the macro's.
  logic [ROW_W-1:0] main_row;
  logic [ROW_W-1:0] dup_row;
  logic parked;
  logic main_parked_q;
  logic dup_parked_q;

  assign parked = (engine_q == ENGINE_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_parked_q <= 1'b0;
      dup_parked_q <= 1'b0;
    end else begin
      main_parked_q <= parked && (main_address_q == op_set);
      dup_parked_q <= parked && (dup_address_q == op_set);
    end
  end

  assign main_row = main_parked_q ? pending_row_q : main_read_data;
  assign dup_row = dup_parked_q ? pending_row_q : dup_read_data;

  // Way decode of both rows
  logic [WAYS-1:0] main_bad;
  logic [WAYS-1:0] main_state_valid;
  logic [WAYS-1:0] main_present;
  logic [WAYS-1:0] main_tag_match;
  logic [WAYS-1:0] main_state_high;
  logic [WAYS-1:0] main_state_exclusive;
  logic [WAYS-1:0] main_match;
  logic [WAYS-1:0] dup_bad;
  logic [WAYS-1:0] dup_match;
  logic [TAG_W-1:0] compare_tag;

  assign compare_tag = main_read_engine_q ? op_tag : load_tag;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      main_bad[w] = entry_bad(main_row[w*ENTRY_W +: ENTRY_W]);
      main_state_valid[w] = (main_row[w*ENTRY_W+TAG_W +: 2] != MESI_I);
      main_present[w] = main_state_valid[w] && !main_bad[w];
      main_tag_match[w] = (main_row[w*ENTRY_W+TAG_W +: 2] != MESI_I) && (main_row[w*ENTRY_W +: TAG_W] == compare_tag);
      main_state_high[w] = main_row[w*ENTRY_W+TAG_W+1];
      main_state_exclusive[w] = (main_row[w*ENTRY_W+TAG_W +: 2] == MESI_E);
      main_match[w] = main_tag_match[w] && !main_bad[w];
      dup_bad[w] = entry_bad(dup_row[w*ENTRY_W +: ENTRY_W]);
      dup_match[w] = (dup_row[w*ENTRY_W+TAG_W +: 2] != MESI_I) && !dup_bad[w] && (dup_row[w*ENTRY_W +: TAG_W] == dup_tag);
    end
  end

  logic [2:0] main_hit_way;
  logic [1:0] main_hit_state;
  logic [2:0] dup_hit_way;

  assign main_hit_way = onehot_index(main_match);
  assign main_hit_state = main_row[main_hit_way*ENTRY_W+TAG_W +: 2];
  assign dup_hit_way = onehot_index(dup_match);

  // A load with a parity error anywhere in the set replays with cause 7 whatever it matched, so its hit
  // vector leaves the parity out and stays off the parity tree
  logic [2:0] load_hit_way;

  assign load_hit_way = onehot_index(main_tag_match);
  assign load_hit_ways = main_tag_match;
  assign load_hit_state = main_row[load_hit_way*ENTRY_W+TAG_W +: 2];
  assign load_parity_error = |main_bad;

  assign dup_hit = |dup_match;
  assign dup_state = dup_row[dup_hit_way*ENTRY_W+TAG_W +: 2];

  // Victim choice: an invalid way first, then the pseudo-LRU way, then any free way
  logic [63:0][PLRU_W-1:0] plru_trees;
  logic [WAYS-1:0] blocked;
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] empty_ways;
  logic [2:0] plru_way;
  logic [2:0] victim_way;

  assign victim_set = op_set;

  // Locked, pinned, reserved and snooped ways are collected in the cycle before the row arrives. A lock or a
  // pin that appears in between belongs to an access that checks for the victim itself.
  logic [WAYS-1:0] held_ways;
  logic [WAYS-1:0] held_ways_q;

  always_comb begin
    held_ways = victim_locked_ways;
    if (pin_valid && pin_way_valid && (line_set(pin_line) == op_set)) begin
      held_ways[pin_way] = 1'b1;
    end
    for (int m = 0; m < MISS_IDS; m++) begin
      if (reserved_valid[m] && (reserved_set[m] == op_set)) begin
        held_ways[reserved_way[m]] = 1'b1;
      end
    end
    if (snoop_busy_valid && (snoop_busy_set == op_set)) begin
      held_ways[snoop_busy_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_ways_q <= '0;
    end else begin
      held_ways_q <= held_ways;
    end
  end

  // A drain pins its line before the engine has told it the way, so the pinned line is found by its tag too.
  // An invalidation leaves the tag in the entry, so only valid ways are compared.
  always_comb begin
    blocked = held_ways_q;
    for (int w = 0; w < WAYS; w++) begin
      if (pin_valid && (line_set(pin_line) == op_set) && main_state_valid[w]
        && (main_row[w*ENTRY_W +: TAG_W] == line_tag(pin_line))) begin
        blocked[w] = 1'b1;
      end
    end
  end

  assign free_ways = ~blocked;
  // Empty ways are found from the state bits alone, to keep the parity trees off the victim choice. A way
  // with a parity error is given back as an invalid victim below.
  assign empty_ways = free_ways & ~main_state_valid;
  // The pseudo-LRU way is taken in the access cycle, one cycle before the row arrives. A touch in between
  // only makes the choice a little less recent, and blocked ways are still skipped below.
  logic [2:0] plru_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plru_way_q <= '0;
    end else if (engine_q == ENGINE_ACCESS) begin
      plru_way_q <= plru_victim(plru_trees[op_set]);
    end
  end

  assign plru_way = plru_way_q;

  always_comb begin
    if (|empty_ways) begin
      victim_way = first_index(empty_ways);
    end else if (free_ways[plru_way]) begin
      victim_way = plru_way;
    end else begin
      victim_way = first_index(free_ways);
    end
  end

  // New row for the operation in the engine
  logic write_needed;
  logic [2:0] target_way;
  logic [ENTRY_W-1:0] target_entry;
  logic [ENTRY_W-1:0] old_entry;
  logic evicts_line;

  assign old_entry = main_row[target_way*ENTRY_W +: ENTRY_W];

  always_comb begin
    target_way = main_hit_way;
    target_entry = tag_entry(op_tag, MESI_I);
    write_needed = 1'b0;
    case (code_q)
      TOP_INSTALL: begin
        target_way = way_q;
        target_entry = tag_entry(op_tag, state_q);
        write_needed = 1'b1;
      end
      TOP_SHARE: begin
        target_entry = tag_entry(op_tag, MESI_S);
        write_needed = (|main_match) && (main_hit_state[1] == 1'b1);
      end
      TOP_INVAL: begin
        target_entry = tag_entry(op_tag, MESI_I);
        write_needed = |main_match;
      end
      TOP_OWN: begin
        target_entry = tag_entry(op_tag, MESI_M);
        write_needed = (|main_match) && (main_hit_state == MESI_E);
      end
      default: begin
        write_needed = 1'b0;
      end
    endcase
  end

  // Written by constant slices. A write at a variable offset turns into a select with a negative offset in
  // the netlist that Yosys writes, and Verilator reads that select as if the offset were zero.
  always_comb begin
    new_row = main_row;
    for (int w = 0; w < WAYS; w++) begin
      if (write_needed && target_way == 3'(w)) begin
        new_row[w*ENTRY_W +: ENTRY_W] = target_entry;
      end
    end
  end

  assign evicts_line = (target_entry[TAG_W +: 2] == MESI_I) && main_present[target_way];

  // Engine sequence
  logic check_pending_q;
  logic [LINE_W-1:0] check_line_q;
  logic touch_install_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_q <= ENGINE_IDLE;
      owner_q <= '0;
      code_q <= TOP_LOOKUP;
      line_q <= '0;
      way_q <= '0;
      state_q <= MESI_I;
      may_write_q <= 1'b0;
    end else begin
      case (engine_q)
        ENGINE_IDLE: begin
          if (engine_read_grant) begin
            engine_q <= ENGINE_ACCESS;
            owner_q <= pick;
            code_q <= pick_code;
            line_q <= pick_line;
            way_q <= pick_way;
            state_q <= pick_state;
            may_write_q <= (pick_code != TOP_LOOKUP);
          end
        end
        ENGINE_ACCESS: begin
          engine_q <= ENGINE_READ;
        end
        ENGINE_READ: begin
          engine_q <= tag_write_request ? ENGINE_WRITE : ENGINE_DONE;
        end
        default: begin
          engine_q <= ENGINE_IDLE;
          may_write_q <= 1'b0;
        end
      endcase
    end
  end

  // The engine reads in the cycle it picks a request, since its read ranks above loads. An operation that
  // changes the row takes the tag write slot right after its read. The change is found from the tag compare
  // without parity, to keep the parity trees off the slot arbitration, so a way with a parity error can
  // cost a write of the unchanged row.
  logic engine_done;
  logic row_change;

  always_comb begin
    case (code_q)
      TOP_INSTALL: row_change = 1'b1;
      TOP_SHARE: row_change = |(main_tag_match & main_state_high);
      TOP_INVAL: row_change = |main_tag_match;
      TOP_OWN: row_change = |(main_tag_match & main_state_exclusive);
      default: row_change = 1'b0;
    endcase
  end

  assign engine_read_request = (engine_q == ENGINE_IDLE) && !walk_busy && (|requests);
  assign tag_write_request = (engine_q == ENGINE_READ) && may_write_q && row_change;
  assign engine_done = (engine_q == ENGINE_WRITE) || (engine_q == ENGINE_DONE);
  assign snoop_op_done = engine_done && (owner_q == 2'(RQ_SNOOP));
  assign miss_op_done = engine_done && (owner_q == 2'(RQ_MISS));
  assign drain_op_done = engine_done && (owner_q == 2'(RQ_DRAIN));

  assign open_valid = may_write_q && (engine_q != ENGINE_IDLE);
  assign open_set = op_set;
  assign open_line = line_q;
  assign open_install = (code_q == TOP_INSTALL);
  assign open_next_valid = (engine_read_grant && (pick_code != TOP_LOOKUP))
    || (may_write_q && ((engine_q == ENGINE_ACCESS) || (engine_q == ENGINE_READ)));
  assign open_next_set = engine_read_grant ? line_set(pick_line) : op_set;

  // Results and load-queue check. A lock taken by an atomic that read the set just before the victim choice
  // is seen only here, so the victim is dropped again and the miss looks the set up once more.
  logic result_victim_valid_q;

  assign result_victim_valid = result_victim_valid_q && !victim_locked_ways[result_victim_way];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit <= 1'b0;
      result_way <= '0;
      result_state <= MESI_I;
      result_victim_valid_q <= 1'b0;
      result_victim_way <= '0;
      result_victim_tag <= '0;
      result_victim_state <= MESI_I;
      check_pending_q <= 1'b0;
      check_line_q <= '0;
      touch_install_q <= 1'b0;
    end else if (engine_q == ENGINE_READ) begin
      result_hit <= |main_match;
      result_way <= main_hit_way;
      result_state <= main_hit_state;
      result_victim_valid_q <= |free_ways;
      result_victim_way <= victim_way;
      result_victim_tag <= main_row[victim_way*ENTRY_W +: TAG_W];
      result_victim_state <= main_bad[victim_way] ? MESI_I : main_row[victim_way*ENTRY_W+TAG_W +: 2];
      check_pending_q <= write_needed && evicts_line;
      check_line_q <= {old_entry[TAG_W-1:0], op_set};
      touch_install_q <= (code_q == TOP_INSTALL) && (state_q != MESI_I);
    end else if (engine_done) begin
      check_pending_q <= 1'b0;
      touch_install_q <= 1'b0;
    end
  end

  assign check_valid = check_pending_q && (engine_q == ENGINE_WRITE);
  assign check_line = check_line_q;

  // Parity errors found by any read start a scrub of that way. The per-way errors are registered first, so
  // the error log and the scrub start one cycle after the read.
  logic [WAYS-1:0] main_bad_q;
  logic [WAYS-1:0] dup_bad_q;
  logic [SET_W-1:0] main_bad_set_q;
  logic [SET_W-1:0] dup_bad_set_q;
  logic main_error;
  logic dup_error;
  logic [SET_W-1:0] error_set;
  logic [2:0] error_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_bad_q <= '0;
      dup_bad_q <= '0;
      main_bad_set_q <= '0;
      dup_bad_set_q <= '0;
    end else begin
      main_bad_q <= main_read_valid_q ? main_bad : '0;
      dup_bad_q <= dup_read_valid_q ? dup_bad : '0;
      main_bad_set_q <= main_read_set_q;
      dup_bad_set_q <= dup_read_set_q;
    end
  end

  assign main_error = |main_bad_q;
  assign dup_error = |dup_bad_q;
  assign error_set = main_error ? main_bad_set_q : dup_bad_set_q;
  assign error_way = main_error ? first_index(main_bad_q) : first_index(dup_bad_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_valid_q <= 1'b0;
      scrub_set_q <= '0;
      scrub_way_q <= '0;
    end else if (scrub_valid_q) begin
      if (engine_read_grant && (pick == 2'(RQ_SCRUB))) begin
        scrub_valid_q <= 1'b0;
      end
    end else if (main_error || dup_error) begin
      scrub_valid_q <= 1'b1;
      scrub_set_q <= error_set;
      scrub_way_q <= error_way;
    end
  end

  assign parity_error_valid = !scrub_valid_q && (main_error || dup_error);
  assign parity_error_set = error_set;
  assign parity_error_way = error_way;

  // Pseudo-LRU trees, clock-gated in groups of eight sets
  logic touch_install;

  assign touch_install = touch_install_q && (engine_q == ENGINE_WRITE);

  for (genvar g = 0; g < 8; g++) begin : plru_group
    logic group_enable;
    logic group_clock;

    assign group_enable = !rst_n
      || (touch_valid && (touch_set[SET_W-1:3] == 3'(g)))
      || (touch_install && (op_set[SET_W-1:3] == 3'(g)));

    lsu_clock_gate u_gate (
      .clk_in(clk),
      .enable(group_enable),
      .test_enable(scan_en),
      .clk_out(group_clock)
    );

    for (genvar s = 0; s < 8; s++) begin : plru_set
      localparam logic [SET_W-1:0] SET = SET_W'(g * 8 + s);
      logic [PLRU_W-1:0] tree;
      logic [PLRU_W-1:0] tree_q;

      assign plru_trees[SET] = tree_q;

      always_comb begin
        tree = tree_q;
        if (touch_install && (op_set == SET)) begin
          tree = plru_touch(tree, way_q);
        end
        if (touch_valid && (touch_set == SET)) begin
          tree = plru_touch(tree, touch_way);
        end
      end

      always_ff @(posedge group_clock) begin
        if (!rst_n) begin
          tree_q <= '0;
        end else begin
          tree_q <= tree;
        end
      end
    end
  end

endmodule
