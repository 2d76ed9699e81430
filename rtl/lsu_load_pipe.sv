// Load pipeline: stages I, A, T, M and O, and the array slot arbiter
//
// A load taken at edge e wins or loses the array slot in I, drives the tag and data macros and the
// store-queue match from A, compares tags and registers every way's doubleword in T, and selects the hit
// way or the forwarded store in M, so O drives the east pins exactly four edges after the load was taken.
// An atomic's read uses the same stages and enters I only in a cycle without a new load; for a favoured
// atomic ld_ready drops for one cycle to make that room.
// The arbiter gives the tag macro and each data way to one user per cycle. An atomic or store that a
// fill is held for has only FILL_HOLD cycles to use its line, so the users that could take its slot are
// kept out of its way rather than ranked below it.
module lsu_load_pipe
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_block,
  input  logic flush_valid,
  input  logic [AGE_W-1:0] flush_age,

  // Load request port
  input  logic ld_valid,
  output logic ld_ready,
  input  logic [DWORD_W-1:0] ld_dword,
  input  logic [AGE_W-1:0] ld_age,
  input  logic [7:0] ld_mask,

  // Load queue
  input  logic lq_space_next,
  output logic lq_accept,
  input  logic [5:0] lq_alloc_index,
  output logic lq_alloc_valid,
  output logic [DWORD_W-1:0] lq_alloc_addr,
  output logic [7:0] lq_alloc_mask,
  output logic [AGE_W-1:0] lq_alloc_age,
  output logic lq_perform_valid,
  output logic [5:0] lq_perform_index,
  output logic lq_free_valid,
  output logic [5:0] lq_free_index,

  // Atomic read issued by the drain
  input  logic atomic_issue,
  input  logic atomic_raise,
  input  logic atomic_held,
  input  logic [DWORD_W-1:0] atomic_addr,
  input  logic [7:0] atomic_mask,
  input  logic [AGE_W-1:0] atomic_age,
  output logic atomic_taken,
  output logic atomic_in_a,
  output logic atomic_done,
  output logic atomic_ok,
  output logic [63:0] atomic_old,
  output logic [2:0] atomic_way,

  // Atomic result return
  input  logic return_request,
  input  logic [AGE_W-1:0] return_age,
  input  logic [63:0] return_data,
  output logic return_taken,

  // Store-queue match
  output logic sq_match_valid,
  output logic [DWORD_W-1:0] sq_match_addr,
  output logic [7:0] sq_match_mask,
  output logic [AGE_W-1:0] sq_match_age,
  input  logic sq_match_forward,
  input  logic sq_match_partial,
  input  logic sq_match_atomic,
  input  logic [63:0] sq_match_data,

  // Slot requests
  input  logic fill_request,
  input  logic [2:0] fill_way,
  input  logic [7:0] fill_address,
  input  logic tag_write_request,
  output logic tag_write_grant,
  input  logic engine_read_request,
  output logic engine_read_grant,
  output logic load_read_grant,
  output logic [SET_W-1:0] load_read_set,
  input  logic line_read_request,
  input  logic [2:0] line_read_way,
  input  logic [7:0] line_read_address,
  output logic line_read_grant,
  input  logic drain_raise,
  input  logic drain_held,
  input  logic drain_read_request,
  input  logic drain_write_request,
  input  logic [2:0] drain_way,
  input  logic [7:0] drain_address,
  output logic drain_read_grant,
  output logic drain_write_grant,
  output logic slot_idle,
  output logic fill_pause,

  // Data array access
  output logic [WAYS-1:0] access_enable,
  output logic [WAYS-1:0] access_write,
  output logic [WAYS-1:0][7:0] access_address,
  output logic write_load,
  output logic write_from_fill,
  output logic load_capture,
  output logic load_dword,
  input  logic [WAYS-1:0][63:0] way_dword,
  output logic row_read,
  output logic [2:0] row_read_way,
  output logic row_read_drain,

  // Tags in stage T
  output logic [TAG_W-1:0] load_tag,
  input  logic [WAYS-1:0] load_hit_ways,
  input  logic [1:0] load_hit_state,
  input  logic load_parity_error,
  input  logic open_valid,
  input  logic [SET_W-1:0] open_set,
  output logic touch_valid,
  output logic [SET_W-1:0] touch_set,
  output logic [2:0] touch_way,

  // Line pending sources
  input  logic pin_valid,
  input  logic [LINE_W-1:0] pin_line,
  input  logic [MISS_IDS-1:0] filling_valid,
  input  logic [MISS_IDS-1:0][LINE_W-1:0] filling_line,
  input  logic [MISS_IDS-1:0] victim_valid,
  input  logic [MISS_IDS-1:0][LINE_W-1:0] victim_line,
  input  logic snoop_inval_valid,
  input  logic [LINE_W-1:0] snoop_inval_line,

  // Miss request in stage T, answered in stage M
  output logic miss_request,
  output logic [LINE_W-1:0] miss_line,
  output logic miss_excl,
  output logic [AGE_W-1:0] miss_age,
  input  logic miss_accept,

  // First use of a filled line
  output logic used_valid,
  output logic [LINE_W-1:0] used_line,
  output logic [AGE_W-1:0] used_age,

  // Load results
  output logic ldr_valid,
  output logic [AGE_W-1:0] ldr_age,
  output logic [63:0] ldr_data,
  output logic ldr_replay,
  output logic [2:0] ldr_cause,
  output logic result_hit,
  output logic result_partial
);

  typedef struct packed {
    logic [AGE_W-1:0] load_age;
    logic [5:0] lq;
    logic [DWORD_W-1:0] addr;
    logic [7:0] mask;
    logic [AGE_W-1:0] age;
  } access_t;

  function automatic logic flushed(input logic [AGE_W-1:0] age, input logic valid, input logic [AGE_W-1:0] limit);
    return valid && !age_older(age, limit);
  endfunction

  // Stage I
  logic load_take;
  logic ld_ready_q;
  logic i_load_q;
  logic i_access_q;
  logic i_atomic_q;
  logic i_held_q;
  logic held_ready_q;
  logic held_steady_q;
  logic a_held_q;
  logic [AGE_W-1:0] i_load_age_q;
  logic [DWORD_W-1:0] i_addr_q;
  logic [7:0] i_mask_q;
  logic [AGE_W-1:0] i_age_q;
  logic i_clock;
  logic i_enable;

  // A held atomic is taken only after it has waited ready for two cycles, in which the fill channel and the
  // tag engine pause, so that no fill beat and no tag write can take its cycle in I
  assign load_take = ld_valid && ld_ready_q;
  assign atomic_taken = atomic_issue && !load_take && !core_block && (!atomic_held || held_steady_q);
  assign i_enable = load_take || atomic_taken;
  assign ld_ready = ld_ready_q;
  assign lq_accept = load_take;

  lsu_clock_gate u_i_gate (
    .clk_in(clk),
    .enable(i_enable),
    .test_enable(scan_en),
    .clk_out(i_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_load_q <= 1'b0;
      i_access_q <= 1'b0;
      i_atomic_q <= 1'b0;
      i_held_q <= 1'b0;
      held_ready_q <= 1'b0;
      held_steady_q <= 1'b0;
    end else begin
      i_load_q <= load_take;
      i_access_q <= load_take || atomic_taken;
      i_atomic_q <= atomic_taken;
      i_held_q <= atomic_taken && atomic_held;
      held_ready_q <= atomic_held;
      held_steady_q <= atomic_held && held_ready_q;
    end
  end

  always_ff @(posedge i_clock) begin
    i_load_age_q <= ld_age;
    i_addr_q <= atomic_taken ? atomic_addr : ld_dword;
    i_mask_q <= atomic_taken ? atomic_mask : ld_mask;
    i_age_q <= atomic_taken ? atomic_age : ld_age;
  end

  assign lq_alloc_valid = i_load_q;
  assign lq_alloc_addr = i_addr_q;
  assign lq_alloc_mask = i_mask_q;
  assign lq_alloc_age = i_load_age_q;

  // Slot arbitration for the access registers loaded at the coming edge
  logic data_write_fill;
  logic data_write_drain;
  logic line_grant;
  logic drain_read;
  logic load_grant;
  logic [WAYS-1:0] write_ways;

  // Held atomic. In I it goes ahead of the engine read, the line read and the drain, which wait a cycle.
  // The engine also waits while the atomic is in A, because an operation opened then would make its set
  // pending in T.
  logic engine_hold;

  assign engine_hold = held_ready_q || i_held_q || a_held_q;
  assign fill_pause = held_ready_q;

  assign data_write_fill = fill_request;
  assign data_write_drain = drain_write_request && !fill_request && !i_held_q;
  assign tag_write_grant = tag_write_request;
  assign engine_read_grant = engine_read_request && !tag_write_request && !engine_hold;

  always_comb begin
    write_ways = '0;
    if (data_write_fill) begin
      write_ways[fill_way] = 1'b1;
    end
    if (data_write_drain) begin
      write_ways[drain_way] = 1'b1;
    end
  end

  // Held store. Its drain read goes ahead of snoop and victim reads.
  assign line_grant = line_read_request && !write_ways[line_read_way] && !i_held_q
    && !(drain_read_request && drain_held);
  assign drain_read = drain_read_request && !line_grant && !write_ways[drain_way] && !i_held_q
    && (drain_raise || !i_access_q);
  assign load_grant = i_access_q && !data_write_fill && !data_write_drain && !tag_write_request
    && !engine_read_grant && !line_grant && !drain_read;

  assign line_read_grant = line_grant;
  assign drain_read_grant = drain_read;
  assign drain_write_grant = data_write_drain;
  assign load_read_grant = load_grant;
  assign load_read_set = i_addr_q[8:3];
  assign slot_idle = !i_access_q;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      access_enable[w] = load_grant || write_ways[w]
        || (line_grant && (line_read_way == 3'(w)))
        || (drain_read && (drain_way == 3'(w)));
      access_write[w] = write_ways[w];
      if (data_write_fill && (fill_way == 3'(w))) begin
        access_address[w] = fill_address;
      end else if (line_grant && (line_read_way == 3'(w))) begin
        access_address[w] = line_read_address;
      end else if (!load_grant && (drain_way == 3'(w))) begin
        access_address[w] = drain_address;
      end else begin
        access_address[w] = i_addr_q[8:1];
      end
    end
  end

  assign write_load = data_write_fill || data_write_drain;
  assign write_from_fill = data_write_fill;
  assign row_read = line_grant || drain_read;
  assign row_read_way = line_grant ? line_read_way : drain_way;
  assign row_read_drain = drain_read;

  // Stage A
  logic a_load_q;
  logic a_access_q;
  logic a_atomic_q;
  logic a_slot_q;
  access_t a_q;
  logic a_clock;

  lsu_clock_gate u_a_gate (
    .clk_in(clk),
    .enable(i_access_q),
    .test_enable(scan_en),
    .clk_out(a_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_load_q <= 1'b0;
      a_access_q <= 1'b0;
      a_atomic_q <= 1'b0;
      a_slot_q <= 1'b0;
      a_held_q <= 1'b0;
    end else begin
      a_load_q <= i_load_q && !flushed(i_load_age_q, flush_valid, flush_age);
      a_access_q <= i_access_q;
      a_atomic_q <= i_atomic_q;
      a_slot_q <= load_grant;
      a_held_q <= i_held_q;
    end
  end

  always_ff @(posedge a_clock) begin
    a_q <= '{load_age: i_load_age_q, lq: lq_alloc_index, addr: i_addr_q, mask: i_mask_q, age: i_age_q};
  end

  assign sq_match_valid = a_access_q;
  assign sq_match_addr = a_q.addr;
  assign sq_match_mask = a_q.mask;
  assign sq_match_age = a_q.age;
  assign atomic_in_a = a_access_q && a_atomic_q;
  assign lq_perform_valid = a_load_q;
  assign lq_perform_index = a_q.lq;

  // Stage T
  logic t_load_q;
  logic t_access_q;
  logic t_atomic_q;
  logic t_slot_q;
  access_t t_q;
  logic t_clock;

  lsu_clock_gate u_t_gate (
    .clk_in(clk),
    .enable(a_access_q),
    .test_enable(scan_en),
    .clk_out(t_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_load_q <= 1'b0;
      t_access_q <= 1'b0;
      t_atomic_q <= 1'b0;
      t_slot_q <= 1'b0;
    end else begin
      t_load_q <= a_load_q && !flushed(a_q.load_age, flush_valid, flush_age);
      t_access_q <= a_access_q;
      t_atomic_q <= a_atomic_q;
      t_slot_q <= a_slot_q;
    end
  end

  always_ff @(posedge t_clock) begin
    t_q <= a_q;
  end

  assign load_tag = t_q.addr[DWORD_W-1:9];
  assign load_capture = t_access_q && t_slot_q;
  assign load_dword = t_q.addr[0];

  // Outcome of the access in T
  logic [LINE_W-1:0] t_line;
  logic line_pending;
  logic cache_hit;
  logic owned;
  logic needs_line;
  logic [2:0] t_cause;
  logic t_atomic_ok;

  assign t_line = t_q.addr[DWORD_W-1:3];
  assign cache_hit = |load_hit_ways;
  assign owned = cache_hit && load_hit_state[1];

  always_comb begin
    line_pending = (pin_valid && (pin_line == t_line))
      || (open_valid && (open_set == line_set(t_line)))
      || (snoop_inval_valid && (snoop_inval_line == t_line));
    for (int m = 0; m < MISS_IDS; m++) begin
      if (filling_valid[m] && (filling_line[m] == t_line)) begin
        line_pending = 1'b1;
      end
      // A victim line replays from the lookup that chose it, since its writeback may already have reached
      // the L2, and an atomic could not lock it anyway
      if (victim_valid[m] && (victim_line[m] == t_line)) begin
        line_pending = 1'b1;
      end
    end
  end

  // An atomic needs the line in E or M even when it forwards its old value
  assign needs_line = t_atomic_q ? !owned : (!sq_match_forward && !cache_hit);

  always_comb begin
    if (sq_match_atomic) begin
      t_cause = CAUSE_ATOMIC;
    end else if (sq_match_partial) begin
      t_cause = CAUSE_PARTIAL;
    end else if (sq_match_forward && !t_atomic_q) begin
      t_cause = CAUSE_NONE;
    end else if (!t_slot_q) begin
      t_cause = CAUSE_CONFLICT;
    end else if (load_parity_error) begin
      t_cause = CAUSE_PARITY;
    end else if (line_pending) begin
      t_cause = CAUSE_PENDING;
    end else if (!needs_line) begin
      t_cause = CAUSE_NONE;
    end else begin
      t_cause = CAUSE_MISS;
    end
  end

  assign miss_request = (t_load_q || t_atomic_q) && t_slot_q && !sq_match_atomic && !sq_match_partial
    && !load_parity_error && !line_pending && needs_line;
  assign miss_line = t_line;
  assign miss_excl = t_atomic_q;
  assign miss_age = t_q.age;

  assign t_atomic_ok = t_atomic_q && (t_cause == CAUSE_NONE);

  // Stage M
  logic m_load_q;
  logic m_access_q;
  logic m_atomic_q;
  logic [AGE_W-1:0] m_load_age_q;
  logic [5:0] m_lq_q;
  logic [2:0] m_cause_q;
  logic m_forward_q;
  logic m_atomic_ok_q;
  logic [WAYS-1:0] m_hit_ways_q;
  logic [63:0] m_forward_data_q;
  logic [7:0] m_mask_q;
  logic [LINE_W-1:0] m_line_q;
  logic [AGE_W-1:0] m_age_q;
  logic m_clock;

  lsu_clock_gate u_m_gate (
    .clk_in(clk),
    .enable(t_access_q),
    .test_enable(scan_en),
    .clk_out(m_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_load_q <= 1'b0;
      m_access_q <= 1'b0;
      m_atomic_q <= 1'b0;
    end else begin
      m_load_q <= t_load_q && !flushed(t_q.load_age, flush_valid, flush_age);
      m_access_q <= t_access_q;
      m_atomic_q <= t_atomic_q;
    end
  end

  always_ff @(posedge m_clock) begin
    m_load_age_q <= t_q.load_age;
    m_lq_q <= t_q.lq;
    m_cause_q <= t_cause;
    m_forward_q <= sq_match_forward;
    m_atomic_ok_q <= t_atomic_ok;
    m_hit_ways_q <= (t_slot_q && !load_parity_error) ? load_hit_ways : '0;
    m_forward_data_q <= sq_match_data;
    m_mask_q <= t_q.mask;
    m_line_q <= t_line;
    m_age_q <= t_q.age;
  end

  // Way select, forwarding and byte mask
  logic [63:0] way_data;
  logic [63:0] merged;
  logic [63:0] byte_mask;
  logic m_replay;
  logic m_hit_line;

  always_comb begin
    way_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_data = way_data | (way_dword[w] & {64{m_hit_ways_q[w]}});
    end
    for (int b = 0; b < 8; b++) begin
      byte_mask[b*8 +: 8] = {8{m_mask_q[b]}};
    end
  end

  assign merged = (m_forward_q ? m_forward_data_q : way_data) & byte_mask;
  assign m_replay = (m_cause_q != CAUSE_NONE);
  assign m_hit_line = m_access_q && (m_cause_q == CAUSE_NONE) && (|m_hit_ways_q);

  assign touch_valid = m_hit_line;
  assign touch_set = line_set(m_line_q);
  assign touch_way = onehot_index(m_hit_ways_q);
  assign used_valid = m_hit_line;
  assign used_line = m_line_q;
  assign used_age = m_age_q;

  // Atomic outcome, one cycle after M
  logic o_atomic_q;
  logic o_atomic_ok_q;
  logic [63:0] o_atomic_old_q;
  logic [2:0] o_atomic_way_q;
  logic atomic_clock;

  lsu_clock_gate u_atomic_gate (
    .clk_in(clk),
    .enable(m_atomic_q),
    .test_enable(scan_en),
    .clk_out(atomic_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_atomic_q <= 1'b0;
    end else begin
      o_atomic_q <= m_atomic_q;
    end
  end

  always_ff @(posedge atomic_clock) begin
    o_atomic_ok_q <= m_atomic_ok_q;
    o_atomic_old_q <= merged;
    o_atomic_way_q <= onehot_index(m_hit_ways_q);
  end

  assign atomic_done = o_atomic_q;
  assign atomic_ok = o_atomic_ok_q;
  assign atomic_old = o_atomic_old_q;
  assign atomic_way = o_atomic_way_q;

  // Stage O, with the atomic result in a cycle without a load result
  logic m_result;
  logic o_valid_q;
  logic [AGE_W-1:0] o_age_q;
  logic [63:0] o_data_q;
  logic o_replay_q;
  logic [2:0] o_cause_q;
  logic o_return_q;
  logic [5:0] o_lq_q;

  // Only the valid bit depends on the flush pins in this cycle; the result fields load regardless
  assign m_result = m_load_q && !flushed(m_load_age_q, flush_valid, flush_age);
  assign return_taken = return_request && !m_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid_q <= 1'b0;
      o_age_q <= '0;
      o_data_q <= '0;
      o_replay_q <= 1'b0;
      o_cause_q <= CAUSE_NONE;
      o_return_q <= 1'b0;
      o_lq_q <= '0;
    end else begin
      o_valid_q <= m_result || return_taken;
      o_return_q <= return_taken;
      if (m_load_q) begin
        o_age_q <= m_load_age_q;
        o_data_q <= m_replay ? '0 : merged;
        o_replay_q <= m_replay;
        o_cause_q <= ((m_cause_q == CAUSE_MISS) && !miss_accept) ? CAUSE_MISS_FULL : m_cause_q;
        o_lq_q <= m_lq_q;
      end else if (return_taken) begin
        o_age_q <= return_age;
        o_data_q <= return_data;
        o_replay_q <= 1'b0;
        o_cause_q <= CAUSE_NONE;
      end
    end
  end

  assign ldr_valid = o_valid_q;
  assign ldr_age = o_age_q;
  assign ldr_data = o_data_q;
  assign ldr_replay = o_replay_q;
  assign ldr_cause = o_cause_q;
  assign lq_free_valid = o_valid_q && o_replay_q && !o_return_q;
  assign lq_free_index = o_lq_q;
  assign result_hit = o_valid_q && !o_replay_q && !o_return_q;
  assign result_partial = o_valid_q && (o_cause_q == CAUSE_PARTIAL);

  // Load ready, with a one-cycle gap when an atomic result waits behind loads, or when a favoured atomic
  // waits for stage I
  logic [2:0] gap_wait_q;
  logic gap_request;
  logic room_request;

  assign gap_request = return_request && !return_taken && (gap_wait_q == '0);
  assign room_request = atomic_issue && atomic_raise && !atomic_taken && (!atomic_held || held_ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_ready_q <= 1'b0;
      gap_wait_q <= '0;
    end else begin
      ld_ready_q <= !core_block && lq_space_next && !gap_request && !room_request;
      if (gap_request) begin
        gap_wait_q <= 3'd5;
      end else if (gap_wait_q != '0) begin
        gap_wait_q <= gap_wait_q - 3'd1;
      end
    end
  end

endmodule
