// Store drain and atomic execution
//
// The drain takes the oldest retired store, pins its line, asks the tag engine for ownership state (an
// E line turns M there), reads the row of the hit way, merges the store bytes and writes the row back
// three cycles after the read. A line that is absent or shared is requested exclusive from the miss
// unit and the store tries again later. Atomics are read through the load pipeline and lock their line
// in the cycle of that read; the new value is computed here and written back into the store-queue
// entry, and the old value is returned once the atomic is at the retirement pointer with no older
// store left.
module lsu_store_drain
  import lsu_pkg::*;
#(
  parameter int SQ_INDEX_W = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_block,
  input  logic flush_valid,
  input  logic late_flush_valid,
  input  logic [AGE_W-1:0] late_flush_age,
  input  logic [AGE_W-1:0] retire_age,
  input  logic atomic_oldest_only,

  // Store-queue head
  input  logic head_valid,
  input  logic [DWORD_W-1:0] head_addr,
  input  logic [7:0] head_mask,
  input  logic [63:0] head_data,
  input  logic [AGE_W-1:0] head_age,
  input  logic head_atomic,
  output logic pop,
  input  logic retired_present,
  input  logic store_full,

  // Oldest atomic without a result
  input  logic atomic_valid,
  input  logic [SQ_INDEX_W-1:0] atomic_index,
  input  logic [DWORD_W-1:0] atomic_addr,
  input  logic [7:0] atomic_mask,
  input  logic [63:0] atomic_operand,
  input  logic [3:0] atomic_op,
  input  logic [AGE_W-1:0] atomic_age,
  output logic result_valid,
  output logic [SQ_INDEX_W-1:0] result_index,
  output logic [AGE_W-1:0] result_age,
  output logic [63:0] result_data,
  output logic [DWORD_W-1:0] result_addr,
  output logic [7:0] result_mask,

  // Lock table
  output logic [AGE_W-1:0] lock_request_age,
  input  logic lock_request_ok,
  output logic lock_valid,
  output logic [DWORD_W-1:0] lock_addr,
  output logic [AGE_W-1:0] lock_age,
  output logic complete_valid,
  output logic [AGE_W-1:0] complete_age,
  output logic [2:0] complete_way,
  output logic [63:0] complete_old,
  output logic cancel_valid,
  output logic [AGE_W-1:0] cancel_age,
  input  logic lock_return_valid,
  input  logic [AGE_W-1:0] lock_return_age,
  input  logic [63:0] lock_return_data,
  output logic lock_returned,
  output logic release_valid,
  output logic [AGE_W-1:0] release_age,
  input  logic snoop_drain_urgent,

  // Atomic read through the load pipeline
  output logic atomic_issue,
  output logic atomic_raise,
  output logic atomic_held,
  output logic [DWORD_W-1:0] issue_addr,
  output logic [7:0] issue_mask,
  output logic [AGE_W-1:0] issue_age,
  input  logic atomic_taken,
  input  logic atomic_in_a,
  input  logic atomic_done,
  input  logic atomic_ok,
  input  logic [63:0] atomic_old,
  input  logic [2:0] atomic_way,
  output logic atomic_busy_valid,
  output logic [LINE_W-1:0] atomic_busy_line,
  output logic head_wait_valid,
  output logic [LINE_W-1:0] head_wait_line,
  output logic [AGE_W-1:0] head_wait_age,
  output logic atomic_wait_valid,
  output logic [LINE_W-1:0] atomic_wait_line,
  output logic [AGE_W-1:0] atomic_wait_age,
  input  logic snoop_wait_valid,
  input  logic [LINE_W-1:0] snoop_wait_line,

  // Result return on the load result port
  output logic return_request,
  output logic [AGE_W-1:0] return_age,
  output logic [63:0] return_data,
  input  logic return_taken,

  // Tag engine
  output logic op_request,
  output logic [2:0] op_code,
  output logic [LINE_W-1:0] op_line,
  input  logic op_done,
  input  logic result_hit,
  input  logic [2:0] result_way,
  input  logic [1:0] result_state,

  // Array slot
  input  logic slot_idle,
  output logic drain_raise,
  output logic drain_held,
  output logic drain_read_request,
  output logic drain_write_request,
  output logic [2:0] drain_way,
  output logic [7:0] drain_address,
  input  logic drain_read_grant,
  input  logic drain_write_grant,
  input  logic row_valid,
  input  logic row_drain,
  input  logic [127:0] row_data,
  output logic [127:0] drain_data,
  output logic fill_block,

  // Miss unit
  output logic miss_request,
  output logic [LINE_W-1:0] miss_line,
  output logic [AGE_W-1:0] miss_age,
  input  logic miss_accept,
  input  logic [MISS_IDS-1:0] busy_valid,
  input  logic [MISS_IDS-1:0][LINE_W-1:0] busy_line,
  input  logic [MISS_IDS-1:0] victim_valid,
  input  logic [MISS_IDS-1:0][LINE_W-1:0] victim_line,
  input  logic [MISS_IDS-1:0] hold_valid,
  input  logic [MISS_IDS-1:0][AGE_W-1:0] hold_age,
  input  logic [MISS_IDS-1:0][LINE_W-1:0] entry_line,

  // Pin and first use
  output logic pin_valid,
  output logic [LINE_W-1:0] pin_line,
  output logic pin_way_valid,
  output logic [2:0] pin_way,
  output logic used_valid,
  output logic [LINE_W-1:0] used_line,
  output logic [AGE_W-1:0] used_age,

  // Partial-overlap replays raise the drain
  input  logic partial_replay
);

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_LOOKUP,
    DRAIN_MISS,
    DRAIN_READ,
    DRAIN_READ_WAIT,
    DRAIN_WRITE,
    DRAIN_LANDING
  } drain_state_t;

  function automatic logic line_busy(
    input logic [LINE_W-1:0] line,
    input logic [MISS_IDS-1:0] busy,
    input logic [MISS_IDS-1:0][LINE_W-1:0] busy_lines,
    input logic [MISS_IDS-1:0] victim,
    input logic [MISS_IDS-1:0][LINE_W-1:0] victim_lines
  );
    logic result;
    result = 1'b0;
    for (int m = 0; m < MISS_IDS; m++) begin
      if ((busy[m] && (busy_lines[m] == line)) || (victim[m] && (victim_lines[m] == line))) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // Drain priority over loads
  logic partial_q;
  logic [LINE_W-1:0] head_line;
  logic held_for_head;

  assign head_line = head_addr[DWORD_W-1:3];

  // Only a hold for the head store itself raises the drain, not one for a load or an atomic of its line
  always_comb begin
    held_for_head = 1'b0;
    for (int m = 0; m < MISS_IDS; m++) begin
      if (hold_valid[m] && (hold_age[m] == head_age) && (entry_line[m] == head_line)) begin
        held_for_head = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_q <= 1'b0;
    end else if (partial_replay) begin
      partial_q <= 1'b1;
    end else if (!retired_present) begin
      partial_q <= 1'b0;
    end
  end

  // The raise is registered, one cycle late, to keep the store-queue picks out of the slot arbiter
  logic raise_q;
  logic held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raise_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      raise_q <= (partial_q && retired_present)
        || (store_full && retired_present)
        || (lock_return_valid && retired_present)
        || (atomic_valid && (atomic_age == retire_age) && retired_present)
        || snoop_drain_urgent
        || (head_valid && held_for_head);
      held_q <= head_valid && held_for_head;
    end
  end

  assign drain_raise = raise_q;
  assign drain_held = held_q;

  // Drain sequence. The head line is copied into the drain at the start, so the miss table, the tag engine
  // and the victim choice see a register close to them rather than the store queue's head.
  drain_state_t drain_q;
  logic [LINE_W-1:0] line_q;
  logic [AGE_W-1:0] age_q;
  logic [2:0] way_q;
  logic [1:0] wait_q;
  logic [127:0] row_q;
  logic row_clock;
  logic row_capture;
  logic start;

  // A victim chosen in the cycle the drain starts shows only later, so the lookup checks again
  assign start = head_valid && !core_block && (slot_idle || drain_raise)
    && !line_busy(head_line, busy_valid, busy_line, victim_valid, victim_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= DRAIN_IDLE;
      way_q <= '0;
      wait_q <= '0;
      line_q <= '0;
      age_q <= '0;
    end else begin
      if (start) begin
        line_q <= head_line;
        age_q <= head_age;
      end
      wait_q <= (drain_q == DRAIN_READ) ? wait_q + 2'd1 : '0;
      case (drain_q)
        DRAIN_IDLE: begin
          if (start) begin
            drain_q <= DRAIN_LOOKUP;
          end
        end
        DRAIN_LOOKUP: begin
          if (op_done) begin
            way_q <= result_way;
            if (line_busy(line_q, busy_valid, busy_line, victim_valid, victim_line)) begin
              drain_q <= DRAIN_IDLE;
            end else if (result_hit && result_state[1]) begin
              drain_q <= DRAIN_READ;
            end else begin
              drain_q <= DRAIN_MISS;
            end
          end
        end
        DRAIN_MISS: begin
          if (miss_accept) begin
            drain_q <= DRAIN_IDLE;
          end
        end
        // A drain that finds no free slot soon gives its pin back, so a snoop never waits on it for long
        DRAIN_READ: begin
          if (drain_read_grant) begin
            drain_q <= DRAIN_READ_WAIT;
          end else if (wait_q == 2'd3) begin
            drain_q <= DRAIN_IDLE;
          end
        end
        DRAIN_READ_WAIT: begin
          if (row_valid && row_drain) begin
            drain_q <= DRAIN_WRITE;
          end
        end
        DRAIN_WRITE: begin
          if (drain_write_grant) begin
            drain_q <= DRAIN_LANDING;
          end
        end
        default: begin
          drain_q <= DRAIN_IDLE;
        end
      endcase
    end
  end

  assign op_request = (drain_q == DRAIN_LOOKUP);
  assign op_code = TOP_OWN;
  assign op_line = line_q;

  assign miss_request = (drain_q == DRAIN_MISS);
  assign miss_line = line_q;
  assign miss_age = age_q;

  assign drain_read_request = (drain_q == DRAIN_READ);
  assign drain_write_request = (drain_q == DRAIN_WRITE);
  assign drain_way = way_q;
  assign drain_address = head_addr[8:1];
  // Fill beats also stop while a held store looks its line up and asks for the slot, so none of them is
  // written into its way when it reads
  assign fill_block = (drain_read_request && drain_read_grant) || (drain_q == DRAIN_READ_WAIT) || (drain_q == DRAIN_WRITE)
    || (held_q && ((drain_q == DRAIN_LOOKUP) || (drain_q == DRAIN_READ)));

  // Byte merge into the row read back
  logic [127:0] merged_row;

  // Constant slices only, as in the tag row write
  always_comb begin
    merged_row = row_data;
    for (int half = 0; half < 2; half++) begin
      for (int b = 0; b < 8; b++) begin
        if (head_mask[b] && head_addr[0] == 1'(half)) begin
          merged_row[half*64 + b*8 +: 8] = head_data[b*8 +: 8];
        end
      end
    end
  end

  assign row_capture = row_valid && row_drain;

  lsu_clock_gate u_row_gate (
    .clk_in(clk),
    .enable(row_capture),
    .test_enable(scan_en),
    .clk_out(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_q <= merged_row;
  end

  assign drain_data = row_q;

  // The entry leaves the queue and the pin drops when the write lands
  assign pop = (drain_q == DRAIN_LANDING);
  assign release_valid = pop && head_atomic;
  assign release_age = head_age;
  assign used_valid = pop;
  assign used_line = line_q;
  assign used_age = age_q;

  assign pin_valid = (drain_q != DRAIN_IDLE) && (drain_q != DRAIN_MISS);
  assign pin_line = line_q;
  assign pin_way_valid = pin_valid && (drain_q != DRAIN_LOOKUP);
  assign pin_way = way_q;

  // Atomic in flight through the load pipeline
  logic flight_q;
  logic locked_q;
  logic abort_q;
  logic [SQ_INDEX_W-1:0] flight_index_q;
  logic [DWORD_W-1:0] flight_addr_q;
  logic [7:0] flight_mask_q;
  logic [63:0] flight_operand_q;
  logic [3:0] flight_op_q;
  logic [AGE_W-1:0] flight_age_q;
  logic [3:0] backoff_q;
  logic flight_clock;
  logic flight_flushed;
  logic line_waiting;
  logic oldest_ok;
  logic lock_take;
  logic execute;

  // The atomic in flight sees the flush one edge late. A lock or result that lands at the flush edge itself is
  // removed one edge later by the lock table and the store queue.
  assign flight_flushed = late_flush_valid && !age_older(flight_age_q, late_flush_age);
  // The oldest atomic is checked one cycle after it is presented, from registers
  logic candidate_valid_q;
  logic [LINE_W-1:0] candidate_line_q;
  logic [AGE_W-1:0] candidate_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_line_q <= '0;
      candidate_age_q <= '0;
    end else begin
      candidate_valid_q <= atomic_valid;
      candidate_line_q <= atomic_addr[DWORD_W-1:3];
      candidate_age_q <= atomic_age;
    end
  end

  assign line_waiting = line_busy(candidate_line_q, busy_valid, busy_line, victim_valid, victim_line);
  // The head store waits to own its line; a registered copy goes to the miss table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_wait_valid <= 1'b0;
      head_wait_line <= '0;
      head_wait_age <= '0;
    end else begin
      head_wait_valid <= head_valid;
      head_wait_line <= head_line;
      head_wait_age <= head_age;
    end
  end

  assign atomic_wait_valid = candidate_valid_q;
  assign atomic_wait_line = candidate_line_q;
  assign atomic_wait_age = candidate_age_q;

  // An atomic whose line fill is held for it is favoured like the one at the retirement pointer. The candidate
  // registers also load the drain head in the cycle the shared read mux gives it, so only a candidate that is
  // still the atomic on offer counts.
  logic held_for_candidate;
  logic held_for_flight;

  always_comb begin
    held_for_candidate = 1'b0;
    held_for_flight = 1'b0;
    for (int m = 0; m < MISS_IDS; m++) begin
      if (hold_valid[m] && (hold_age[m] == candidate_age_q) && (entry_line[m] == candidate_line_q)) begin
        held_for_candidate = candidate_valid_q && (candidate_age_q == atomic_age);
      end
      if (hold_valid[m] && (entry_line[m] == flight_addr_q[DWORD_W-1:3]) && (hold_age[m] == flight_age_q)) begin
        held_for_flight = 1'b1;
      end
    end
  end
  assign oldest_ok = !atomic_oldest_only || ((candidate_age_q == retire_age) && !retired_present);

  // The line, order and lock checks are registered too, and hold while the same age is presented
  logic issue_ok_q;
  logic [AGE_W-1:0] issue_ok_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ok_q <= 1'b0;
      issue_ok_age_q <= '0;
    end else begin
      issue_ok_q <= candidate_valid_q && !flight_q && !line_waiting && oldest_ok && lock_request_ok;
      issue_ok_age_q <= candidate_age_q;
    end
  end

  // The store queue drops flushed entries one edge late, so no atomic is issued in a flush cycle. The held
  // flag leaves the flush out, to keep the flush pins off the slot arbiter's pause of other users.
  logic issuable;

  assign issuable = atomic_valid && issue_ok_q && (issue_ok_age_q == atomic_age) && !flight_q && (backoff_q == '0);
  assign atomic_issue = issuable && !flush_valid;
  assign atomic_raise = (atomic_age == retire_age) || held_for_candidate;
  assign atomic_held = issuable && held_for_candidate;
  assign issue_addr = atomic_addr;
  assign issue_mask = atomic_mask;
  assign issue_age = atomic_age;
  assign lock_request_age = flight_q ? flight_age_q : candidate_age_q;
  assign atomic_busy_valid = flight_q;
  assign atomic_busy_line = flight_addr_q[DWORD_W-1:3];

  // The flight registers follow the offered atomic until one is taken, since the take is known late
  lsu_clock_gate u_flight_gate (
    .clk_in(clk),
    .enable(!flight_q),
    .test_enable(scan_en),
    .clk_out(flight_clock)
  );

  always_ff @(posedge flight_clock) begin
    flight_index_q <= atomic_index;
    flight_addr_q <= atomic_addr;
    flight_mask_q <= atomic_mask;
    flight_operand_q <= atomic_operand;
    flight_op_q <= atomic_op;
    flight_age_q <= atomic_age;
  end

  // The line is locked in the cycle the atomic samples the store queue and the tags. A snoop waiting for the
  // line keeps the lock off unless the fill is held for this atomic itself, so that an atomic flagged by the hold-off
  // limit and issued again at once cannot lock the line again before that snoop is answered.
  logic snoop_blocks;

  assign snoop_blocks = snoop_wait_valid && (snoop_wait_line == flight_addr_q[DWORD_W-1:3]) && !held_for_flight;
  assign lock_take = atomic_in_a && flight_q && !abort_q && !flight_flushed && lock_request_ok && !snoop_blocks;
  assign execute = atomic_done && atomic_ok && locked_q && !abort_q && !flight_flushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= 1'b0;
      locked_q <= 1'b0;
      abort_q <= 1'b0;
      backoff_q <= '0;
    end else begin
      if (atomic_taken) begin
        flight_q <= 1'b1;
        locked_q <= 1'b0;
        abort_q <= 1'b0;
      end else if (atomic_done) begin
        flight_q <= 1'b0;
        // An atomic that did not execute backs off, unless its line's fill is held for it: it then comes back
        // at once, so that it gets the array slot before the hold ends
        if (!execute && !held_for_flight) begin
          backoff_q <= 4'd7;
        end
      end else begin
        if (lock_take) begin
          locked_q <= 1'b1;
        end
        if (flight_flushed) begin
          abort_q <= 1'b1;
        end
        if (backoff_q != '0) begin
          backoff_q <= backoff_q - 4'd1;
        end
      end
    end
  end

  // Atomic ALU on a word (mask 8'h0F or 8'hF0) or the doubleword
  logic whole;
  logic upper;
  logic [31:0] old_word;
  logic [31:0] operand_word;
  logic [63:0] old_signed;
  logic [63:0] old_unsigned;
  logic [63:0] operand_signed;
  logic [63:0] operand_unsigned;
  logic signed_less;
  logic unsigned_less;
  logic [63:0] computed;
  logic [63:0] new_value;

  assign whole = (flight_mask_q == 8'hFF);
  assign upper = (flight_mask_q == 8'hF0);
  assign old_word = upper ? atomic_old[63:32] : atomic_old[31:0];
  assign operand_word = upper ? flight_operand_q[63:32] : flight_operand_q[31:0];
  assign old_signed = whole ? atomic_old : {{32{old_word[31]}}, old_word};
  assign old_unsigned = whole ? atomic_old : {32'b0, old_word};
  assign operand_signed = whole ? flight_operand_q : {{32{operand_word[31]}}, operand_word};
  assign operand_unsigned = whole ? flight_operand_q : {32'b0, operand_word};
  assign signed_less = $signed(old_signed) < $signed(operand_signed);
  assign unsigned_less = old_unsigned < operand_unsigned;

  always_comb begin
    case (flight_op_q)
      OP_SWAP: computed = operand_unsigned;
      OP_ADD: computed = old_unsigned + operand_unsigned;
      OP_AND: computed = old_unsigned & operand_unsigned;
      OP_OR: computed = old_unsigned | operand_unsigned;
      OP_XOR: computed = old_unsigned ^ operand_unsigned;
      OP_SMIN: computed = signed_less ? old_unsigned : operand_unsigned;
      OP_SMAX: computed = signed_less ? operand_unsigned : old_unsigned;
      OP_UMIN: computed = unsigned_less ? old_unsigned : operand_unsigned;
      OP_UMAX: computed = unsigned_less ? operand_unsigned : old_unsigned;
      default: computed = operand_unsigned;
    endcase
  end

  always_comb begin
    if (whole) begin
      new_value = computed;
    end else if (upper) begin
      new_value = {computed[31:0], 32'b0};
    end else begin
      new_value = {32'b0, computed[31:0]};
    end
  end

  assign result_valid = execute;
  assign result_index = flight_index_q;
  assign result_age = flight_age_q;
  assign result_data = new_value;
  assign result_addr = flight_addr_q;
  assign result_mask = flight_mask_q;

  assign lock_valid = lock_take;
  assign lock_addr = flight_addr_q;
  assign lock_age = flight_age_q;
  assign complete_valid = execute;
  assign complete_age = flight_age_q;
  assign complete_way = atomic_way;
  assign complete_old = atomic_old;
  assign cancel_valid = atomic_done && locked_q && !abort_q && !flight_flushed && !execute;
  assign cancel_age = flight_age_q;

  // Old value back to the core
  // The store queue marks its entries retired one edge after the pointer moves, so a result waits until the
  // pointer has stood for a cycle. Otherwise it could leave ahead of an older store that the pointer has
  // just passed. No result leaves in a flush cycle, so the flush pins reach only this gate here.
  logic [AGE_W-1:0] retire_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_age_q <= '0;
    end else begin
      retire_age_q <= retire_age;
    end
  end

  assign return_request = lock_return_valid && (retire_age_q == retire_age) && !retired_present && !flush_valid;
  assign return_age = lock_return_age;
  assign return_data = lock_return_data;
  assign lock_returned = return_taken;

endmodule
