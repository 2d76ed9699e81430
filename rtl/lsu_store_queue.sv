// Store queue
// Stores and atomics are written at the edge at which they are taken and leave when the drain's write lands.
// A load in stage A is compared with every entry at once, and an age matrix picks the youngest older store
// that shares a byte with it. The pick and the replay flags are registered, so the data mux runs in stage T.
// Retired entries are offered to the drain oldest first. A flush removes entries one edge late, so that the pins
// drive only registers; the store taken at the flush edge is kept.
module lsu_store_queue
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 16,
  localparam int INDEX_W = $clog2(SQ_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Configuration
  input  logic forward_off,
  input  logic [15:0] full_timeout,

  // Allocation
  output logic space_next,
  input  logic alloc_valid,
  input  logic [DWORD_W-1:0] alloc_addr,
  input  logic [7:0] alloc_mask,
  input  logic [63:0] alloc_data,
  input  logic [AGE_W-1:0] alloc_age,
  input  logic [3:0] alloc_op,

  // Retirement and flush
  input  logic [AGE_W-1:0] retire_age,
  input  logic late_flush_valid,
  input  logic [AGE_W-1:0] late_flush_age,

  // Load match request, stage A
  input  logic match_valid,
  input  logic [DWORD_W-1:0] match_addr,
  input  logic [7:0] match_mask,
  input  logic [AGE_W-1:0] match_age,

  // Load match result, stage T
  output logic match_forward,
  output logic match_partial,
  output logic match_atomic,
  output logic [63:0] match_data,

  // Atomic to execute: the oldest one for which a fill is held, else the oldest unexecuted one
  input  logic atomic_oldest_only,
  input  logic [MISS_IDS-1:0] hold_valid,
  input  logic [MISS_IDS-1:0][AGE_W-1:0] hold_age,
  output logic atomic_valid,
  output logic [INDEX_W-1:0] atomic_index,
  output logic [DWORD_W-1:0] atomic_addr,
  output logic [7:0] atomic_mask,
  output logic [63:0] atomic_operand,
  output logic [3:0] atomic_op,
  output logic [AGE_W-1:0] atomic_age,

  // Atomic result
  input  logic result_valid,
  input  logic [INDEX_W-1:0] result_index,
  input  logic [AGE_W-1:0] result_age,
  input  logic [63:0] result_data,

  // Drain head
  output logic head_valid,
  output logic [DWORD_W-1:0] head_addr,
  output logic [7:0] head_mask,
  output logic [63:0] head_data,
  output logic [AGE_W-1:0] head_age,
  output logic head_atomic,
  input  logic pop,

  // Queue state
  output logic retired_present,
  output logic full,

  // Full-queue escape
  output logic escape_valid,
  output logic [AGE_W-1:0] escape_age
);

  // Entries
  logic [SQ_DEPTH-1:0] valid_q;
  logic [SQ_DEPTH-1:0] retired_q;
  logic [SQ_DEPTH-1:0] atomic_q;
  logic [SQ_DEPTH-1:0] executed_q;
  logic [DWORD_W-1:0] addr_q [SQ_DEPTH];
  logic [7:0] mask_q [SQ_DEPTH];
  logic [63:0] data_q [SQ_DEPTH];
  logic [SQ_DEPTH-1:0][AGE_W-1:0] age_q;
  logic [3:0] op_q [SQ_DEPTH];

  // older[i][j]: entry i is older than entry j
  logic [SQ_DEPTH-1:0][SQ_DEPTH-1:0] older;
  logic [SQ_DEPTH-1:0][SQ_DEPTH-1:0] younger;

  logic [SQ_DEPTH-1:0] free_first;
  logic [SQ_DEPTH-1:0] alloc_write;
  logic [SQ_DEPTH-1:0] alloc_older;
  logic alloc_is_atomic;
  logic [SQ_DEPTH-1:0] flush_hit;
  logic [SQ_DEPTH-1:0] retire_hit;
  logic [SQ_DEPTH-1:0] result_write;
  logic [SQ_DEPTH-1:0] pop_hit;

  // Free entry for the next store
  always_comb begin
    free_first = '0;
    for (int i = SQ_DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  assign alloc_write = free_first & {SQ_DEPTH{alloc_valid}};
  assign alloc_is_atomic = is_atomic(alloc_op) && (alloc_mask == 8'h0F || alloc_mask == 8'hF0 || alloc_mask == 8'hFF);

  // Room for one more store after this edge, counting the one taken now
  logic [SQ_DEPTH-1:0] free_vector;
  logic free_one;
  logic free_two;

  assign free_vector = ~valid_q;
  assign free_one = |free_vector;
  assign free_two = |(free_vector & (free_vector - 1'b1));
  assign space_next = free_two | (free_one & !alloc_valid);

  // Flush, one edge late; the entry written at the flush edge is kept
  logic [SQ_DEPTH-1:0] new_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_q <= '0;
    end else begin
      new_q <= alloc_write;
    end
  end

  // Per-entry age tests
  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_entry_age
    assign alloc_older[i] = !retired_q[i] && age_older(alloc_age, age_q[i]);
    assign flush_hit[i] = late_flush_valid && valid_q[i] && !new_q[i] && !retired_q[i] && !age_older(age_q[i], late_flush_age);
    assign retire_hit[i] = age_older(age_q[i], retire_age);
    assign result_write[i] = result_valid && result_index == INDEX_W'(i) && valid_q[i] && atomic_q[i] && !executed_q[i] && age_q[i] == result_age;
  end

  // Age matrix
  lsu_age_matrix #(
    .DEPTH(SQ_DEPTH)
  ) u_age_matrix (
    .clk(clk),
    .alloc_write(alloc_write),
    .alloc_older(alloc_older),
    .older(older),
    .younger(younger)
  );

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      retired_q <= '0;
      atomic_q <= '0;
      executed_q <= '0;
    end else begin
      for (int i = 0; i < SQ_DEPTH; i++) begin
        if (alloc_write[i]) begin
          valid_q[i] <= 1'b1;
          retired_q[i] <= 1'b0;
          atomic_q[i] <= alloc_is_atomic;
          executed_q[i] <= !alloc_is_atomic;
        end else begin
          if (flush_hit[i] || pop_hit[i]) begin
            valid_q[i] <= 1'b0;
          end
          if (valid_q[i] && retire_hit[i]) begin
            retired_q[i] <= 1'b1;
          end
          if (result_write[i]) begin
            executed_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry fields on gated clocks; the data gate also opens for the atomic result
  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_fields
    logic fields_clk;
    logic data_clk;
    logic [DWORD_W-1:0] addr_r;
    logic [7:0] mask_r;
    logic [AGE_W-1:0] age_r;
    logic [3:0] op_r;
    logic [63:0] data_r;

    lsu_clock_gate u_fields_gate (
      .clk_in(clk),
      .enable(alloc_write[i]),
      .test_enable(test_enable),
      .clk_out(fields_clk)
    );

    lsu_clock_gate u_data_gate (
      .clk_in(clk),
      .enable(alloc_write[i] || result_write[i]),
      .test_enable(test_enable),
      .clk_out(data_clk)
    );

    always_ff @(posedge fields_clk) begin
      addr_r <= alloc_addr;
      mask_r <= alloc_mask;
      age_r <= alloc_age;
      op_r <= alloc_op;
    end

    always_ff @(posedge data_clk) begin
      data_r <= alloc_write[i] ? alloc_data : result_data;
    end

    assign addr_q[i] = addr_r;
    assign mask_q[i] = mask_r;
    assign age_q[i] = age_r;
    assign op_q[i] = op_r;
    assign data_q[i] = data_r;
  end

  // Load match, stage A
  logic [SQ_DEPTH-1:0] candidate;
  logic [SQ_DEPTH-1:0] covers;
  logic [SQ_DEPTH-1:0] unexecuted;
  logic [SQ_DEPTH-1:0] pick;

  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_match
    logic same_dword;
    logic overlap;
    logic store_older;

    assign same_dword = addr_q[i] == match_addr;
    assign overlap = |(mask_q[i] & match_mask);
    assign store_older = retired_q[i] || age_older(age_q[i], match_age);
    assign candidate[i] = valid_q[i] && same_dword && overlap && store_older;
    assign covers[i] = (match_mask & ~mask_q[i]) == 8'h00;
    assign unexecuted[i] = atomic_q[i] && !executed_q[i];
    assign pick[i] = candidate[i] && !(|(candidate & older[i]));
  end

  logic atomic_hit;
  logic any_candidate;
  logic pick_covers;

  assign atomic_hit = |(candidate & unexecuted);
  assign any_candidate = |candidate;
  assign pick_covers = |(pick & covers);

  // Match result, stage T
  logic [SQ_DEPTH-1:0] pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
      match_forward <= 1'b0;
      match_partial <= 1'b0;
      match_atomic <= 1'b0;
    end else begin
      pick_q <= pick & {SQ_DEPTH{match_valid}};
      match_atomic <= match_valid && atomic_hit;
      match_partial <= match_valid && !atomic_hit && any_candidate && (forward_off || !pick_covers);
      match_forward <= match_valid && !atomic_hit && !forward_off && pick_covers;
    end
  end

  // The picked entry cannot be reallocated before this mux is used, because allocation takes only entries
  // that were free in the cycle before.
  always_comb begin
    match_data = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      match_data = match_data | (data_q[i] & {64{pick_q[i]}});
    end
  end

  // The atomic to execute and the oldest retired entry share one read mux. The head is read into its registers
  // in the cycle after a pop (or when the first entry retires), and the atomic is offered in every other cycle.
  // An atomic for which a fill is held goes ahead of older atomics, so that it executes within the hold, unless
  // atomics execute only when oldest.
  logic [SQ_DEPTH-1:0] waiting_atomic;
  logic [SQ_DEPTH-1:0] held_atomic;
  logic [SQ_DEPTH-1:0] offer_atomic;
  logic [SQ_DEPTH-1:0] atomic_pick;
  logic [SQ_DEPTH-1:0] retired_valid;
  logic [SQ_DEPTH-1:0] head_pick;
  logic [SQ_DEPTH-1:0] head_q;
  logic head_load;
  logic [SQ_DEPTH-1:0] read_pick;

  assign waiting_atomic = valid_q & unexecuted & ~flush_hit;
  assign retired_valid = valid_q & retired_q;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      held_atomic[i] = 1'b0;
      for (int m = 0; m < MISS_IDS; m++) begin
        if (hold_valid[m] && (hold_age[m] == age_q[i])) begin
          held_atomic[i] = waiting_atomic[i] && !atomic_oldest_only;
        end
      end
    end
  end

  assign offer_atomic = (|held_atomic) ? held_atomic : waiting_atomic;

  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_read_pick
    assign atomic_pick[i] = offer_atomic[i] && !(|(offer_atomic & younger[i]));
    assign head_pick[i] = retired_valid[i] && !(|(retired_valid & younger[i]));
  end

  assign head_load = !head_valid && (|retired_valid);
  assign read_pick = head_load ? head_pick : atomic_pick;

  logic [INDEX_W-1:0] read_index;
  logic [DWORD_W-1:0] read_addr;
  logic [7:0] read_mask;
  logic [63:0] read_data;
  logic [3:0] read_op;
  logic [AGE_W-1:0] read_age;

  always_comb begin
    read_index = '0;
    read_addr = '0;
    read_mask = '0;
    read_data = '0;
    read_op = '0;
    read_age = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (read_pick[i]) begin
        read_index = read_index | INDEX_W'(i);
      end
      read_addr = read_addr | (addr_q[i] & {DWORD_W{read_pick[i]}});
      read_mask = read_mask | (mask_q[i] & {8{read_pick[i]}});
      read_data = read_data | (data_q[i] & {64{read_pick[i]}});
      read_op = read_op | (op_q[i] & {4{read_pick[i]}});
      read_age = read_age | (age_q[i] & {AGE_W{read_pick[i]}});
    end
  end

  assign atomic_valid = !head_load && (|atomic_pick);
  assign atomic_index = read_index;
  assign atomic_addr = read_addr;
  assign atomic_mask = read_mask;
  assign atomic_operand = read_data;
  assign atomic_op = read_op;
  assign atomic_age = read_age;

  // Drain head, stable until popped. The pop frees the entry at the edge, so the next head shows one cycle later.
  assign pop_hit = head_q & {SQ_DEPTH{pop && head_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      head_valid <= 1'b0;
      head_addr <= '0;
      head_mask <= '0;
      head_data <= '0;
      head_age <= '0;
      head_atomic <= 1'b0;
    end else if (head_load) begin
      head_q <= head_pick;
      head_valid <= 1'b1;
      head_addr <= read_addr;
      head_mask <= read_mask;
      head_data <= read_data;
      head_age <= read_age;
      head_atomic <= |(head_pick & atomic_q);
    end else if (pop) begin
      head_q <= '0;
      head_valid <= 1'b0;
    end
  end

  // Queue state
  assign retired_present = |retired_valid;
  assign full = &valid_q;

  // Full-queue escape, held while a retired entry can still drain or while a flush removes entries. A flush of
  // younger work alone must not restart the count, or a core that flushes often never sees the escape.
  lsu_queue_escape #(
    .DEPTH(SQ_DEPTH)
  ) u_escape (
    .clk(clk),
    .rst_n(rst_n),
    .full_timeout(full_timeout),
    .valid(valid_q),
    .hold(retired_present || (|flush_hit)),
    .older(older),
    .age(age_q),
    .escape_valid(escape_valid),
    .escape_age(escape_age)
  );

endmodule
