// Latina-LSU load-store unit
module latina_lsu
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 16
) (
  // Clocks, resets and test
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_rst_n,
  input  logic ctrl_clk_phase,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Load request
  input  logic ld_valid,
  output logic ld_ready,
  input  logic [ADDR_W-1:0] ld_addr,
  input  logic [AGE_W-1:0] ld_age,
  input  logic [7:0] ld_mask,

  // Store and atomic request
  input  logic st_valid,
  output logic st_ready,
  input  logic [ADDR_W-1:0] st_addr,
  input  logic [AGE_W-1:0] st_age,
  input  logic [7:0] st_mask,
  input  logic [63:0] st_data,
  input  logic [3:0] st_op,

  // Retirement and flush
  input  logic [AGE_W-1:0] rob_retire_age,
  input  logic rob_flush_valid,
  input  logic [AGE_W-1:0] rob_flush_age,

  // Load result and ordering replay
  output logic ldr_valid,
  output logic [AGE_W-1:0] ldr_age,
  output logic [63:0] ldr_data,
  output logic ldr_replay,
  output logic [2:0] ldr_cause,
  output logic ord_valid,
  output logic [AGE_W-1:0] ord_age,

  // L2 miss request, fill and writeback
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic [LINE_W-1:0] l2_req_addr,
  output logic [1:0] l2_req_id,
  output logic l2_req_excl,
  input  logic l2_fill_valid,
  output logic l2_fill_ready,
  input  logic [1:0] l2_fill_id,
  input  logic [1:0] l2_fill_beat,
  input  logic [127:0] l2_fill_data,
  input  logic [1:0] l2_fill_state,
  output logic l2_wb_valid,
  input  logic l2_wb_ready,
  output logic [LINE_W-1:0] l2_wb_addr,
  output logic [1:0] l2_wb_beat,
  output logic [127:0] l2_wb_data,
  output logic l2_wb_snoop,

  // Snoop request and response
  input  logic snp_req_valid,
  output logic snp_req_ready,
  input  logic [LINE_W-1:0] snp_req_addr,
  input  logic [1:0] snp_req_type,
  output logic snp_resp_valid,
  input  logic snp_resp_ready,
  output logic snp_resp_hit,
  output logic snp_resp_dirty,

  // Configuration, AXI4-Lite
  input  logic cfg_awvalid,
  output logic cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic cfg_wvalid,
  output logic cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  output logic cfg_bvalid,
  input  logic cfg_bready,
  output logic [1:0] cfg_bresp,
  input  logic cfg_arvalid,
  output logic cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic cfg_rvalid,
  input  logic cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp
);

  localparam int SQ_INDEX_W = $clog2(SQ_DEPTH);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  logic core_clk;
  logic ctrl_clk;
  logic ctrl_phase_q;
  logic core_rst_n;
  logic control_rst_n;

  lsu_clock_mux u_clock_mux (
    .clk_func(clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(core_clk)
  );

  // The phase register has no reset, so the control clock keeps its rate through a core reset
  always_ff @(posedge core_clk) begin
    ctrl_phase_q <= ctrl_clk_phase;
  end

  lsu_clock_gate u_ctrl_clock_gate (
    .clk_in(core_clk),
    .enable(ctrl_phase_q),
    .test_enable(scan_en),
    .clk_out(ctrl_clk)
  );

  lsu_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_pin(rst_n),
    .rst_n(core_rst_n)
  );

  lsu_reset_sync u_ctrl_reset (
    .clk(ctrl_clk),
    .rst_n_pin(ctrl_rst_n),
    .rst_n(control_rst_n)
  );

  // Nothing is taken during reset or the tag walk
  logic walk_busy;
  logic core_block;
  logic flush_valid;
  logic [AGE_W-1:0] flush_age;
  logic [AGE_W-1:0] retire_age_q;

  assign core_block = !core_rst_n || walk_busy;
  assign flush_valid = rob_flush_valid && !core_block;
  assign flush_age = rob_flush_age;

  // The flush pins are registered once here, at the west edge. The queues, the lock table, the miss table and
  // the atomic in flight remove flushed entries one edge late from this copy, and only the load pipeline, the
  // ord_ register and two issue gates see the pins in the flush cycle.
  logic late_flush_valid;
  logic [AGE_W-1:0] late_flush_age;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      late_flush_valid <= 1'b0;
      late_flush_age <= '0;
    end else begin
      late_flush_valid <= flush_valid;
      late_flush_age <= flush_age;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      retire_age_q <= '0;
    end else if (!walk_busy) begin
      retire_age_q <= rob_retire_age;
    end
  end

  // Configuration
  logic forward_off;
  logic atomic_oldest_only;
  logic [15:0] holdoff_limit;
  logic [15:0] full_timeout;
  logic [7:0] fill_hold;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] event_pulse;
  logic parity_capture_valid;
  logic [SET_W-1:0] parity_capture_set;
  logic [2:0] parity_capture_way;
  logic parity_error_valid;
  logic [SET_W-1:0] parity_error_set;
  logic [2:0] parity_error_way;

  lsu_config u_config (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(control_rst_n),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .forward_off(forward_off),
    .atomic_oldest_only(atomic_oldest_only),
    .holdoff_limit(holdoff_limit),
    .full_timeout(full_timeout),
    .fill_hold(fill_hold),
    .counter_value(counter_value),
    .counter_clear(counter_clear),
    .parity_capture_valid(parity_capture_valid),
    .parity_capture_set(parity_capture_set),
    .parity_capture_way(parity_capture_way)
  );

  lsu_event_counters u_counters (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .event_pulse(event_pulse),
    .counter_clear(counter_clear),
    .counter_value(counter_value),
    .parity_error_valid(parity_error_valid),
    .parity_error_set(parity_error_set),
    .parity_error_way(parity_error_way),
    .parity_capture_valid(parity_capture_valid),
    .parity_capture_set(parity_capture_set),
    .parity_capture_way(parity_capture_way)
  );

  // Store port, written into the store queue at the handshake edge
  logic st_ready_q;
  logic store_take;
  logic sq_space_next;

  assign store_take = st_valid && st_ready_q;
  assign st_ready = st_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_ready_q <= 1'b0;
    end else begin
      st_ready_q <= !core_block && sq_space_next;
    end
  end

  // Store queue
  logic sq_match_valid;
  logic [DWORD_W-1:0] sq_match_addr;
  logic [7:0] sq_match_mask;
  logic [AGE_W-1:0] sq_match_age;
  logic sq_match_forward;
  logic sq_match_partial;
  logic sq_match_atomic;
  logic [63:0] sq_match_data;
  logic sq_atomic_valid;
  logic [SQ_INDEX_W-1:0] sq_atomic_index;
  logic [DWORD_W-1:0] sq_atomic_addr;
  logic [7:0] sq_atomic_mask;
  logic [63:0] sq_atomic_operand;
  logic [3:0] sq_atomic_op;
  logic [AGE_W-1:0] sq_atomic_age;
  logic sq_result_valid;
  logic [SQ_INDEX_W-1:0] sq_result_index;
  logic [AGE_W-1:0] sq_result_age;
  logic [63:0] sq_result_data;
  logic [DWORD_W-1:0] sq_result_addr;
  logic [7:0] sq_result_mask;
  logic sq_head_valid;
  logic [DWORD_W-1:0] sq_head_addr;
  logic [7:0] sq_head_mask;
  logic [63:0] sq_head_data;
  logic [AGE_W-1:0] sq_head_age;
  logic sq_head_atomic;
  logic sq_pop;
  logic sq_retired_present;
  logic sq_full;
  logic sq_escape_valid;
  logic [AGE_W-1:0] sq_escape_age;

  // Fills held for a store or an atomic, from the miss unit
  logic [MISS_IDS-1:0] miss_hold_valid;
  logic [MISS_IDS-1:0][AGE_W-1:0] miss_hold_age;

  lsu_store_queue #(
    .SQ_DEPTH(SQ_DEPTH)
  ) u_store_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .forward_off(forward_off),
    .full_timeout(full_timeout),
    .space_next(sq_space_next),
    .alloc_valid(store_take),
    .alloc_addr(st_addr[ADDR_W-1:3]),
    .alloc_mask(st_mask),
    .alloc_data(st_data),
    .alloc_age(st_age),
    .alloc_op(st_op),
    .retire_age(retire_age_q),
    .late_flush_valid(late_flush_valid),
    .late_flush_age(late_flush_age),
    .match_valid(sq_match_valid),
    .match_addr(sq_match_addr),
    .match_mask(sq_match_mask),
    .match_age(sq_match_age),
    .match_forward(sq_match_forward),
    .match_partial(sq_match_partial),
    .match_atomic(sq_match_atomic),
    .match_data(sq_match_data),
    .atomic_oldest_only(atomic_oldest_only),
    .hold_valid(miss_hold_valid),
    .hold_age(miss_hold_age),
    .atomic_valid(sq_atomic_valid),
    .atomic_index(sq_atomic_index),
    .atomic_addr(sq_atomic_addr),
    .atomic_mask(sq_atomic_mask),
    .atomic_operand(sq_atomic_operand),
    .atomic_op(sq_atomic_op),
    .atomic_age(sq_atomic_age),
    .result_valid(sq_result_valid),
    .result_index(sq_result_index),
    .result_age(sq_result_age),
    .result_data(sq_result_data),
    .head_valid(sq_head_valid),
    .head_addr(sq_head_addr),
    .head_mask(sq_head_mask),
    .head_data(sq_head_data),
    .head_age(sq_head_age),
    .head_atomic(sq_head_atomic),
    .pop(sq_pop),
    .retired_present(sq_retired_present),
    .full(sq_full),
    .escape_valid(sq_escape_valid),
    .escape_age(sq_escape_age)
  );

  // Load queue
  logic lq_space_next;
  logic lq_accept;
  logic [5:0] lq_alloc_index;
  logic lq_alloc_valid;
  logic [DWORD_W-1:0] lq_alloc_addr;
  logic [7:0] lq_alloc_mask;
  logic [AGE_W-1:0] lq_alloc_age;
  logic lq_perform_valid;
  logic [5:0] lq_perform_index;
  logic lq_free_valid;
  logic [5:0] lq_free_index;
  logic lq_snoop_check_valid;
  logic [LINE_W-1:0] lq_snoop_check_line;
  logic lq_victim_check_valid;

  logic lock_flag_valid;
  logic [AGE_W-1:0] lock_flag_age;
  logic tag_check_valid;
  logic [LINE_W-1:0] tag_check_line;
  logic snoop_miss_check_valid;
  logic [LINE_W-1:0] snoop_miss_check_line;

  // Lines that a tag write invalidates (snoops and victims alike) use one check port, snoop misses the other
  assign lq_snoop_check_valid = snoop_miss_check_valid;
  assign lq_snoop_check_line = snoop_miss_check_line;
  assign lq_victim_check_valid = tag_check_valid;

  lsu_load_queue u_load_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .full_timeout(full_timeout),
    .accept(lq_accept),
    .space_next(lq_space_next),
    .alloc_valid(lq_alloc_valid),
    .alloc_addr(lq_alloc_addr),
    .alloc_mask(lq_alloc_mask),
    .alloc_age(lq_alloc_age),
    .alloc_index(lq_alloc_index),
    .perform_valid(lq_perform_valid),
    .perform_index(lq_perform_index),
    .free_valid(lq_free_valid),
    .free_index(lq_free_index),
    .retire_age(retire_age_q),
    .flush_valid(flush_valid),
    .flush_age(flush_age),
    .late_flush_valid(late_flush_valid),
    .late_flush_age(late_flush_age),
    .store_check_valid(store_take),
    .store_check_addr(st_addr[ADDR_W-1:3]),
    .store_check_mask(st_mask),
    .store_check_age(st_age),
    .result_check_valid(sq_result_valid),
    .result_check_addr(sq_result_addr),
    .result_check_mask(sq_result_mask),
    .result_check_age(sq_result_age),
    .snoop_check_valid(lq_snoop_check_valid),
    .snoop_check_line(lq_snoop_check_line),
    .victim_check_valid(lq_victim_check_valid),
    .victim_check_line(tag_check_line),
    .lock_flag_valid(lock_flag_valid),
    .lock_flag_age(lock_flag_age),
    .store_escape_valid(sq_escape_valid),
    .store_escape_age(sq_escape_age),
    .ord_valid(ord_valid),
    .ord_age(ord_age)
  );

  // Lock table
  logic [AGE_W-1:0] lock_request_age;
  logic lock_request_ok;
  logic lock_valid;
  logic [DWORD_W-1:0] lock_addr;
  logic [AGE_W-1:0] lock_age;
  logic complete_valid;
  logic [AGE_W-1:0] complete_age;
  logic [2:0] complete_way;
  logic [63:0] complete_old;
  logic cancel_valid;
  logic [AGE_W-1:0] cancel_age;
  logic lock_return_valid;
  logic [AGE_W-1:0] lock_return_age;
  logic [63:0] lock_return_data;
  logic lock_returned;
  logic lock_release_valid;
  logic [AGE_W-1:0] lock_release_age;
  logic lock_query_valid;
  logic [LINE_W-1:0] lock_query_line;
  logic lock_hold;
  logic lock_drain_urgent;
  logic [SET_W-1:0] victim_set;
  logic [WAYS-1:0] victim_locked_ways;

  lsu_lock_table u_lock_table (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .holdoff_limit(holdoff_limit),
    .retire_age(retire_age_q),
    .late_flush_valid(late_flush_valid),
    .late_flush_age(late_flush_age),
    .request_age(lock_request_age),
    .request_ok(lock_request_ok),
    .lock_valid(lock_valid),
    .lock_addr(lock_addr),
    .lock_age(lock_age),
    .complete_valid(complete_valid),
    .complete_age(complete_age),
    .complete_way(complete_way),
    .complete_old(complete_old),
    .cancel_valid(cancel_valid),
    .cancel_age(cancel_age),
    .return_valid(lock_return_valid),
    .return_age(lock_return_age),
    .return_data(lock_return_data),
    .returned(lock_returned),
    .release_valid(lock_release_valid),
    .release_age(lock_release_age),
    .snoop_query_valid(lock_query_valid),
    .snoop_query_line(lock_query_line),
    .snoop_hold(lock_hold),
    .snoop_drain_urgent(lock_drain_urgent),
    .store_check_valid(store_take),
    .store_check_addr(st_addr[ADDR_W-1:3]),
    .store_check_age(st_age),
    .victim_set(victim_set),
    .victim_locked_ways(victim_locked_ways),
    .flag_valid(lock_flag_valid),
    .flag_age(lock_flag_age)
  );

  // Array slot and tag signals
  logic load_read_grant;
  logic [SET_W-1:0] load_read_set;
  logic engine_read_request;
  logic engine_read_grant;
  logic tag_write_request;
  logic tag_write_grant;
  logic [TAG_W-1:0] load_tag;
  logic [WAYS-1:0] load_hit_ways;
  logic [1:0] load_hit_state;
  logic load_parity_error;
  logic open_valid;
  logic [SET_W-1:0] open_set;
  logic [LINE_W-1:0] open_line;
  logic open_install;
  logic open_next_valid;
  logic [SET_W-1:0] open_next_set;
  logic touch_valid;
  logic [SET_W-1:0] touch_set;
  logic [2:0] touch_way;

  logic [WAYS-1:0] access_enable;
  logic [WAYS-1:0] access_write;
  logic [WAYS-1:0][7:0] access_address;
  logic write_load;
  logic write_from_fill;
  logic load_capture;
  logic load_dword;
  logic [WAYS-1:0][63:0] way_dword;
  logic row_read;
  logic [2:0] row_read_way;
  logic row_read_drain;
  logic row_valid;
  logic row_drain;
  logic [127:0] row_data;

  // Engine requests and results
  logic snoop_op_request;
  logic [2:0] snoop_op_code;
  logic [LINE_W-1:0] snoop_op_line;
  logic miss_op_request;
  logic [2:0] miss_op_code;
  logic [LINE_W-1:0] miss_op_line;
  logic [2:0] miss_op_way;
  logic [1:0] miss_op_state;
  logic drain_op_request;
  logic [2:0] drain_op_code;
  logic [LINE_W-1:0] drain_op_line;
  logic snoop_op_done;
  logic miss_op_done;
  logic drain_op_done;
  logic result_hit;
  logic [2:0] result_way;
  logic [1:0] result_state;
  logic result_victim_valid;
  logic [2:0] result_victim_way;
  logic [TAG_W-1:0] result_victim_tag;
  logic [1:0] result_victim_state;

  // Miss unit status
  logic [MISS_IDS-1:0] miss_busy_valid;
  logic [MISS_IDS-1:0][LINE_W-1:0] miss_busy_line;
  logic [MISS_IDS-1:0] miss_filling_valid;
  logic [MISS_IDS-1:0] miss_victim_valid;
  logic [MISS_IDS-1:0][LINE_W-1:0] miss_victim_line;
  logic [MISS_IDS-1:0] reserved_valid;
  logic [MISS_IDS-1:0][SET_W-1:0] reserved_set;
  logic [MISS_IDS-1:0][2:0] reserved_way;
  logic [MISS_IDS-1:0][LINE_W-1:0] miss_entry_line;

  // Drain and snoop status
  logic pin_valid;
  logic [LINE_W-1:0] pin_line;
  logic pin_way_valid;
  logic [2:0] pin_way;
  logic snoop_busy_valid;
  logic [SET_W-1:0] snoop_busy_set;
  logic [2:0] snoop_busy_way;
  logic snoop_inval_valid;
  logic [LINE_W-1:0] snoop_inval_line;
  logic atomic_busy_valid;
  logic [LINE_W-1:0] atomic_busy_line;
  logic head_wait_valid;
  logic [LINE_W-1:0] head_wait_line;
  logic [AGE_W-1:0] head_wait_age;
  logic atomic_wait_valid;
  logic [LINE_W-1:0] atomic_wait_line;
  logic [AGE_W-1:0] atomic_wait_age;

  // Tag control
  logic dup_read_request;
  logic [SET_W-1:0] dup_read_set;
  logic dup_read_taken;
  logic [TAG_W-1:0] dup_tag;
  logic dup_hit;
  logic [1:0] dup_state;

  lsu_tag_ctrl u_tag_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .walk_busy(walk_busy),
    .load_read_grant(load_read_grant),
    .load_read_set(load_read_set),
    .engine_read_request(engine_read_request),
    .engine_read_grant(engine_read_grant),
    .tag_write_request(tag_write_request),
    .tag_write_grant(tag_write_grant),
    .load_tag(load_tag),
    .load_hit_ways(load_hit_ways),
    .load_hit_state(load_hit_state),
    .load_parity_error(load_parity_error),
    .open_valid(open_valid),
    .open_set(open_set),
    .open_line(open_line),
    .open_install(open_install),
    .open_next_valid(open_next_valid),
    .open_next_set(open_next_set),
    .touch_valid(touch_valid),
    .touch_set(touch_set),
    .touch_way(touch_way),
    .dup_read_request(dup_read_request),
    .dup_read_set(dup_read_set),
    .dup_read_taken(dup_read_taken),
    .dup_tag(dup_tag),
    .dup_hit(dup_hit),
    .dup_state(dup_state),
    .snoop_op_request(snoop_op_request),
    .snoop_op_code(snoop_op_code),
    .snoop_op_line(snoop_op_line),
    .miss_op_request(miss_op_request),
    .miss_op_code(miss_op_code),
    .miss_op_line(miss_op_line),
    .miss_op_way(miss_op_way),
    .miss_op_state(miss_op_state),
    .drain_op_request(drain_op_request),
    .drain_op_first(drain_held),
    .drain_op_code(drain_op_code),
    .drain_op_line(drain_op_line),
    .snoop_op_done(snoop_op_done),
    .miss_op_done(miss_op_done),
    .drain_op_done(drain_op_done),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_state(result_state),
    .result_victim_valid(result_victim_valid),
    .result_victim_way(result_victim_way),
    .result_victim_tag(result_victim_tag),
    .result_victim_state(result_victim_state),
    .victim_set(victim_set),
    .victim_locked_ways(victim_locked_ways),
    .pin_valid(pin_valid),
    .pin_line(pin_line),
    .pin_way_valid(pin_way_valid),
    .pin_way(pin_way),
    .reserved_valid(reserved_valid),
    .reserved_set(reserved_set),
    .reserved_way(reserved_way),
    .snoop_busy_valid(snoop_busy_valid),
    .snoop_busy_set(snoop_busy_set),
    .snoop_busy_way(snoop_busy_way),
    .check_valid(tag_check_valid),
    .check_line(tag_check_line),
    .parity_error_valid(parity_error_valid),
    .parity_error_set(parity_error_set),
    .parity_error_way(parity_error_way)
  );

  // Data array
  logic [127:0] fill_data;
  logic [127:0] drain_data;

  lsu_data_array u_data_array (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_enable(access_enable),
    .access_write(access_write),
    .access_address(access_address),
    .write_load(write_load),
    .write_from_fill(write_from_fill),
    .fill_data(fill_data),
    .drain_data(drain_data),
    .load_capture(load_capture),
    .load_dword(load_dword),
    .way_dword(way_dword),
    .row_read(row_read),
    .row_read_way(row_read_way),
    .row_read_drain(row_read_drain),
    .row_valid(row_valid),
    .row_drain(row_drain),
    .row_data(row_data)
  );

  // Load pipeline
  logic atomic_issue;
  logic atomic_raise;
  logic atomic_held;
  logic [DWORD_W-1:0] issue_addr;
  logic [7:0] issue_mask;
  logic [AGE_W-1:0] issue_age;
  logic atomic_taken;
  logic atomic_in_a;
  logic atomic_done;
  logic atomic_ok;
  logic [63:0] atomic_old;
  logic [2:0] atomic_way;
  logic return_request;
  logic [AGE_W-1:0] return_age;
  logic [63:0] return_data;
  logic return_taken;
  logic fill_request;
  logic [2:0] fill_way;
  logic [7:0] fill_address;
  logic line_read_request;
  logic [2:0] line_read_way;
  logic [7:0] line_read_address;
  logic line_read_grant;
  logic drain_raise;
  logic drain_read_request;
  logic drain_write_request;
  logic [2:0] drain_way;
  logic [7:0] drain_address;
  logic drain_read_grant;
  logic drain_write_grant;
  logic slot_idle;
  logic fill_pause;
  logic drain_held;
  logic pipe_miss_request;
  logic [LINE_W-1:0] pipe_miss_line;
  logic pipe_miss_excl;
  logic [AGE_W-1:0] pipe_miss_age;
  logic pipe_miss_accept;
  logic pipe_used_valid;
  logic [LINE_W-1:0] pipe_used_line;
  logic [AGE_W-1:0] pipe_used_age;
  logic result_load_hit;
  logic result_partial;

  lsu_load_pipe u_load_pipe (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_block(core_block),
    .flush_valid(flush_valid),
    .flush_age(flush_age),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_dword(ld_addr[ADDR_W-1:3]),
    .ld_age(ld_age),
    .ld_mask(ld_mask),
    .lq_space_next(lq_space_next),
    .lq_accept(lq_accept),
    .lq_alloc_index(lq_alloc_index),
    .lq_alloc_valid(lq_alloc_valid),
    .lq_alloc_addr(lq_alloc_addr),
    .lq_alloc_mask(lq_alloc_mask),
    .lq_alloc_age(lq_alloc_age),
    .lq_perform_valid(lq_perform_valid),
    .lq_perform_index(lq_perform_index),
    .lq_free_valid(lq_free_valid),
    .lq_free_index(lq_free_index),
    .atomic_issue(atomic_issue),
    .atomic_raise(atomic_raise),
    .atomic_held(atomic_held),
    .atomic_addr(issue_addr),
    .atomic_mask(issue_mask),
    .atomic_age(issue_age),
    .atomic_taken(atomic_taken),
    .atomic_in_a(atomic_in_a),
    .atomic_done(atomic_done),
    .atomic_ok(atomic_ok),
    .atomic_old(atomic_old),
    .atomic_way(atomic_way),
    .return_request(return_request),
    .return_age(return_age),
    .return_data(return_data),
    .return_taken(return_taken),
    .sq_match_valid(sq_match_valid),
    .sq_match_addr(sq_match_addr),
    .sq_match_mask(sq_match_mask),
    .sq_match_age(sq_match_age),
    .sq_match_forward(sq_match_forward),
    .sq_match_partial(sq_match_partial),
    .sq_match_atomic(sq_match_atomic),
    .sq_match_data(sq_match_data),
    .fill_request(fill_request),
    .fill_way(fill_way),
    .fill_address(fill_address),
    .tag_write_request(tag_write_request),
    .tag_write_grant(tag_write_grant),
    .engine_read_request(engine_read_request),
    .engine_read_grant(engine_read_grant),
    .load_read_grant(load_read_grant),
    .load_read_set(load_read_set),
    .line_read_request(line_read_request),
    .line_read_way(line_read_way),
    .line_read_address(line_read_address),
    .line_read_grant(line_read_grant),
    .drain_raise(drain_raise),
    .drain_held(drain_held),
    .drain_read_request(drain_read_request),
    .drain_write_request(drain_write_request),
    .drain_way(drain_way),
    .drain_address(drain_address),
    .drain_read_grant(drain_read_grant),
    .drain_write_grant(drain_write_grant),
    .slot_idle(slot_idle),
    .fill_pause(fill_pause),
    .access_enable(access_enable),
    .access_write(access_write),
    .access_address(access_address),
    .write_load(write_load),
    .write_from_fill(write_from_fill),
    .load_capture(load_capture),
    .load_dword(load_dword),
    .way_dword(way_dword),
    .row_read(row_read),
    .row_read_way(row_read_way),
    .row_read_drain(row_read_drain),
    .load_tag(load_tag),
    .load_hit_ways(load_hit_ways),
    .load_hit_state(load_hit_state),
    .load_parity_error(load_parity_error),
    .open_valid(open_valid),
    .open_set(open_set),
    .touch_valid(touch_valid),
    .touch_set(touch_set),
    .touch_way(touch_way),
    .pin_valid(pin_valid),
    .pin_line(pin_line),
    .filling_valid(miss_filling_valid),
    .filling_line(miss_entry_line),
    .victim_valid(miss_victim_valid),
    .victim_line(miss_victim_line),
    .snoop_inval_valid(snoop_inval_valid),
    .snoop_inval_line(snoop_inval_line),
    .miss_request(pipe_miss_request),
    .miss_line(pipe_miss_line),
    .miss_excl(pipe_miss_excl),
    .miss_age(pipe_miss_age),
    .miss_accept(pipe_miss_accept),
    .used_valid(pipe_used_valid),
    .used_line(pipe_used_line),
    .used_age(pipe_used_age),
    .ldr_valid(ldr_valid),
    .ldr_age(ldr_age),
    .ldr_data(ldr_data),
    .ldr_replay(ldr_replay),
    .ldr_cause(ldr_cause),
    .result_hit(result_load_hit),
    .result_partial(result_partial)
  );

  // Miss unit
  logic fill_block;
  logic drain_miss_request;
  logic [LINE_W-1:0] drain_miss_line;
  logic [AGE_W-1:0] drain_miss_age;
  logic drain_miss_accept;
  logic drain_used_valid;
  logic [LINE_W-1:0] drain_used_line;
  logic [AGE_W-1:0] drain_used_age;
  logic snoop_read_request;
  logic [LINE_W-1:0] snoop_read_line;
  logic [2:0] snoop_read_way;
  logic snoop_read_done;

  lsu_miss_unit u_miss_unit (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_block(core_block),
    .fill_hold(fill_hold),
    .late_flush_valid(late_flush_valid),
    .late_flush_age(late_flush_age),
    .pipe_request(pipe_miss_request),
    .pipe_line(pipe_miss_line),
    .pipe_excl(pipe_miss_excl),
    .pipe_age(pipe_miss_age),
    .pipe_accept(pipe_miss_accept),
    .drain_request(drain_miss_request),
    .drain_line(drain_miss_line),
    .drain_age(drain_miss_age),
    .drain_accept(drain_miss_accept),
    .head_wait_valid(head_wait_valid),
    .head_wait_line(head_wait_line),
    .head_wait_age(head_wait_age),
    .atomic_wait_valid(atomic_wait_valid),
    .atomic_wait_line(atomic_wait_line),
    .atomic_wait_age(atomic_wait_age),
    .busy_valid(miss_busy_valid),
    .busy_line(miss_busy_line),
    .filling_valid(miss_filling_valid),
    .hold_valid(miss_hold_valid),
    .hold_age(miss_hold_age),
    .victim_valid(miss_victim_valid),
    .victim_line(miss_victim_line),
    .reserved_valid(reserved_valid),
    .reserved_set(reserved_set),
    .reserved_way(reserved_way),
    .entry_line(miss_entry_line),
    .pipe_used_valid(pipe_used_valid),
    .pipe_used_line(pipe_used_line),
    .pipe_used_age(pipe_used_age),
    .drain_used_valid(drain_used_valid),
    .drain_used_line(drain_used_line),
    .drain_used_age(drain_used_age),
    .op_request(miss_op_request),
    .op_code(miss_op_code),
    .op_line(miss_op_line),
    .op_way(miss_op_way),
    .op_state(miss_op_state),
    .op_done(miss_op_done),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_state(result_state),
    .result_victim_valid(result_victim_valid),
    .result_victim_way(result_victim_way),
    .result_victim_tag(result_victim_tag),
    .result_victim_state(result_victim_state),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .l2_fill_state(l2_fill_state),
    .fill_block(fill_block),
    .fill_pause(fill_pause),
    .open_next_valid(open_next_valid),
    .open_next_set(open_next_set),
    .fill_request(fill_request),
    .fill_way(fill_way),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .snoop_read_request(snoop_read_request),
    .snoop_read_line(snoop_read_line),
    .snoop_read_way(snoop_read_way),
    .snoop_read_done(snoop_read_done),
    .line_read_request(line_read_request),
    .line_read_way(line_read_way),
    .line_read_address(line_read_address),
    .line_read_grant(line_read_grant),
    .row_valid(row_valid),
    .row_drain(row_drain),
    .row_data(row_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_req_excl(l2_req_excl),
    .l2_wb_valid(l2_wb_valid),
    .l2_wb_ready(l2_wb_ready),
    .l2_wb_addr(l2_wb_addr),
    .l2_wb_beat(l2_wb_beat),
    .l2_wb_data(l2_wb_data),
    .l2_wb_snoop(l2_wb_snoop)
  );

  // Snoop unit
  lsu_snoop u_snoop (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .core_block(core_block),
    .snp_req_valid(snp_req_valid),
    .snp_req_ready(snp_req_ready),
    .snp_req_addr(snp_req_addr),
    .snp_req_type(snp_req_type),
    .snp_resp_valid(snp_resp_valid),
    .snp_resp_ready(snp_resp_ready),
    .snp_resp_hit(snp_resp_hit),
    .snp_resp_dirty(snp_resp_dirty),
    .dup_read_request(dup_read_request),
    .dup_read_set(dup_read_set),
    .dup_read_taken(dup_read_taken),
    .dup_tag(dup_tag),
    .dup_hit(dup_hit),
    .dup_state(dup_state),
    .tag_write(tag_write_grant),
    .lock_query_valid(lock_query_valid),
    .lock_query_line(lock_query_line),
    .lock_hold(lock_hold),
    .pin_valid(pin_valid),
    .pin_line(pin_line),
    .victim_valid(miss_victim_valid),
    .victim_line(miss_victim_line),
    .filling_valid(miss_filling_valid),
    .hold_valid(miss_hold_valid),
    .entry_line(miss_entry_line),
    .open_valid(open_valid),
    .open_set(open_set),
    .open_line(open_line),
    .open_install(open_install),
    .atomic_busy_valid(atomic_busy_valid),
    .atomic_busy_line(atomic_busy_line),
    .op_request(snoop_op_request),
    .op_code(snoop_op_code),
    .op_line(snoop_op_line),
    .op_done(snoop_op_done),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_state(result_state),
    .read_request(snoop_read_request),
    .read_line(snoop_read_line),
    .read_way(snoop_read_way),
    .read_done(snoop_read_done),
    .inval_valid(snoop_inval_valid),
    .inval_line(snoop_inval_line),
    .busy_valid(snoop_busy_valid),
    .busy_set(snoop_busy_set),
    .busy_way(snoop_busy_way),
    .miss_check_valid(snoop_miss_check_valid),
    .miss_check_line(snoop_miss_check_line)
  );

  // Store drain and atomics
  lsu_store_drain #(
    .SQ_INDEX_W(SQ_INDEX_W)
  ) u_store_drain (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_block(core_block),
    .flush_valid(flush_valid),
    .late_flush_valid(late_flush_valid),
    .late_flush_age(late_flush_age),
    .retire_age(retire_age_q),
    .atomic_oldest_only(atomic_oldest_only),
    .head_valid(sq_head_valid),
    .head_addr(sq_head_addr),
    .head_mask(sq_head_mask),
    .head_data(sq_head_data),
    .head_age(sq_head_age),
    .head_atomic(sq_head_atomic),
    .pop(sq_pop),
    .retired_present(sq_retired_present),
    .store_full(sq_full),
    .atomic_valid(sq_atomic_valid),
    .atomic_index(sq_atomic_index),
    .atomic_addr(sq_atomic_addr),
    .atomic_mask(sq_atomic_mask),
    .atomic_operand(sq_atomic_operand),
    .atomic_op(sq_atomic_op),
    .atomic_age(sq_atomic_age),
    .result_valid(sq_result_valid),
    .result_index(sq_result_index),
    .result_age(sq_result_age),
    .result_data(sq_result_data),
    .result_addr(sq_result_addr),
    .result_mask(sq_result_mask),
    .lock_request_age(lock_request_age),
    .lock_request_ok(lock_request_ok),
    .lock_valid(lock_valid),
    .lock_addr(lock_addr),
    .lock_age(lock_age),
    .complete_valid(complete_valid),
    .complete_age(complete_age),
    .complete_way(complete_way),
    .complete_old(complete_old),
    .cancel_valid(cancel_valid),
    .cancel_age(cancel_age),
    .lock_return_valid(lock_return_valid),
    .lock_return_age(lock_return_age),
    .lock_return_data(lock_return_data),
    .lock_returned(lock_returned),
    .release_valid(lock_release_valid),
    .release_age(lock_release_age),
    .snoop_drain_urgent(lock_drain_urgent),
    .atomic_issue(atomic_issue),
    .atomic_raise(atomic_raise),
    .atomic_held(atomic_held),
    .issue_addr(issue_addr),
    .issue_mask(issue_mask),
    .issue_age(issue_age),
    .atomic_taken(atomic_taken),
    .atomic_in_a(atomic_in_a),
    .atomic_done(atomic_done),
    .atomic_ok(atomic_ok),
    .atomic_old(atomic_old),
    .atomic_way(atomic_way),
    .atomic_busy_valid(atomic_busy_valid),
    .atomic_busy_line(atomic_busy_line),
    .head_wait_valid(head_wait_valid),
    .head_wait_line(head_wait_line),
    .head_wait_age(head_wait_age),
    .atomic_wait_valid(atomic_wait_valid),
    .atomic_wait_line(atomic_wait_line),
    .atomic_wait_age(atomic_wait_age),
    .snoop_wait_valid(lock_query_valid),
    .snoop_wait_line(lock_query_line),
    .return_request(return_request),
    .return_age(return_age),
    .return_data(return_data),
    .return_taken(return_taken),
    .op_request(drain_op_request),
    .op_code(drain_op_code),
    .op_line(drain_op_line),
    .op_done(drain_op_done),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_state(result_state),
    .slot_idle(slot_idle),
    .drain_raise(drain_raise),
    .drain_held(drain_held),
    .drain_read_request(drain_read_request),
    .drain_write_request(drain_write_request),
    .drain_way(drain_way),
    .drain_address(drain_address),
    .drain_read_grant(drain_read_grant),
    .drain_write_grant(drain_write_grant),
    .row_valid(row_valid),
    .row_drain(row_drain),
    .row_data(row_data),
    .drain_data(drain_data),
    .fill_block(fill_block),
    .miss_request(drain_miss_request),
    .miss_line(drain_miss_line),
    .miss_age(drain_miss_age),
    .miss_accept(drain_miss_accept),
    .busy_valid(miss_busy_valid),
    .busy_line(miss_busy_line),
    .victim_valid(miss_victim_valid),
    .victim_line(miss_victim_line),
    .hold_valid(miss_hold_valid),
    .hold_age(miss_hold_age),
    .entry_line(miss_entry_line),
    .pin_valid(pin_valid),
    .pin_line(pin_line),
    .pin_way_valid(pin_way_valid),
    .pin_way(pin_way),
    .used_valid(drain_used_valid),
    .used_line(drain_used_line),
    .used_age(drain_used_age),
    .partial_replay(result_partial)
  );

  // Event counters
  assign event_pulse[EVENT_LOAD] = ld_valid && ld_ready;
  assign event_pulse[EVENT_LOAD_HIT] = result_load_hit;
  assign event_pulse[EVENT_LOAD_REPLAY] = ldr_valid && ldr_replay;
  assign event_pulse[EVENT_STORE_DRAIN] = sq_pop;
  assign event_pulse[EVENT_SNOOP] = snp_req_valid && snp_req_ready;
  assign event_pulse[EVENT_SNOOP_HIT] = snp_resp_valid && snp_resp_ready && snp_resp_hit;
  assign event_pulse[EVENT_ORDER_REPLAY] = ord_valid;
  assign event_pulse[EVENT_MISS] = l2_req_valid && l2_req_ready;

endmodule
