// Miss unit: four outstanding misses, victim writeback, fill beats and the fill hold
//
// A miss takes an entry (or merges with the entry of its line), asks the tag engine for the set and a
// victim way, writes a dirty victim back, invalidates it and only then sends the request to the L2.
// Fill beats are written into the reserved way as they arrive and the last one starts the tag install.
// After the install the line is held from snoops until the access that missed has used it once or
// FILL_HOLD cycles have passed. One line reader serves both victim writebacks and snoop data.
module lsu_miss_unit
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_block,
  input  logic [7:0] fill_hold,
  input  logic late_flush_valid,
  input  logic [AGE_W-1:0] late_flush_age,

  // Miss requests from the load pipeline and the drain
  input  logic pipe_request,
  input  logic [LINE_W-1:0] pipe_line,
  input  logic pipe_excl,
  input  logic [AGE_W-1:0] pipe_age,
  output logic pipe_accept,
  input  logic drain_request,
  input  logic [LINE_W-1:0] drain_line,
  input  logic [AGE_W-1:0] drain_age,
  output logic drain_accept,

  // Store-queue accesses that wait to own a line: the drain head and the oldest atomic
  input  logic head_wait_valid,
  input  logic [LINE_W-1:0] head_wait_line,
  input  logic [AGE_W-1:0] head_wait_age,
  input  logic atomic_wait_valid,
  input  logic [LINE_W-1:0] atomic_wait_line,
  input  logic [AGE_W-1:0] atomic_wait_age,

  // Entry status
  output logic [MISS_IDS-1:0] busy_valid,
  output logic [MISS_IDS-1:0][LINE_W-1:0] busy_line,
  output logic [MISS_IDS-1:0] filling_valid,
  output logic [MISS_IDS-1:0] hold_valid,
  output logic [MISS_IDS-1:0][AGE_W-1:0] hold_age,
  output logic [MISS_IDS-1:0] victim_valid,
  output logic [MISS_IDS-1:0][LINE_W-1:0] victim_line,
  output logic [MISS_IDS-1:0] reserved_valid,
  output logic [MISS_IDS-1:0][SET_W-1:0] reserved_set,
  output logic [MISS_IDS-1:0][2:0] reserved_way,
  output logic [MISS_IDS-1:0][LINE_W-1:0] entry_line,

  // First use of a filled line
  input  logic pipe_used_valid,
  input  logic [LINE_W-1:0] pipe_used_line,
  input  logic [AGE_W-1:0] pipe_used_age,
  input  logic drain_used_valid,
  input  logic [LINE_W-1:0] drain_used_line,
  input  logic [AGE_W-1:0] drain_used_age,

  // Tag engine
  output logic op_request,
  output logic [2:0] op_code,
  output logic [LINE_W-1:0] op_line,
  output logic [2:0] op_way,
  output logic [1:0] op_state,
  input  logic op_done,
  input  logic result_hit,
  input  logic [2:0] result_way,
  input  logic [1:0] result_state,
  input  logic result_victim_valid,
  input  logic [2:0] result_victim_way,
  input  logic [TAG_W-1:0] result_victim_tag,
  input  logic [1:0] result_victim_state,

  // Fill channel and the fill beat write
  input  logic l2_fill_valid,
  output logic l2_fill_ready,
  input  logic [1:0] l2_fill_id,
  input  logic [1:0] l2_fill_beat,
  input  logic [127:0] l2_fill_data,
  input  logic [1:0] l2_fill_state,
  input  logic fill_block,
  input  logic fill_pause,
  input  logic open_next_valid,
  input  logic [SET_W-1:0] open_next_set,
  output logic fill_request,
  output logic [2:0] fill_way,
  output logic [7:0] fill_address,
  output logic [127:0] fill_data,

  // Line reader
  input  logic snoop_read_request,
  input  logic [LINE_W-1:0] snoop_read_line,
  input  logic [2:0] snoop_read_way,
  output logic snoop_read_done,
  output logic line_read_request,
  output logic [2:0] line_read_way,
  output logic [7:0] line_read_address,
  input  logic line_read_grant,
  input  logic row_valid,
  input  logic row_drain,
  input  logic [127:0] row_data,

  // Miss request channel
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [LINE_W-1:0] l2_req_addr,
  output logic [1:0] l2_req_id,
  output logic l2_req_excl,

  // Writeback channel
  output logic l2_wb_valid,
  input  logic l2_wb_ready,
  output logic [LINE_W-1:0] l2_wb_addr,
  output logic [1:0] l2_wb_beat,
  output logic [127:0] l2_wb_data,
  output logic l2_wb_snoop
);

  typedef enum logic [3:0] {
    MISS_FREE,
    MISS_LOOKUP,
    MISS_WRITEBACK,
    MISS_INVALIDATE,
    MISS_REQUEST,
    MISS_SENT,
    MISS_FILL,
    MISS_INSTALL,
    MISS_HOLD
  } miss_state_t;

  function automatic logic [1:0] lowest(input logic [MISS_IDS-1:0] bits);
    return 2'(first_index(WAYS'(bits)));
  endfunction

  miss_state_t [MISS_IDS-1:0] state_q;
  logic [MISS_IDS-1:0][LINE_W-1:0] line_q;
  logic [MISS_IDS-1:0] excl_q;
  logic [MISS_IDS-1:0][2:0] way_q;
  logic [MISS_IDS-1:0][TAG_W-1:0] victim_tag_q;
  logic [MISS_IDS-1:0][1:0] grant_q;

  // Request matching and allocation
  logic [MISS_IDS-1:0] free;
  logic [MISS_IDS-1:0] candidate_match;
  logic [MISS_IDS-1:0] drain_match;
  logic [MISS_IDS-1:0] unsent;
  logic [MISS_IDS-1:0] allocate;
  logic candidate_alloc;
  logic drain_alloc;
  logic [1:0] first_free;

  // A load miss to a line that a store or atomic waits to own asks for ownership, and its fill is held for
  // that store or atomic rather than for the load
  logic head_waits;
  logic atomic_waits;
  logic pipe_owner;
  logic [AGE_W-1:0] pipe_owner_age;

  assign head_waits = head_wait_valid && (head_wait_line == pipe_line);
  assign atomic_waits = atomic_wait_valid && (atomic_wait_line == pipe_line);
  assign pipe_owner = pipe_excl || head_waits || atomic_waits;

  always_comb begin
    if (pipe_excl) begin
      pipe_owner_age = pipe_age;
    end else if (head_waits) begin
      pipe_owner_age = head_wait_age;
    end else if (atomic_waits) begin
      pipe_owner_age = atomic_wait_age;
    end else begin
      pipe_owner_age = pipe_age;
    end
  end

  // Load miss candidate
  // The pipeline's request is registered with its line compares and takes or merges with an entry one cycle
  // later, because the compares and the allocation together do not fit in T. An entry allocated at that edge
  // gets the line of the previous candidate or of the drain, so the new line is compared with both as well.
  logic candidate_valid_q;
  logic [LINE_W-1:0] candidate_line_q;
  logic candidate_owner_q;
  logic [AGE_W-1:0] candidate_age_q;
  logic [MISS_IDS-1:0] candidate_entry_same_q;
  logic candidate_previous_same_q;
  logic candidate_drain_same_q;
  logic [MISS_IDS-1:0] allocated_q;
  logic allocated_candidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      allocated_q <= '0;
      allocated_candidate_q <= 1'b0;
    end else begin
      candidate_valid_q <= pipe_request;
      allocated_q <= allocate;
      allocated_candidate_q <= candidate_alloc;
    end
  end

  always_ff @(posedge clk) begin
    candidate_line_q <= pipe_line;
    candidate_owner_q <= pipe_owner;
    candidate_age_q <= pipe_owner_age;
    for (int m = 0; m < MISS_IDS; m++) begin
      candidate_entry_same_q[m] <= (line_q[m] == pipe_line);
    end
    candidate_previous_same_q <= (candidate_line_q == pipe_line);
    candidate_drain_same_q <= (drain_line == pipe_line);
  end

  always_comb begin
    for (int m = 0; m < MISS_IDS; m++) begin
      free[m] = (state_q[m] == MISS_FREE);
      if (!allocated_q[m]) begin
        candidate_match[m] = !free[m] && candidate_entry_same_q[m];
      end else if (allocated_candidate_q) begin
        candidate_match[m] = !free[m] && candidate_previous_same_q;
      end else begin
        candidate_match[m] = !free[m] && candidate_drain_same_q;
      end
      drain_match[m] = !free[m] && (line_q[m] == drain_line);
      unsent[m] = (state_q[m] == MISS_LOOKUP) || (state_q[m] == MISS_WRITEBACK)
        || (state_q[m] == MISS_INVALIDATE) || (state_q[m] == MISS_REQUEST);
    end
  end

  assign first_free = lowest(free);

  assign candidate_alloc = candidate_valid_q && !(|candidate_match) && (|free);
  assign pipe_accept = candidate_valid_q && ((|candidate_match) || (|free));
  assign drain_alloc = drain_request && !(|drain_match) && (|free) && !candidate_alloc;
  assign drain_accept = drain_request && ((|drain_match) || ((|free) && !candidate_alloc));

  always_comb begin
    for (int m = 0; m < MISS_IDS; m++) begin
      allocate[m] = (candidate_alloc || drain_alloc) && (first_free == 2'(m));
    end
  end

  // Engine operations, one entry at a time
  logic op_busy_q;
  logic [1:0] op_owner_q;
  logic [MISS_IDS-1:0] wants_op;
  logic [1:0] op_pick;
  logic [3:0] retry_q;

  always_comb begin
    for (int m = 0; m < MISS_IDS; m++) begin
      wants_op[m] = (state_q[m] == MISS_INSTALL) || (state_q[m] == MISS_INVALIDATE)
        || ((state_q[m] == MISS_LOOKUP) && (retry_q == '0));
    end
  end

  assign op_pick = lowest(wants_op);

  assign op_request = op_busy_q;
  assign op_line = line_q[op_owner_q];
  assign op_way = way_q[op_owner_q];
  assign op_state = (state_q[op_owner_q] == MISS_INSTALL) ? grant_q[op_owner_q] : MESI_I;

  always_comb begin
    case (state_q[op_owner_q])
      MISS_INSTALL: op_code = TOP_INSTALL;
      MISS_INVALIDATE: op_code = TOP_INSTALL;
      default: op_code = TOP_LOOKUP;
    endcase
  end

  // Fill beat register
  logic fill_take;
  logic fill_ready_q;
  logic fill_valid_q;
  logic [1:0] fill_id_q;
  logic [1:0] fill_beat_q;
  logic [127:0] fill_data_q;
  logic fill_clock;
  logic [MISS_IDS-1:0] last_beat;

  assign fill_take = l2_fill_valid && fill_ready_q;
  assign l2_fill_ready = fill_ready_q;

  // No beat is taken while a tag read-modify-write of a set with a fill due is open
  logic fill_set_open;

  always_comb begin
    fill_set_open = 1'b0;
    for (int m = 0; m < MISS_IDS; m++) begin
      if (((state_q[m] == MISS_SENT) || (state_q[m] == MISS_FILL)) && (line_set(line_q[m]) == open_next_set)) begin
        fill_set_open = open_next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      fill_ready_q <= !core_block && !fill_block && !fill_pause && !fill_set_open;
      fill_valid_q <= fill_take;
    end
  end

  lsu_clock_gate u_fill_gate (
    .clk_in(clk),
    .enable(fill_take),
    .test_enable(scan_en),
    .clk_out(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_id_q <= l2_fill_id;
    fill_beat_q <= l2_fill_beat;
    fill_data_q <= l2_fill_data;
  end

  // A beat for an entry that waits for no fill is dropped, so it can never overwrite a valid line
  logic [MISS_IDS-1:0] awaiting_fill;

  always_comb begin
    for (int m = 0; m < MISS_IDS; m++) begin
      awaiting_fill[m] = (state_q[m] == MISS_SENT) || (state_q[m] == MISS_FILL) || (state_q[m] == MISS_INSTALL);
    end
  end

  assign fill_request = fill_valid_q && awaiting_fill[fill_id_q];
  assign fill_way = way_q[fill_id_q];
  assign fill_address = {line_set(line_q[fill_id_q]), fill_beat_q};
  assign fill_data = fill_data_q;

  always_comb begin
    for (int m = 0; m < MISS_IDS; m++) begin
      last_beat[m] = fill_take && (l2_fill_id == 2'(m)) && (l2_fill_beat == 2'd3);
    end
  end

  // Line reader and the two-entry writeback buffer
  logic reader_busy_q;
  logic reader_snoop_q;
  logic [1:0] reader_owner_q;
  logic [LINE_W-1:0] reader_line_q;
  logic [2:0] reader_way_q;
  logic [2:0] reader_issued_q;
  logic [2:0] reader_sent_q;
  logic [1:0] reader_flight_q;
  logic [1:0] reader_beat_q;
  logic [MISS_IDS-1:0] wants_writeback;
  logic [1:0] writeback_pick;
  logic reader_start_snoop;
  logic reader_start_victim;
  logic reader_finish;

  logic [1:0] buffer_valid_q;
  logic buffer_pop;
  logic buffer_push;
  logic [1:0] buffer_count;

  always_comb begin
    for (int m = 0; m < MISS_IDS; m++) begin
      wants_writeback[m] = (state_q[m] == MISS_WRITEBACK);
    end
  end

  assign writeback_pick = lowest(wants_writeback);

  assign reader_start_snoop = !reader_busy_q && snoop_read_request;
  assign reader_start_victim = !reader_busy_q && !snoop_read_request && (|wants_writeback);
  assign buffer_pop = buffer_valid_q[0] && l2_wb_ready;
  assign buffer_push = row_valid && !row_drain;
  assign buffer_count = 2'(buffer_valid_q[0]) + 2'(buffer_valid_q[1]);
  assign reader_finish = reader_busy_q && (reader_sent_q == 3'd4);

  assign line_read_request = reader_busy_q && (reader_issued_q != 3'd4)
    && ((buffer_count + reader_flight_q) < 2'd2);
  assign line_read_way = reader_way_q;
  assign line_read_address = {line_set(reader_line_q), reader_issued_q[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_busy_q <= 1'b0;
      reader_snoop_q <= 1'b0;
      reader_owner_q <= '0;
      reader_line_q <= '0;
      reader_way_q <= '0;
      reader_issued_q <= '0;
      reader_sent_q <= '0;
      reader_flight_q <= '0;
      reader_beat_q <= '0;
    end else begin
      if (reader_start_snoop || reader_start_victim) begin
        reader_busy_q <= 1'b1;
        reader_snoop_q <= reader_start_snoop;
        reader_owner_q <= writeback_pick;
        reader_line_q <= reader_start_snoop ? snoop_read_line
          : {victim_tag_q[writeback_pick], line_set(line_q[writeback_pick])};
        reader_way_q <= reader_start_snoop ? snoop_read_way : way_q[writeback_pick];
        reader_issued_q <= '0;
        reader_sent_q <= '0;
        reader_beat_q <= '0;
      end else if (reader_finish) begin
        reader_busy_q <= 1'b0;
      end else begin
        if (line_read_request && line_read_grant) begin
          reader_issued_q <= reader_issued_q + 3'd1;
        end
        if (buffer_pop) begin
          reader_sent_q <= reader_sent_q + 3'd1;
        end
        if (buffer_push) begin
          reader_beat_q <= reader_beat_q + 2'd1;
        end
      end
      reader_flight_q <= reader_flight_q + 2'(line_read_request && line_read_grant) - 2'(buffer_push);
    end
  end

  assign snoop_read_done = reader_finish && reader_snoop_q;

  // Writeback buffer
  lsu_pair_queue #(
    .WIDTH(130)
  ) u_writeback_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(buffer_push),
    .push_data({reader_beat_q, row_data}),
    .pop(buffer_pop),
    .valid(buffer_valid_q),
    .head({l2_wb_beat, l2_wb_data})
  );

  assign l2_wb_valid = buffer_valid_q[0];
  assign l2_wb_addr = reader_line_q;
  assign l2_wb_snoop = reader_snoop_q;

  // Miss request register
  logic req_valid_q;
  logic [LINE_W-1:0] req_addr_q;
  logic [1:0] req_id_q;
  logic req_excl_q;
  logic [MISS_IDS-1:0] wants_send;
  logic [1:0] send_pick;
  logic send_load;

  // A line whose snoop data is still going out is asked for only after its last beat, so the L2 never sees
  // the request ahead of the data
  always_comb begin
    for (int m = 0; m < MISS_IDS; m++) begin
      wants_send[m] = (state_q[m] == MISS_REQUEST) && !(snoop_read_request && (snoop_read_line == line_q[m]));
    end
  end

  assign send_pick = lowest(wants_send);

  assign send_load = !req_valid_q && (|wants_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_addr_q <= '0;
      req_id_q <= '0;
      req_excl_q <= 1'b0;
    end else if (send_load) begin
      req_valid_q <= 1'b1;
      req_addr_q <= line_q[send_pick];
      req_id_q <= send_pick;
      req_excl_q <= excl_q[send_pick];
    end else if (l2_req_ready) begin
      req_valid_q <= 1'b0;
    end
  end

  assign l2_req_valid = req_valid_q;
  assign l2_req_addr = req_addr_q;
  assign l2_req_id = req_id_q;
  assign l2_req_excl = req_excl_q;

  // Engine operation tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_busy_q <= 1'b0;
      op_owner_q <= '0;
      retry_q <= '0;
    end else begin
      if (op_busy_q) begin
        if (op_done) begin
          op_busy_q <= 1'b0;
        end
      end else if (|wants_op) begin
        op_busy_q <= 1'b1;
        op_owner_q <= op_pick;
      end
      if (op_done && (state_q[op_owner_q] == MISS_LOOKUP) && (result_hit ? !result_state[1] : !result_victim_valid)) begin
        retry_q <= 4'd15;
      end else if (retry_q != '0) begin
        retry_q <= retry_q - 4'd1;
      end
    end
  end

  // Entries
  for (genvar m = 0; m < MISS_IDS; m++) begin : entry
    miss_state_t state;
    logic [LINE_W-1:0] line;
    logic excl;
    logic [AGE_W-1:0] age;
    logic owner;
    logic pipe_takes_hold;
    logic drain_takes_hold;
    logic store_waits;
    logic store_takes_hold;
    logic atomic_waits_here;
    logic atomic_takes_hold;
    logic [2:0] way;
    logic [TAG_W-1:0] victim_tag;
    logic [1:0] grant;
    logic [7:0] hold;
    logic mine_op_done;
    logic used;
    logic flushed_requester;
    logic merge_excl;
    logic hit_reserved;
    logic entry_clock;
    logic entry_enable;

    assign state_q[m] = state;
    assign line_q[m] = line;
    assign excl_q[m] = excl;
    assign way_q[m] = way;
    assign victim_tag_q[m] = victim_tag;
    assign grant_q[m] = grant;

    assign mine_op_done = op_done && op_busy_q && (op_owner_q == 2'(m));
    assign used = (pipe_used_valid && (pipe_used_line == line) && (pipe_used_age == age))
      || (drain_used_valid && (drain_used_line == line) && (drain_used_age == age));
    assign flushed_requester = late_flush_valid && !age_older(age, late_flush_age);
    // The drain head and the oldest atomic send no request of their own while a miss for their line is pending,
    // so a request that is still unsent asks for ownership on their behalf
    assign store_waits = head_wait_valid && (head_wait_line == line);
    assign atomic_waits_here = atomic_wait_valid && (atomic_wait_line == line);
    assign merge_excl = ((candidate_valid_q && candidate_owner_q && candidate_match[m])
      || (drain_request && drain_match[m]) || store_waits || atomic_waits_here) && unsent[m];
    // The hold goes to the oldest store or atomic that asks for the line before its fill is installed
    assign pipe_takes_hold = candidate_valid_q && candidate_owner_q && candidate_match[m] && (excl || unsent[m])
      && (!owner || age_older(candidate_age_q, age));
    assign drain_takes_hold = drain_request && drain_match[m] && (excl || unsent[m])
      && (!owner || age_older(drain_age, age));
    assign store_takes_hold = store_waits && unsent[m] && (!owner || age_older(head_wait_age, age));
    assign atomic_takes_hold = atomic_waits_here && unsent[m] && (!owner || age_older(atomic_wait_age, age));
    // The gate opens from registered state only, since an allocation and a fill beat are known late in the
    // cycle. The fields change in no other state than these.
    assign entry_enable = (state != MISS_INSTALL) && (state != MISS_HOLD);

    // A shared line whose way another entry has reserved as its victim is not upgraded in place
    // because both fills would land in that way, so the lookup is repeated
    always_comb begin
      hit_reserved = 1'b0;
      for (int other = 0; other < MISS_IDS; other++) begin
        if ((other != m) && reserved_valid[other] && (reserved_set[other] == line_set(line))
            && (reserved_way[other] == result_way)) begin
          hit_reserved = 1'b1;
        end
      end
    end

    lsu_clock_gate u_gate (
      .clk_in(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .clk_out(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (allocate[m]) begin
        line <= candidate_alloc ? candidate_line_q : drain_line;
        excl <= candidate_alloc ? candidate_owner_q : 1'b1;
        age <= candidate_alloc ? candidate_age_q : drain_age;
        owner <= candidate_alloc ? candidate_owner_q : 1'b1;
      end else begin
        if (merge_excl) begin
          excl <= 1'b1;
        end
        if (pipe_takes_hold) begin
          age <= candidate_age_q;
          owner <= 1'b1;
        end else if (drain_takes_hold) begin
          age <= drain_age;
          owner <= 1'b1;
        end else if (store_takes_hold) begin
          age <= head_wait_age;
          owner <= 1'b1;
        end else if (atomic_takes_hold) begin
          age <= atomic_wait_age;
          owner <= 1'b1;
        end
      end
      if (mine_op_done && (state == MISS_LOOKUP)) begin
        if (result_hit) begin
          way <= result_way;
          victim_tag <= line_tag(line);
        end else begin
          way <= result_victim_way;
          victim_tag <= result_victim_tag;
        end
      end
      if (last_beat[m]) begin
        grant <= l2_fill_state;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= MISS_FREE;
        hold <= '0;
      end else begin
        case (state)
          MISS_FREE: begin
            if (allocate[m]) begin
              state <= MISS_LOOKUP;
            end
          end
          MISS_LOOKUP: begin
            if (mine_op_done) begin
              if (result_hit && (result_state[1] || !excl)) begin
                state <= MISS_FREE;
              end else if (result_hit && !hit_reserved) begin
                // An S line is upgraded in place and stays S until the fill lands, so snoops still find it
                state <= MISS_REQUEST;
              end else if (result_hit || !result_victim_valid) begin
                state <= MISS_LOOKUP;
              end else if (result_victim_state == MESI_M) begin
                state <= MISS_WRITEBACK;
              end else if (result_victim_state != MESI_I) begin
                state <= MISS_INVALIDATE;
              end else begin
                state <= MISS_REQUEST;
              end
            end
          end
          MISS_WRITEBACK: begin
            if (reader_finish && !reader_snoop_q && (reader_owner_q == 2'(m))) begin
              state <= MISS_INVALIDATE;
            end
          end
          MISS_INVALIDATE: begin
            if (mine_op_done) begin
              state <= MISS_REQUEST;
            end
          end
          MISS_REQUEST: begin
            if (send_load && (send_pick == 2'(m))) begin
              state <= MISS_SENT;
            end
          end
          MISS_SENT: begin
            if (fill_take && (l2_fill_id == 2'(m))) begin
              state <= last_beat[m] ? MISS_INSTALL : MISS_FILL;
            end
          end
          MISS_FILL: begin
            if (last_beat[m]) begin
              state <= MISS_INSTALL;
            end
          end
          MISS_INSTALL: begin
            if (mine_op_done) begin
              state <= (fill_hold == '0) ? MISS_FREE : MISS_HOLD;
              hold <= fill_hold;
            end
          end
          default: begin
            if (used || flushed_requester || (hold <= 8'd1)) begin
              state <= MISS_FREE;
            end
            hold <= hold - 8'd1;
          end
        endcase
      end
    end

    assign busy_valid[m] = !free[m] && (state != MISS_HOLD);
    assign busy_line[m] = line;
    assign entry_line[m] = line;
    assign filling_valid[m] = (state == MISS_FILL) || (state == MISS_INSTALL);
    assign hold_valid[m] = (state == MISS_HOLD);
    assign hold_age[m] = age;
    assign victim_valid[m] = (state == MISS_WRITEBACK) || (state == MISS_INVALIDATE);
    assign victim_line[m] = {victim_tag, line_set(line)};
    // A held line keeps its way out of the victim choice too
    assign reserved_valid[m] = !free[m] && (state != MISS_LOOKUP);
    assign reserved_set[m] = line_set(line);
    assign reserved_way[m] = way;
  end

endmodule
