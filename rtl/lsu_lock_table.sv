// Lock table for atomics
// An entry is taken when an atomic reads its line and holds the line against snoops and victim choice until the
// drain writes the atomic, the execution is abandoned, or a flush removes it. It keeps the old value until the
// result is returned at the retirement pointer. A late older store to the same doubleword, or a snoop held off for
// longer than the limit, flags an atomic whose result has not been returned, and that atomic never returns it.
// A flush removes entries one edge late, so that the pins drive only registers, and the outputs that could name
// a removed atomic are masked in that cycle.
module lsu_lock_table
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Configuration
  input  logic [15:0] holdoff_limit,

  // Retirement and flush
  input  logic [AGE_W-1:0] retire_age,
  input  logic late_flush_valid,
  input  logic [AGE_W-1:0] late_flush_age,

  // Lock request
  input  logic [AGE_W-1:0] request_age,
  output logic request_ok,
  input  logic lock_valid,
  input  logic [DWORD_W-1:0] lock_addr,
  input  logic [AGE_W-1:0] lock_age,

  // Execution done or abandoned
  input  logic complete_valid,
  input  logic [AGE_W-1:0] complete_age,
  input  logic [2:0] complete_way,
  input  logic [63:0] complete_old,
  input  logic cancel_valid,
  input  logic [AGE_W-1:0] cancel_age,

  // Result return
  output logic return_valid,
  output logic [AGE_W-1:0] return_age,
  output logic [63:0] return_data,
  input  logic returned,

  // Release after drain
  input  logic release_valid,
  input  logic [AGE_W-1:0] release_age,

  // Snoop hold-off
  input  logic snoop_query_valid,
  input  logic [LINE_W-1:0] snoop_query_line,
  output logic snoop_hold,
  output logic snoop_drain_urgent,

  // Late store check
  input  logic store_check_valid,
  input  logic [DWORD_W-1:0] store_check_addr,
  input  logic [AGE_W-1:0] store_check_age,

  // Victim exclusion
  input  logic [SET_W-1:0] victim_set,
  output logic [WAYS-1:0] victim_locked_ways,

  // Ordering replay
  output logic flag_valid,
  output logic [AGE_W-1:0] flag_age
);

  // Entries
  logic [LOCKS-1:0] valid_q;
  logic [LOCKS-1:0] executed_q;
  logic [LOCKS-1:0] returned_q;
  logic [LOCKS-1:0] retired_q;
  logic [LOCKS-1:0] flag_q;
  logic [DWORD_W-1:0] addr_q [LOCKS];
  logic [AGE_W-1:0] age_q [LOCKS];
  logic [2:0] way_q [LOCKS];
  logic [63:0] old_q [LOCKS];
  logic [15:0] holdoff_q [LOCKS];

  // Free entries and the reserve for the atomic at the retirement pointer
  logic [LOCKS-1:0] free_first;
  logic [$clog2(LOCKS):0] free_count;

  always_comb begin
    free_first = '0;
    free_count = '0;
    for (int i = LOCKS - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
        free_count = free_count + 1'b1;
      end
    end
  end

  assign request_ok = free_count >= 2 || (free_count == 1 && request_age == retire_age);

  // Events on the entries
  logic [LOCKS-1:0] lock_write;
  logic [LOCKS-1:0] flush_hit;
  logic [LOCKS-1:0] retire_hit;
  logic [LOCKS-1:0] complete_hit;
  logic [LOCKS-1:0] cancel_hit;
  logic [LOCKS-1:0] release_hit;
  logic [LOCKS-1:0] return_pick;
  logic [LOCKS-1:0] snoop_match;
  logic [LOCKS-1:0] holdoff_count;
  logic [LOCKS-1:0] holdoff_expired;
  logic [LOCKS-1:0] store_hit;
  logic [LOCKS-1:0] flag_hit;

  assign lock_write = free_first & {LOCKS{lock_valid}};

  logic store_check_q;
  logic [DWORD_W-1:0] store_check_addr_q;
  logic [AGE_W-1:0] store_check_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_check_q <= 1'b0;
    end else begin
      store_check_q <= store_check_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_check_addr_q <= store_check_addr;
    store_check_age_q <= store_check_age;
  end

  for (genvar i = 0; i < LOCKS; i++) begin : g_entry
    logic open;

    assign open = valid_q[i] && !returned_q[i] && !retired_q[i];
    assign retire_hit[i] = age_older(age_q[i], retire_age);
    assign flush_hit[i] = late_flush_valid && !retired_q[i] && !age_older(age_q[i], late_flush_age);
    assign complete_hit[i] = complete_valid && age_q[i] == complete_age;
    assign cancel_hit[i] = cancel_valid && !retired_q[i] && !executed_q[i] && age_q[i] == cancel_age;
    assign release_hit[i] = release_valid && retired_q[i] && age_q[i] == release_age;
    assign return_pick[i] = open && executed_q[i] && !flag_q[i] && !flush_hit[i] && age_q[i] == retire_age;
    assign snoop_match[i] = snoop_query_valid && valid_q[i] && addr_q[i][DWORD_W-1:3] == snoop_query_line;
    assign holdoff_count[i] = snoop_match[i] && open && !flag_q[i];
    assign holdoff_expired[i] = holdoff_count[i] && holdoff_q[i] + 16'd1 >= holdoff_limit;
    assign store_hit[i] = store_check_q && open && addr_q[i] == store_check_addr_q && age_older(store_check_age_q, age_q[i]);
    assign flag_hit[i] = (holdoff_expired[i] || store_hit[i]) && !(returned && return_pick[i]);
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      executed_q <= '0;
      returned_q <= '0;
      retired_q <= '0;
      flag_q <= '0;
    end else begin
      for (int i = 0; i < LOCKS; i++) begin
        if (lock_write[i]) begin
          valid_q[i] <= 1'b1;
          executed_q[i] <= complete_valid && complete_age == lock_age;
          returned_q[i] <= 1'b0;
          retired_q[i] <= 1'b0;
          flag_q[i] <= 1'b0;
        end else if (!valid_q[i] || flush_hit[i] || cancel_hit[i] || release_hit[i]) begin
          valid_q[i] <= 1'b0;
          executed_q[i] <= 1'b0;
          returned_q[i] <= 1'b0;
          retired_q[i] <= 1'b0;
          flag_q[i] <= 1'b0;
        end else begin
          if (complete_hit[i]) begin
            executed_q[i] <= 1'b1;
          end
          if (returned && return_pick[i]) begin
            returned_q[i] <= 1'b1;
          end
          if (retire_hit[i]) begin
            retired_q[i] <= 1'b1;
          end
          if (flag_hit[i]) begin
            flag_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOCKS; i++) begin
      if (lock_write[i]) begin
        addr_q[i] <= lock_addr;
        age_q[i] <= lock_age;
      end
      if (lock_write[i] ? complete_valid && complete_age == lock_age : valid_q[i] && complete_hit[i]) begin
        way_q[i] <= complete_way;
        old_q[i] <= complete_old;
      end
    end
  end

  // Hold-off timers restart whenever the snoop stops matching
  always_ff @(posedge clk) begin
    for (int i = 0; i < LOCKS; i++) begin
      if (!rst_n || !holdoff_count[i] || holdoff_expired[i]) begin
        holdoff_q[i] <= '0;
      end else begin
        holdoff_q[i] <= holdoff_q[i] + 16'd1;
      end
    end
  end

  // Result return
  always_comb begin
    return_valid = |return_pick;
    return_age = '0;
    return_data = '0;
    for (int i = 0; i < LOCKS; i++) begin
      return_age = return_age | (age_q[i] & {AGE_W{return_pick[i]}});
      return_data = return_data | (old_q[i] & {64{return_pick[i]}});
    end
  end

  // Snoop hold-off
  assign snoop_hold = |snoop_match;
  assign snoop_drain_urgent = |(snoop_match & (returned_q | retired_q));

  // Victim exclusion; an entry whose atomic has not finished yet keeps the whole set
  always_comb begin
    victim_locked_ways = '0;
    for (int i = 0; i < LOCKS; i++) begin
      if (valid_q[i] && addr_q[i][SET_W+2:3] == victim_set) begin
        if (executed_q[i]) begin
          victim_locked_ways[way_q[i]] = 1'b1;
        end else begin
          victim_locked_ways = '1;
        end
      end
    end
  end

  // Oldest flagged atomic
  always_comb begin
    flag_valid = 1'b0;
    flag_age = '0;
    for (int i = 0; i < LOCKS; i++) begin
      if (valid_q[i] && flag_q[i] && !flush_hit[i] && (!flag_valid || age_older(age_q[i], flag_age))) begin
        flag_valid = 1'b1;
        flag_age = age_q[i];
      end
    end
  end

endmodule
