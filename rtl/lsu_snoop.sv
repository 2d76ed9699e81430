// Snoop unit: duplicate-tag lookup, hold-off, state change, snoop data and responses
//
// Snoops queue in a two-entry buffer and flow through a read stage and a compare stage, so a snoop
// that misses or changes nothing is answered one per cycle without touching the array. A snoop moves into
// the compare stage only behind its own duplicate-tag read, and the compare stage keeps its lookup result.
// A snoop whose line is locked, pinned, being evicted, being filled or held after a fill, or whose set has
// an open read-modify-write waits in the compare stage on that result, and reads its set again only after
// a tag write to the set. A hit that changes the state goes to the tag engine, which decides from the main
// tag, and a line in M is read out on the writeback channel before the response.
module lsu_snoop
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_block,

  // Snoop channel
  input  logic snp_req_valid,
  output logic snp_req_ready,
  input  logic [LINE_W-1:0] snp_req_addr,
  input  logic [1:0] snp_req_type,
  output logic snp_resp_valid,
  input  logic snp_resp_ready,
  output logic snp_resp_hit,
  output logic snp_resp_dirty,

  // Duplicate tag
  output logic dup_read_request,
  output logic [SET_W-1:0] dup_read_set,
  input  logic dup_read_taken,
  output logic [TAG_W-1:0] dup_tag,
  input  logic dup_hit,
  input  logic [1:0] dup_state,
  input  logic tag_write,

  // Hold-off sources
  output logic lock_query_valid,
  output logic [LINE_W-1:0] lock_query_line,
  input  logic lock_hold,
  input  logic pin_valid,
  input  logic [LINE_W-1:0] pin_line,
  input  logic [MISS_IDS-1:0] victim_valid,
  input  logic [MISS_IDS-1:0][LINE_W-1:0] victim_line,
  input  logic [MISS_IDS-1:0] filling_valid,
  input  logic [MISS_IDS-1:0] hold_valid,
  input  logic [MISS_IDS-1:0][LINE_W-1:0] entry_line,
  input  logic open_valid,
  input  logic [SET_W-1:0] open_set,
  input  logic [LINE_W-1:0] open_line,
  input  logic open_install,
  input  logic atomic_busy_valid,
  input  logic [LINE_W-1:0] atomic_busy_line,

  // Tag engine
  output logic op_request,
  output logic [2:0] op_code,
  output logic [LINE_W-1:0] op_line,
  input  logic op_done,
  input  logic result_hit,
  input  logic [2:0] result_way,
  input  logic [1:0] result_state,

  // Snoop data through the line reader
  output logic read_request,
  output logic [LINE_W-1:0] read_line,
  output logic [2:0] read_way,
  input  logic read_done,

  // Status for loads, victims and the load queue
  output logic inval_valid,
  output logic [LINE_W-1:0] inval_line,
  output logic busy_valid,
  output logic [SET_W-1:0] busy_set,
  output logic [2:0] busy_way,
  output logic miss_check_valid,
  output logic [LINE_W-1:0] miss_check_line
);

  typedef enum logic [1:0] {
    PHASE_LOOK,
    PHASE_OP,
    PHASE_DATA,
    PHASE_RESPOND
  } phase_t;

  // Input buffer
  logic take;
  logic ready_q;
  logic [1:0] queue_valid_q;
  logic [LINE_W-1:0] queue_line;
  logic queue_inval;
  logic queue_pop;
  logic [1:0] queue_count_next;

  assign take = snp_req_valid && ready_q;
  assign snp_req_ready = ready_q;

  // Read stage and compare stage
  logic p_valid_q;
  logic [LINE_W-1:0] p_line_q;
  logic p_inval_q;
  logic p_load;
  logic p_move;

  logic c_valid_q;
  logic c_new_q;
  logic [LINE_W-1:0] c_line_q;
  logic c_inval_q;
  phase_t c_phase_q;
  logic c_hit_q;
  logic c_dirty_q;
  logic [2:0] c_way_q;
  logic c_free;
  logic c_leave;

  // Response buffer
  logic [1:0] resp_valid_q;
  logic resp_room;
  logic resp_push;
  logic resp_push_hit;
  logic resp_push_dirty;
  logic resp_pop;

  assign resp_room = !resp_valid_q[1];
  assign resp_pop = resp_valid_q[0] && snp_resp_ready;

  // Read ownership: the access register and the captured row belong to the compare stage or the read stage
  logic own1_valid_q;
  logic own1_compare_q;
  logic own2_valid_q;
  logic own2_compare_q;
  logic c_row;
  logic p_read_ok;

  assign c_row = own2_valid_q && (own2_compare_q ? !c_new_q : c_new_q);
  assign p_read_ok = own1_valid_q && !own1_compare_q;

  // Kept lookup result
  // A tag write of the set while the compare stage holds its result makes it stale. A write granted in
  // the cycle after the read cannot, because that read lands on the parked set and takes the pending row.
  logic c_known_q;
  logic c_stale_q;
  logic c_look_hit_q;
  logic [1:0] c_look_state_q;
  logic c_set_written;
  logic c_current;
  logic look_hit;
  logic [1:0] look_state;

  assign c_set_written = c_valid_q && tag_write && (open_set == line_set(c_line_q));
  assign c_current = c_row || (c_known_q && !c_stale_q);
  assign look_hit = c_row ? dup_hit : c_look_hit_q;
  assign look_state = c_row ? dup_state : c_look_state_q;

  // Hold-off. An open read-modify-write holds a snoop only where it can change the snoop's line: an install or
  // scrub anywhere in the set, or any operation on the line itself. An operation on another line of the set
  // changes only that line's entry.
  logic hazard;

  assign lock_query_valid = c_valid_q && ((c_phase_q == PHASE_LOOK) || (c_phase_q == PHASE_OP));
  assign lock_query_line = c_line_q;

  always_comb begin
    hazard = lock_hold
      || (pin_valid && (pin_line == c_line_q))
      || (open_valid && open_install && (open_set == line_set(c_line_q)))
      || (open_valid && (open_line == c_line_q))
      || (atomic_busy_valid && (atomic_busy_line == c_line_q));
    for (int m = 0; m < MISS_IDS; m++) begin
      if ((victim_valid[m] && (victim_line[m] == c_line_q))
          || ((filling_valid[m] || hold_valid[m]) && (entry_line[m] == c_line_q))) begin
        hazard = 1'b1;
      end
    end
  end

  // Decision on a fresh lookup
  logic decide;
  logic needs_op;
  logic quick_hit;

  assign dup_tag = line_tag(c_line_q);
  assign decide = c_valid_q && (c_phase_q == PHASE_LOOK) && c_current && !hazard;
  assign needs_op = look_hit && (c_inval_q || look_state[1]);
  assign quick_hit = look_hit;
  // The load-queue check of a missing invalidation follows one cycle after the decision
  logic miss_check_q;
  logic [LINE_W-1:0] miss_check_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_check_q <= 1'b0;
      miss_check_line_q <= '0;
    end else begin
      miss_check_q <= decide && c_inval_q && !look_hit;
      miss_check_line_q <= c_line_q;
    end
  end

  assign miss_check_valid = miss_check_q;
  assign miss_check_line = miss_check_line_q;

  // Answers leave as soon as they are known
  logic op_dirty;
  logic finish_op;
  logic finish_data;

  assign op_dirty = result_hit && (result_state == MESI_M);
  assign finish_op = (c_phase_q == PHASE_OP) && op_done && !op_dirty;
  assign finish_data = (c_phase_q == PHASE_DATA) && read_done;
  assign c_leave = resp_room && ((decide && !needs_op) || finish_op || finish_data || (c_phase_q == PHASE_RESPOND));
  assign c_free = !c_valid_q || c_leave;
  assign p_move = p_valid_q && c_free && p_read_ok;
  assign p_load = queue_valid_q[0] && (!p_valid_q || p_move);
  assign queue_pop = p_load;

  // Lookup requests, a stale compare stage first
  logic c_wants_read;
  logic c_reading;
  logic p_next_valid;
  logic [SET_W-1:0] p_next_set;

  assign c_reading = own1_valid_q && own1_compare_q;
  assign c_wants_read = c_valid_q && (c_phase_q == PHASE_LOOK) && !c_current && !c_reading;
  assign p_next_valid = p_load || (p_valid_q && !p_move);
  assign p_next_set = p_load ? line_set(queue_line) : line_set(p_line_q);
  assign dup_read_request = c_wants_read || p_next_valid;
  assign dup_read_set = c_wants_read ? line_set(c_line_q) : p_next_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own1_valid_q <= 1'b0;
      own1_compare_q <= 1'b0;
      own2_valid_q <= 1'b0;
      own2_compare_q <= 1'b0;
    end else begin
      own1_valid_q <= dup_read_request && dup_read_taken;
      own1_compare_q <= c_wants_read;
      own2_valid_q <= own1_valid_q;
      own2_compare_q <= own1_compare_q;
    end
  end

  // Input buffer
  assign queue_count_next = 2'(queue_valid_q[0]) + 2'(queue_valid_q[1]) + 2'(take) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !core_block && (queue_count_next < 2'd2);
    end
  end

  lsu_pair_queue #(
    .WIDTH(LINE_W + 1)
  ) u_request_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(take),
    .push_data({snp_req_type != 2'd0, snp_req_addr}),
    .pop(queue_pop),
    .valid(queue_valid_q),
    .head({queue_inval, queue_line})
  );

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
      p_line_q <= '0;
      p_inval_q <= 1'b0;
    end else if (p_load) begin
      p_valid_q <= 1'b1;
      p_line_q <= queue_line;
      p_inval_q <= queue_inval;
    end else if (p_move) begin
      p_valid_q <= 1'b0;
    end
  end

  // Kept lookup result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_known_q <= 1'b0;
      c_stale_q <= 1'b0;
      c_look_hit_q <= 1'b0;
      c_look_state_q <= MESI_I;
    end else if (p_move) begin
      c_known_q <= 1'b0;
      c_stale_q <= 1'b0;
    end else begin
      if (c_row) begin
        c_known_q <= 1'b1;
        c_look_hit_q <= dup_hit;
        c_look_state_q <= dup_state;
      end
      c_stale_q <= c_set_written || (c_stale_q && !c_row);
    end
  end

  // Compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_new_q <= 1'b0;
      c_line_q <= '0;
      c_inval_q <= 1'b0;
      c_phase_q <= PHASE_LOOK;
      c_hit_q <= 1'b0;
      c_dirty_q <= 1'b0;
      c_way_q <= '0;
    end else begin
      c_new_q <= p_move;
      if (p_move) begin
        c_valid_q <= 1'b1;
        c_line_q <= p_line_q;
        c_inval_q <= p_inval_q;
        c_phase_q <= PHASE_LOOK;
      end else if (c_leave) begin
        c_valid_q <= 1'b0;
      end else begin
        case (c_phase_q)
          PHASE_LOOK: begin
            if (decide) begin
              c_phase_q <= needs_op ? PHASE_OP : PHASE_RESPOND;
              c_hit_q <= quick_hit;
              c_dirty_q <= 1'b0;
            end
          end
          PHASE_OP: begin
            if (op_done) begin
              c_hit_q <= result_hit;
              c_dirty_q <= op_dirty;
              c_way_q <= result_way;
              c_phase_q <= op_dirty ? PHASE_DATA : PHASE_RESPOND;
            end
          end
          PHASE_DATA: begin
            if (read_done) begin
              c_phase_q <= PHASE_RESPOND;
            end
          end
          default: begin
            c_phase_q <= PHASE_RESPOND;
          end
        endcase
      end
    end
  end

  // The engine takes a snoop only while nothing holds its line off
  assign op_request = c_valid_q && (c_phase_q == PHASE_OP) && !hazard;
  assign op_code = c_inval_q ? TOP_INVAL : TOP_SHARE;
  assign op_line = c_line_q;

  assign read_request = c_valid_q && ((c_phase_q == PHASE_DATA) || ((c_phase_q == PHASE_OP) && op_done && op_dirty));
  assign read_line = c_line_q;
  assign read_way = (c_phase_q == PHASE_OP) ? result_way : c_way_q;

  assign inval_valid = c_valid_q && c_inval_q && ((c_phase_q == PHASE_OP) || (c_phase_q == PHASE_DATA));
  assign inval_line = c_line_q;
  assign busy_valid = c_valid_q && (c_phase_q == PHASE_DATA);
  assign busy_set = line_set(c_line_q);
  assign busy_way = c_way_q;

  // Responses
  assign resp_push = c_valid_q && c_leave;
  always_comb begin
    case (c_phase_q)
      PHASE_LOOK: begin
        resp_push_hit = quick_hit;
        resp_push_dirty = 1'b0;
      end
      PHASE_OP: begin
        resp_push_hit = result_hit;
        resp_push_dirty = 1'b0;
      end
      PHASE_DATA: begin
        resp_push_hit = 1'b1;
        resp_push_dirty = 1'b1;
      end
      default: begin
        resp_push_hit = c_hit_q;
        resp_push_dirty = c_dirty_q;
      end
    endcase
  end

  lsu_pair_queue #(
    .WIDTH(2)
  ) u_response_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(resp_push),
    .push_data({resp_push_hit, resp_push_dirty}),
    .pop(resp_pop),
    .valid(resp_valid_q),
    .head({snp_resp_hit, snp_resp_dirty})
  );

  assign snp_resp_valid = resp_valid_q[0];

endmodule
