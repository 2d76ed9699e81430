// Load queue and ordering replay
// Each load holds an entry from stage I until it retires, replays or is flushed, and counts as performed from the
// end of stage A. Late stores, atomic results, invalidating snoops and victim evictions flag performed loads that
// they overlap. The oldest flag is taken into a candidate register, merged with the lock table's flag and the two
// full-queue escapes, and the oldest of those leaves on the ord_ register. A reported age stays as a floor until
// the core flushes from it or retires it, and flags at or younger than the floor are held back meanwhile. The
// floor that a report replaces is kept beneath it, and comes back when the newer floor retires unflushed.
// A flush removes entries one edge late, so that the pins drive only registers; until then the entries are
// masked wherever they could reach ord_.
module lsu_load_queue
  import lsu_pkg::*;
#(
  localparam int INDEX_W = $clog2(LQ_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Configuration
  input  logic [15:0] full_timeout,

  // Allocation
  input  logic accept,
  output logic space_next,
  input  logic alloc_valid,
  input  logic [DWORD_W-1:0] alloc_addr,
  input  logic [7:0] alloc_mask,
  input  logic [AGE_W-1:0] alloc_age,
  output logic [INDEX_W-1:0] alloc_index,

  // Performed in stage A
  input  logic perform_valid,
  input  logic [INDEX_W-1:0] perform_index,

  // Replay result
  input  logic free_valid,
  input  logic [INDEX_W-1:0] free_index,

  // Retirement and flush
  input  logic [AGE_W-1:0] retire_age,
  input  logic flush_valid,
  input  logic [AGE_W-1:0] flush_age,
  input  logic late_flush_valid,
  input  logic [AGE_W-1:0] late_flush_age,

  // Late store check
  input  logic store_check_valid,
  input  logic [DWORD_W-1:0] store_check_addr,
  input  logic [7:0] store_check_mask,
  input  logic [AGE_W-1:0] store_check_age,

  // Late atomic result check
  input  logic result_check_valid,
  input  logic [DWORD_W-1:0] result_check_addr,
  input  logic [7:0] result_check_mask,
  input  logic [AGE_W-1:0] result_check_age,

  // Line checks
  input  logic snoop_check_valid,
  input  logic [LINE_W-1:0] snoop_check_line,
  input  logic victim_check_valid,
  input  logic [LINE_W-1:0] victim_check_line,

  // Other ordering replay sources
  input  logic lock_flag_valid,
  input  logic [AGE_W-1:0] lock_flag_age,
  input  logic store_escape_valid,
  input  logic [AGE_W-1:0] store_escape_age,

  // Ordering replay
  output logic ord_valid,
  output logic [AGE_W-1:0] ord_age
);

  // Entries
  logic [LQ_DEPTH-1:0] valid_q;
  logic [LQ_DEPTH-1:0] performed_q;
  logic [LQ_DEPTH-1:0] flag_q;
  logic [DWORD_W-1:0] addr_q [LQ_DEPTH];
  logic [7:0] mask_q [LQ_DEPTH];
  logic [LQ_DEPTH-1:0][AGE_W-1:0] age_q;

  logic floor_q;
  logic [AGE_W-1:0] floor_age_q;

  // older[i][j]: entry i is older than entry j
  logic [LQ_DEPTH-1:0][LQ_DEPTH-1:0] older;
  logic [LQ_DEPTH-1:0][LQ_DEPTH-1:0] younger;

  // Free entry for the load in stage I
  logic [LQ_DEPTH-1:0] free_first;
  logic [INDEX_W-1:0] free_index_first;

  always_comb begin
    free_first = '0;
    free_index_first = '0;
    for (int i = LQ_DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
        free_index_first = INDEX_W'(i);
      end
    end
  end

  assign alloc_index = free_index_first;

  // Room after this edge for the load in I and the one taken now
  logic [INDEX_W:0] free_count;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      free_count = free_count + (INDEX_W + 1)'(!valid_q[i]);
    end
  end

  assign space_next = free_count > (INDEX_W + 1)'(alloc_valid) + (INDEX_W + 1)'(accept);

  // Events on the entries
  logic [LQ_DEPTH-1:0] alloc_write;
  logic [LQ_DEPTH-1:0] alloc_older;
  logic [LQ_DEPTH-1:0] flush_hit;
  logic [LQ_DEPTH-1:0] retire_hit;
  logic [LQ_DEPTH-1:0] free_hit;
  logic [LQ_DEPTH-1:0] perform_hit;
  logic [LQ_DEPTH-1:0] held_q;

  assign alloc_write = free_first & {LQ_DEPTH{alloc_valid}};

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_entry_age
    assign alloc_older[i] = age_older(alloc_age, age_q[i]);
    assign flush_hit[i] = late_flush_valid && !age_older(age_q[i], late_flush_age);
    assign retire_hit[i] = age_older(age_q[i], retire_age);
    assign free_hit[i] = free_valid && free_index == INDEX_W'(i);
    assign perform_hit[i] = perform_valid && perform_index == INDEX_W'(i);
  end

  // Age matrix
  lsu_age_matrix #(
    .DEPTH(LQ_DEPTH)
  ) u_age_matrix (
    .clk(clk),
    .alloc_write(alloc_write),
    .alloc_older(alloc_older),
    .older(older),
    .younger(younger)
  );

  // Late store and atomic result checks, compared in the cycle after the store is taken
  logic store_check_q;
  logic [DWORD_W-1:0] store_check_addr_q;
  logic [7:0] store_check_mask_q;
  logic [AGE_W-1:0] store_check_age_q;
  logic result_check_q;
  logic [DWORD_W-1:0] result_check_addr_q;
  logic [7:0] result_check_mask_q;
  logic [AGE_W-1:0] result_check_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_check_q <= 1'b0;
      result_check_q <= 1'b0;
    end else begin
      store_check_q <= store_check_valid;
      result_check_q <= result_check_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_check_addr_q <= store_check_addr;
    store_check_mask_q <= store_check_mask;
    store_check_age_q <= store_check_age;
    result_check_addr_q <= result_check_addr;
    result_check_mask_q <= result_check_mask;
    result_check_age_q <= result_check_age;
  end

  logic [LQ_DEPTH-1:0] flag_hit;

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_check
    logic store_hit;
    logic result_hit;
    logic snoop_hit;
    logic victim_hit;

    assign store_hit = store_check_q && addr_q[i] == store_check_addr_q && |(mask_q[i] & store_check_mask_q) && age_older(store_check_age_q, age_q[i]);
    assign result_hit = result_check_q && addr_q[i] == result_check_addr_q && |(mask_q[i] & result_check_mask_q) && age_older(result_check_age_q, age_q[i]);
    assign snoop_hit = snoop_check_valid && addr_q[i][DWORD_W-1:3] == snoop_check_line;
    assign victim_hit = victim_check_valid && addr_q[i][DWORD_W-1:3] == victim_check_line;
    assign flag_hit[i] = valid_q[i] && performed_q[i] && (store_hit || result_hit || snoop_hit || victim_hit);
  end

  // Entry state. A load that replays while its flag waits for ord_ keeps the entry until the flag is reported
  // or covered, because replaying does not cancel the report.
  logic [LQ_DEPTH-1:0] replayed_q;
  logic [LQ_DEPTH-1:0] flag_pending;
  logic [LQ_DEPTH-1:0] release_hit;

  assign flag_pending = (flag_q | flag_hit) & ~held_q;
  assign release_hit = (free_hit | replayed_q) & ~flag_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      performed_q <= '0;
      flag_q <= '0;
      replayed_q <= '0;
    end else begin
      for (int i = 0; i < LQ_DEPTH; i++) begin
        if (alloc_write[i]) begin
          valid_q[i] <= 1'b1;
          performed_q[i] <= 1'b0;
          flag_q[i] <= 1'b0;
          replayed_q[i] <= 1'b0;
        end else if (!valid_q[i] || flush_hit[i] || retire_hit[i] || release_hit[i]) begin
          valid_q[i] <= 1'b0;
          performed_q[i] <= 1'b0;
          flag_q[i] <= 1'b0;
          replayed_q[i] <= 1'b0;
        end else begin
          if (free_hit[i]) begin
            replayed_q[i] <= 1'b1;
            performed_q[i] <= 1'b0;
          end else if (perform_hit[i]) begin
            performed_q[i] <= 1'b1;
          end
          if (held_q[i]) begin
            flag_q[i] <= 1'b0;
          end else if (flag_hit[i]) begin
            flag_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry fields on gated clocks
  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_fields
    logic fields_clk;
    logic [DWORD_W-1:0] addr_r;
    logic [7:0] mask_r;
    logic [AGE_W-1:0] age_r;

    lsu_clock_gate u_fields_gate (
      .clk_in(clk),
      .enable(alloc_write[i]),
      .test_enable(test_enable),
      .clk_out(fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      addr_r <= alloc_addr;
      mask_r <= alloc_mask;
      age_r <= alloc_age;
    end

    assign addr_q[i] = addr_r;
    assign mask_q[i] = mask_r;
    assign age_q[i] = age_r;
  end

  // Oldest flagged load that no report has covered yet
  logic [LQ_DEPTH-1:0] flag_live;
  logic [LQ_DEPTH-1:0] flag_pick;
  logic [AGE_W-1:0] flag_age;

  assign flag_live = flag_q & ~held_q & ~flush_hit & ~retire_hit;

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_flag_pick
    assign flag_pick[i] = flag_live[i] && !(|(flag_live & younger[i]));
  end

  always_comb begin
    flag_age = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      flag_age = flag_age | (age_q[i] & {AGE_W{flag_pick[i]}});
    end
  end

  // Full-queue escape, held while a flush removes entries
  logic escape_q;
  logic [AGE_W-1:0] escape_age_q;

  lsu_queue_escape #(
    .DEPTH(LQ_DEPTH)
  ) u_escape (
    .clk(clk),
    .rst_n(rst_n),
    .full_timeout(full_timeout),
    .valid(valid_q),
    .hold(|(flush_hit & valid_q)),
    .older(older),
    .age(age_q),
    .escape_valid(escape_q),
    .escape_age(escape_age_q)
  );

  // Candidate registers, one cycle after the flags
  logic load_candidate_q;
  logic [AGE_W-1:0] load_candidate_age_q;
  logic lock_candidate_q;
  logic [AGE_W-1:0] lock_candidate_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_candidate_q <= 1'b0;
      load_candidate_age_q <= '0;
      lock_candidate_q <= 1'b0;
      lock_candidate_age_q <= '0;
    end else begin
      load_candidate_q <= |flag_live;
      load_candidate_age_q <= flag_age;
      lock_candidate_q <= lock_flag_valid;
      lock_candidate_age_q <= lock_flag_age;
    end
  end

  // Merge, oldest first. A candidate at or younger than the floor is held back, since the core's flush from the
  // floor removes it, and so is one that the last flush removed. A load candidate that retired after it was
  // picked is still reported, because dropping it would delay the younger flags behind it.
  logic [3:0] source_valid;
  logic [AGE_W-1:0] source_age [4];

  assign source_valid[0] = load_candidate_q;
  assign source_age[0] = load_candidate_age_q;
  assign source_valid[1] = lock_candidate_q;
  assign source_age[1] = lock_candidate_age_q;
  assign source_valid[2] = escape_q;
  assign source_age[2] = escape_age_q;
  assign source_valid[3] = store_escape_valid;
  assign source_age[3] = store_escape_age;

  logic [3:0] source_live;

  for (genvar k = 0; k < 4; k++) begin : g_source
    logic retired;

    assign retired = (k != 0) && age_older(source_age[k], retire_age);
    assign source_live[k] = source_valid[k] && !(floor_q && !age_older(source_age[k], floor_age_q))
      && !(late_flush_valid && !age_older(source_age[k], late_flush_age)) && !retired;
  end

  logic first_valid;
  logic [AGE_W-1:0] first_age;
  logic second_valid;
  logic [AGE_W-1:0] second_age;
  logic merged_valid;
  logic [AGE_W-1:0] merged_age;

  always_comb begin
    first_valid = source_live[0] || source_live[1];
    first_age = source_age[1];
    if (source_live[0] && (!source_live[1] || age_older(source_age[0], source_age[1]))) begin
      first_age = source_age[0];
    end
    second_valid = source_live[2] || source_live[3];
    second_age = source_age[3];
    if (source_live[2] && (!source_live[3] || age_older(source_age[2], source_age[3]))) begin
      second_age = source_age[2];
    end
    merged_valid = first_valid || second_valid;
    merged_age = second_age;
    if (first_valid && (!second_valid || age_older(first_age, second_age))) begin
      merged_age = first_age;
    end
  end

  logic report;

  assign report = merged_valid && !(flush_valid && !age_older(merged_age, flush_age));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_valid <= 1'b0;
      ord_age <= '0;
    end else begin
      ord_valid <= report;
      ord_age <= merged_age;
    end
  end

  // Floor of reported ages, and the entries that it holds back. A report can name an age that the core has just
  // retired, and that floor then ends at once. The earlier report's floor must still hold until the core's flush,
  // so a replaced floor is kept and comes back.
  logic floor_clear;
  logic kept_q;
  logic [AGE_W-1:0] kept_age_q;
  logic kept_clear;
  logic kept_back;

  assign floor_clear = (flush_valid && !age_older(floor_age_q, flush_age)) || age_older(floor_age_q, retire_age);
  assign kept_clear = (flush_valid && !age_older(kept_age_q, flush_age)) || age_older(kept_age_q, retire_age);
  assign kept_back = kept_q && !kept_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_q <= 1'b0;
      floor_age_q <= '0;
      kept_q <= 1'b0;
      kept_age_q <= '0;
    end else if (report) begin
      floor_q <= 1'b1;
      floor_age_q <= merged_age;
      if (floor_q && !floor_clear) begin
        kept_q <= 1'b1;
        kept_age_q <= floor_age_q;
      end else if (kept_clear) begin
        kept_q <= 1'b0;
      end
    end else if (floor_clear) begin
      floor_q <= kept_back;
      floor_age_q <= kept_age_q;
      kept_q <= 1'b0;
    end else if (kept_clear) begin
      kept_q <= 1'b0;
    end
  end

  logic alloc_under_report;
  logic alloc_under_floor;
  logic alloc_under_kept;
  logic [LQ_DEPTH-1:0] under_report;
  logic [LQ_DEPTH-1:0] under_kept;

  assign alloc_under_report = !age_older(alloc_age, merged_age);
  assign alloc_under_floor = floor_q && !age_older(alloc_age, floor_age_q);
  assign alloc_under_kept = kept_back && !age_older(alloc_age, kept_age_q);

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_under_report
    assign under_report[i] = !age_older(age_q[i], merged_age);
    assign under_kept[i] = kept_back && !age_older(age_q[i], kept_age_q);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LQ_DEPTH; i++) begin
      if (!rst_n) begin
        held_q[i] <= 1'b0;
      end else if (report) begin
        held_q[i] <= alloc_write[i] ? alloc_under_report : under_report[i];
      end else if (floor_clear) begin
        held_q[i] <= alloc_write[i] ? alloc_under_kept : under_kept[i];
      end else if (alloc_write[i]) begin
        held_q[i] <= alloc_under_floor;
      end
    end
  end

endmodule
