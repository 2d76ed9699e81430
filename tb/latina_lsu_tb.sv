// Self-checking top-level testbench of the load-store unit
`timescale 1ns/1ps

module latina_lsu_tb;
  import lsu_ref_model::*;

  localparam int SQ_LIMIT = 32;
  localparam int LQ_DEPTH = 40;
  localparam int WALK_MIN = 64;
  localparam int WALK_MAX = 72;
  localparam int OTHER_WRITE_DELAY = 8;
  localparam int RETIRED_REPORT_CYCLES = 2;
  localparam int STEADY_CYCLES = 2000;
  localparam int SNOOP_RESUME_CYCLES = 3;
  // Every way of a row can fail parity, and each way's scrub is a tag write
  localparam int SCRUB_CYCLES = 80;
  // No cycle count is specified for a snoop's state change, so these bounds only catch a stall that grows
  localparam int SNOOP_CLEAN_STALL = 12;
  localparam int SNOOP_DIRTY_STALL = 20;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Clocks, resets and test
  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic         ctrl_rst_n;
  logic         ctrl_clk_phase;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Core side
  logic         ld_valid;
  logic         ld_ready;
  logic [35:0]  ld_addr;
  logic [7:0]   ld_age;
  logic [7:0]   ld_mask;
  logic         st_valid;
  logic         st_ready;
  logic [35:0]  st_addr;
  logic [7:0]   st_age;
  logic [7:0]   st_mask;
  logic [63:0]  st_data;
  logic [3:0]   st_op;
  logic [7:0]   rob_retire_age;
  logic         rob_flush_valid;
  logic [7:0]   rob_flush_age;
  logic         ldr_valid;
  logic [7:0]   ldr_age;
  logic [63:0]  ldr_data;
  logic         ldr_replay;
  logic [2:0]   ldr_cause;
  logic         ord_valid;
  logic [7:0]   ord_age;

  // L2 side
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [29:0]  l2_req_addr;
  logic [1:0]   l2_req_id;
  logic         l2_req_excl;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [1:0]   l2_fill_id;
  logic [1:0]   l2_fill_beat;
  logic [127:0] l2_fill_data;
  logic [1:0]   l2_fill_state;
  logic         l2_wb_valid;
  logic         l2_wb_ready;
  logic [29:0]  l2_wb_addr;
  logic [1:0]   l2_wb_beat;
  logic [127:0] l2_wb_data;
  logic         l2_wb_snoop;
  logic         snp_req_valid;
  logic         snp_req_ready;
  logic [29:0]  snp_req_addr;
  logic [1:0]   snp_req_type;
  logic         snp_resp_valid;
  logic         snp_resp_ready;
  logic         snp_resp_hit;
  logic         snp_resp_dirty;

  // Configuration port
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  latina_lsu dut (.*);

  // Bench records
  class load_slot;
    lsu_op  op;
    longint taken_edge = 0;
    longint due = 0;
    bit     removed = 0;
  endclass

  class obligation;
    lsu_op  load;
    longint deadline = 0;
    bit [7:0] store_age = 0;
  endclass

  class miss_record;
    bit [29:0] line = 0;
    int        id = 0;
    bit        excl = 0;
    longint    taken_edge = 0;
    longint    ready_at = 0;
    int        grant = 0;
  endclass

  class snoop_record;
    bit [29:0]  line = 0;
    int         kind = 0;
    longint     taken_edge = 0;
    bit         data_seen = 0;
    bit         present_at_take = 0;
    line_state_t state_at_take = LINE_I;
    longint     resp_edge = 0;
    bit         resp_hit = 0;
    bit         resp_dirty = 0;
    bit         responded = 0;
    bit         forced = 0;
    bit         expect_set = 0;
    bit         expect_hit = 0;
    bit         expect_dirty = 0;
    bit         changes = 0;
  endclass

  class axi_txn;
    bit        write = 0;
    bit [11:0] addr = 0;
    bit [31:0] data = 0;
    bit [3:0]  strb = 0;
    int        order = 0;
    bit        addr_done = 0;
    bit        data_done = 0;
    bit        done = 0;
    bit [31:0] rdata = 0;
    longint    start_edge = 0;
    longint    addr_edge = 0;
    longint    end_edge = 0;
    bit        check = 0;
    bit [31:0] expect_value = 0;
    bit        effect_done = 0;
    bit        data_shown = 0;
    longint    data_edge = 0;
  endclass

  class store_event;
    bit [7:0]  age = 0;
    bit [32:0] dword = 0;
    bit [7:0]  mask = 0;
    longint    taken_edge = 0;

    function new(bit [7:0] age = 0, bit [32:0] dword = 0, bit [7:0] mask = 0, longint taken_edge = 0);
      this.age = age;
      this.dword = dword;
      this.mask = mask;
      this.taken_edge = taken_edge;
    endfunction
  endclass

  class pending_report;
    lsu_op     owner;
    bit [7:0]  age = 0;
    longint    edge_number = 0;
    longint    since = 0;
    bit        atomic_cause = 0;
    int        set = 0;
    longint    busy_edge = 0;
    bit        request_met = 0;
    longint    request_edge = 0;
    bit        channel_idle = 0;
    longint    idle_edge = 0;
  endclass

  class expect_request;
    bit [29:0] line = 0;
    longint    from_edge = 0;
    longint    deadline = 0;
  endclass

  // Run state
  string        test_name;
  int unsigned  seed;
  real          period_ns;
  longint       now;
  int           error_count;
  bit           finished;
  event         cycle_done;
  lsu_reference reference;

  // Traffic profile
  int  load_pct;
  int  store_pct;
  int  atomic_pct;
  int  odd_op_pct;
  int  snoop_pct;
  int  flush_per_mille;
  int  flush_wait;
  int  reorder_pct;
  int  late_store_pct;
  int  req_ready_pct;
  int  fill_ready_gap_pct;
  int  wb_ready_pct;
  int  resp_ready_pct;
  int  fill_latency_min;
  int  fill_latency_max;
  int  retire_stall_pct;
  int  reissue_delay_max;
  int  generate_ops;
  int  window_limit;
  bit  snoop_generator;
  bit  load_stream;
  bit [29:0] stream_pool[$];
  bit [29:0] pool[$];
  bit [29:0] snoop_pool[$];
  int  stream_index;

  // Core model
  bit [7:0]  next_age;
  bit [7:0]  retire_pointer;
  longint    retire_pointer_since;
  lsu_op     ld_present;
  lsu_op     st_present;
  load_slot  slots[$];
  obligation obligations[$];
  bit        flush_pending;
  bit [7:0]  flush_pending_age;
  longint    flush_at;
  longint    last_flush_edge;
  bit [7:0]  last_flush_age;
  int        lq_in_use;
  int        sq_depth;
  int        lq_history[4];
  int        ld_low_cycles;
  int        errors_before;
  int        busy_history[8];
  longint    last_progress;
  bit        hold_retire_all;
  int        loads_taken;
  int        loads_done;
  int        stores_taken;
  int        atomics_done;
  int        ord_reports;
  int        flush_count;
  int        replay_count[8];
  bit [7:0]  retired_ages[bit [7:0]];
  longint    retired_age_edge[bit [7:0]];

  // Reset state
  int        core_reset_left;
  int        ctrl_reset_left;
  bit        core_in_reset;
  longint    core_fall_edge;
  longint    core_rise_edge;
  bit        core_walking;
  bit        core_up;
  longint    core_up_edge;
  bit        ctrl_in_reset;
  longint    ctrl_fall_edge;
  int        ctrl_edges_since_fall;
  bit        ctrl_up;
  longint    ctrl_up_edge;
  bit        hold_valids_in_reset;
  bit        outputs_checked;

  // L2 model
  miss_record misses[4];
  miss_record fill_current;
  int        fill_beat;
  bit        fill_gap;
  int        grant_override[bit [29:0]];
  int        other_copy[bit [29:0]];
  longint    other_write_at[bit [29:0]];
  longint    line_change_edge[bit [29:0]];
  longint    line_fill_edge[bit [29:0]];
  longint    miss_pending[bit [29:0]];
  longint    line_snoop_edge[bit [29:0]];
  longint    line_load_edge[bit [29:0]];
  store_event store_events[$];
  longint    lq_full_edge;
  longint    sq_full_edge;
  bit        report_active;
  bit [7:0]  report_age;
  longint    fill_done_edges[$];
  longint    set_disturb_edge[int];
  longint    set_activity_edge[int];
  longint    last_fill_beat_edge;
  longint    last_wb_edge;
  longint    last_snoop_edge;
  longint    snoops_taken;
  int        wb_beat_next;
  bit [29:0] wb_line;
  bit        wb_snoop_flag;
  bit [127:0] wb_rows[4];
  snoop_record snoop_queue[$];
  snoop_record snoop_out[$];
  snoop_record snoop_present;
  expect_request expected_requests[$];
  int        fill_latency_override[bit [29:0]];

  // Configuration model
  bit [31:0] reg_ctrl;
  bit [31:0] reg_holdoff;
  bit [31:0] reg_full_timeout;
  bit [31:0] reg_fill_hold;
  bit [31:0] reg_parity_log;
  longint    ctrl_change_lo;
  longint    ctrl_change_hi;
  bit [31:0] ctrl_previous;
  axi_txn    axi_queue[$];
  axi_txn    axi_write;
  axi_txn    axi_read;
  bit        phase_drive;
  bit        phase_history[4];
  bit        ctrl_edge_now;
  bit [31:0] cfg_outputs_last;
  longint    counter_total[8];
  longint    counter_history[8][1024];
  longint    counter_clear_lo[8];
  longint    counter_clear_hi[8];
  longint    counter_base_lo[8];
  longint    counter_base_hi[8];
  longint    stores_retired_total;
  longint    stores_visible_total;

  // Workload figures
  longint    hit_latency_max;

  // Tag faults that the macro model injects, read from its own plusargs
  localparam int FAULT_SLOTS = 8;
  bit        fault_given[FAULT_SLOTS];
  longint    fault_edge[FAULT_SLOTS];
  int        fault_row[FAULT_SLOTS];
  bit        fault_dup[FAULT_SLOTS];
  longint    parity_set_edge[int];
  longint    last_parity_edge;
  longint    line_request_edge[bit [29:0]];
  bit [7:0]  ord_log_age[$];
  longint    ord_log_edge[$];
  pending_report reports_to_judge[$];
  pending_report eviction_waits[$];
  pending_report evictions_to_judge[$];
  int        eviction_reports;
  int        eviction_reports_early;
  store_event atomic_results[$];
  snoop_record snoop_history[$];
  bit        request_log[4];
  int        request_set_log[4];

  function automatic int chance(int percent);
    return ($urandom_range(99, 0) < percent) ? 1 : 0;
  endfunction

  function automatic int pick(int count);
    if (count <= 1)
      return 0;
    return $urandom_range(count - 1, 0);
  endfunction

  function automatic int set_of(bit [29:0] line);
    return int'(line[5:0]);
  endfunction

  function automatic bit [29:0] make_line(int tag, int set);
    return {24'(tag), 6'(set)};
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d (%0.3f ns): %s", now, $realtime, message);
    if (error_count >= 8) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  bit trace;
  bit [7:0] traced_pointer;

  function automatic void note(string message);
    if (trace)
      $display("[%0d] %s", now, message);
  endfunction

  // Port activity of the cycle, printed with +trace
  function automatic void trace_ports();
    if (!trace)
      return;
    if (ldr_valid)
      note($sformatf("ldr age %0d replay %0d cause %0d data %h", ldr_age, ldr_replay, ldr_cause, ldr_data));
    if (ord_valid)
      note($sformatf("ord age %0d", ord_age));
    if (l2_req_valid && l2_req_ready)
      note($sformatf("l2 req line %h id %0d excl %0d", l2_req_addr, l2_req_id, l2_req_excl));
    if (l2_fill_valid && l2_fill_ready)
      note($sformatf("fill id %0d beat %0d state %0d", l2_fill_id, l2_fill_beat, l2_fill_state));
    if (l2_wb_valid && l2_wb_ready)
      note($sformatf("wb line %h beat %0d snoop %0d", l2_wb_addr, l2_wb_beat, l2_wb_snoop));
    if (snp_req_valid && snp_req_ready)
      note($sformatf("snoop line %h type %0d", snp_req_addr, snp_req_type));
    if (snp_resp_valid && snp_resp_ready)
      note($sformatf("snoop response hit %0d dirty %0d", snp_resp_hit, snp_resp_dirty));
    if (ld_valid && ld_ready)
      note($sformatf("load age %0d addr %h mask %h", ld_age, ld_addr, ld_mask));
    if (st_valid && st_ready)
      note($sformatf("store age %0d addr %h mask %h op %0d data %h", st_age, st_addr, st_mask, st_op, st_data));
    if (rob_flush_valid)
      note($sformatf("flush age %0d", rob_flush_age));
    if (rob_retire_age != traced_pointer)
      note($sformatf("retirement pointer %0d", rob_retire_age));
    traced_pointer = rob_retire_age;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge clk)
    now <= now + 1;

  // Every bench variable starts defined, so a random start of the simulator changes nothing
  function automatic void init_bench();
    now = 0;
    error_count = 0;
    finished = 0;
    reference = new(SQ_LIMIT);
    sq_depth = SQ_LIMIT;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    ctrl_clk_phase = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ld_valid = 1'b0;
    ld_addr = '0;
    ld_age = '0;
    ld_mask = '0;
    st_valid = 1'b0;
    st_addr = '0;
    st_age = '0;
    st_mask = '0;
    st_data = '0;
    st_op = '0;
    rob_retire_age = '0;
    rob_flush_valid = 1'b0;
    rob_flush_age = '0;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_beat = '0;
    l2_fill_data = '0;
    l2_fill_state = '0;
    l2_wb_ready = 1'b0;
    snp_req_valid = 1'b0;
    snp_req_addr = '0;
    snp_req_type = '0;
    snp_resp_ready = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;

    load_pct = 60;
    store_pct = 30;
    atomic_pct = 5;
    odd_op_pct = 2;
    snoop_pct = 0;
    flush_per_mille = 0;
    flush_wait = 0;
    reorder_pct = 10;
    late_store_pct = 10;
    req_ready_pct = 85;
    fill_ready_gap_pct = 10;
    wb_ready_pct = 85;
    resp_ready_pct = 85;
    fill_latency_min = 4;
    fill_latency_max = 30;
    retire_stall_pct = 10;
    reissue_delay_max = 6;
    generate_ops = 0;
    window_limit = 100;
    snoop_generator = 0;
    load_stream = 0;
    stream_index = 0;
    pool.delete();
    stream_pool.delete();
    snoop_pool.delete();

    next_age = 8'd0;
    retire_pointer = 8'd0;
    retire_pointer_since = 0;
    ld_present = null;
    st_present = null;
    slots.delete();
    obligations.delete();
    flush_pending = 0;
    flush_pending_age = 0;
    flush_at = 0;
    last_flush_edge = -100;
    last_flush_age = 0;
    lq_in_use = 0;
    foreach (lq_history[i])
      lq_history[i] = 0;
    ld_low_cycles = 0;
    foreach (busy_history[i])
      busy_history[i] = 0;
    foreach (request_log[i]) begin
      request_log[i] = 0;
      request_set_log[i] = 0;
    end
    eviction_reports = 0;
    eviction_reports_early = 0;
    last_progress = 0;
    hold_retire_all = 0;
    loads_taken = 0;
    loads_done = 0;
    stores_taken = 0;
    atomics_done = 0;
    ord_reports = 0;
    flush_count = 0;
    foreach (replay_count[i])
      replay_count[i] = 0;
    retired_ages.delete();
    retired_age_edge.delete();

    core_reset_left = 0;
    ctrl_reset_left = 0;
    core_in_reset = 1;
    core_fall_edge = 1;
    core_rise_edge = NEVER;
    core_walking = 0;
    core_up = 0;
    core_up_edge = NEVER;
    ctrl_in_reset = 1;
    ctrl_fall_edge = 1;
    ctrl_edges_since_fall = 0;
    ctrl_up = 0;
    ctrl_up_edge = 0;
    hold_valids_in_reset = 0;
    outputs_checked = 0;

    foreach (misses[i])
      misses[i] = null;
    fill_current = null;
    fill_beat = 0;
    fill_gap = 0;
    grant_override.delete();
    other_copy.delete();
    other_write_at.delete();
    line_change_edge.delete();
    line_fill_edge.delete();
    miss_pending.delete();
    line_snoop_edge.delete();
    line_load_edge.delete();
    store_events.delete();
    lq_full_edge = -1000;
    sq_full_edge = -1000;
    last_parity_edge = -1000;
    report_active = 0;
    report_age = 0;
    fill_done_edges.delete();
    set_disturb_edge.delete();
    set_activity_edge.delete();
    last_fill_beat_edge = -100;
    last_wb_edge = -100;
    last_snoop_edge = -100;
    snoops_taken = 0;
    wb_beat_next = 0;
    wb_line = '0;
    wb_snoop_flag = 0;
    foreach (wb_rows[i])
      wb_rows[i] = '0;
    snoop_queue.delete();
    snoop_out.delete();
    snoop_present = null;
    expected_requests.delete();
    fill_latency_override.delete();

    reset_config_model();
    axi_queue.delete();
    axi_write = null;
    axi_read = null;
    phase_drive = 0;
    foreach (phase_history[i])
      phase_history[i] = 0;
    ctrl_edge_now = 0;
    cfg_outputs_last = 0;
    clear_counters_model();
    stores_retired_total = 0;
    stores_visible_total = 0;
    hit_latency_max = 0;
  endfunction

  function automatic void read_faults();
    for (int f = 0; f < FAULT_SLOTS; f++) begin
      string text;
      string name;
      int edge_number;
      int row;
      bit [255:0] bits;
      fault_given[f] = 0;
      if (!$value$plusargs($sformatf("fakeram7_64x256_fault%0d=%%s", f), text))
        continue;
      if ($sscanf(text, "%d,%d,%h,%s", edge_number, row, bits, name) != 4 || bits == 0) begin
        fail($sformatf("unreadable fault option %s", text));
        continue;
      end
      fault_given[f] = 1;
      fault_edge[f] = edge_number;
      fault_row[f] = row;
      fault_dup[f] = name == "u_dup_tag";
      parity_set_edge[row] = edge_number;
    end
  endfunction

  function automatic void reset_config_model();
    reg_ctrl = 0;
    reg_holdoff = 256;
    reg_full_timeout = 64;
    reg_fill_hold = 16;
    reg_parity_log = 0;
    ctrl_change_lo = -100;
    ctrl_change_hi = -100;
    ctrl_previous = 0;
  endfunction

  function automatic void clear_counters_model();
    for (int k = 0; k < 8; k++) begin
      counter_total[k] = 0;
      for (int c = 0; c < 1024; c++)
        counter_history[k][c] = 0;
      counter_clear_lo[k] = 0;
      counter_clear_hi[k] = 0;
      counter_base_lo[k] = 0;
      counter_base_hi[k] = 0;
    end
  endfunction

  // Program of the core

  function automatic lsu_op add_op(kind_t kind, bit [35:0] address, bit [7:0] mask, bit [63:0] data, bit [3:0] code);
    lsu_op op;
    op = new(reference.ops.size() + loads_taken + stores_taken, kind, next_age, address[35:3], mask, data, code);
    next_age = next_age + 8'd1;
    reference.ops.push_back(op);
    return op;
  endfunction

  function automatic lsu_op add_load(bit [35:0] address, bit [7:0] mask);
    return add_op(KIND_LOAD, address, mask, '0, 4'd0);
  endfunction

  function automatic lsu_op add_store(bit [35:0] address, bit [7:0] mask, bit [63:0] data);
    return add_op(KIND_STORE, address, mask, data, 4'd0);
  endfunction

  function automatic lsu_op add_atomic(bit [35:0] address, bit [3:0] code, bit [7:0] mask, bit [63:0] operand);
    return add_op(is_atomic(code, mask) ? KIND_ATOMIC : KIND_STORE, address, mask, operand, code);
  endfunction

  function automatic bit [7:0] random_mask();
    int size;
    int offset;
    case (pick(6))
      0: size = 1;
      1: size = 2;
      2: size = 4;
      3, 4: size = 8;
      default: return 8'($urandom_range(255, 1));
    endcase
    offset = pick(8 / size) * size;
    return 8'(((1 << size) - 1) << offset);
  endfunction

  function automatic bit [29:0] random_line();
    if (pool.size() == 0)
      return make_line(1, 0);
    return pool[pick(pool.size())];
  endfunction

  function automatic bit [35:0] random_address(bit [29:0] line);
    return {line, 3'(pick(8)), 3'b000};
  endfunction

  function automatic int unretired_span();
    return int'(8'(next_age - retire_pointer));
  endfunction

  function automatic void generate_program();
    int roll;
    bit [29:0] line;
    if (generate_ops == 0 || core_in_reset)
      return;
    while (unretired_span() < window_limit && reference.ops.size() < window_limit) begin
      if (chance(5))
        next_age = next_age + 8'd1;
      line = random_line();
      roll = pick(100);
      if (roll < load_pct) begin
        void'(add_load(random_address(line), random_mask()));
      end else if (roll < load_pct + store_pct) begin
        lsu_op store;
        store = add_store(random_address(line), random_mask(), {$urandom(), $urandom()});
        if (chance(late_store_pct))
          store.issue_after = now + 2 + pick(6);
      end else if (roll < load_pct + store_pct + atomic_pct) begin
        bit [7:0] mask;
        case (pick(3))
          0: mask = 8'h0F;
          1: mask = 8'hF0;
          default: mask = 8'hFF;
        endcase
        void'(add_atomic(random_address(line), 4'($urandom_range(9, 1)), mask, {$urandom(), $urandom()}));
      end else if (chance(odd_op_pct * 10)) begin
        void'(add_atomic(random_address(line), 4'($urandom_range(15, 10)), random_mask(), {$urandom(), $urandom()}));
      end else begin
        void'(add_load(random_address(line), random_mask()));
      end
    end
  endfunction

  // Counters as the ports show them

  function automatic void count_event(int index);
    counter_total[index]++;
  endfunction

  function automatic void record_counters();
    for (int k = 0; k < 8; k++)
      counter_history[k][now % 1024] = counter_total[k];
  endfunction

  function automatic longint counter_at(int index, longint at_edge);
    if (at_edge < 0)
      return 0;
    if (at_edge > now)
      at_edge = now;
    if (now - at_edge >= 1000)
      return 0;
    return counter_history[index][at_edge % 1024];
  endfunction

  // Load results

  function automatic bit line_certainly_present(bit [29:0] line, longint at_edge);
    int set;
    set = set_of(line);
    if (reference.line_state(line) == LINE_I)
      return 0;
    if (!line_fill_edge.exists(line))
      return 0;
    if (line_fill_edge[line] + 6 > at_edge)
      return 0;
    if (set_disturb_edge.exists(set) && set_disturb_edge[set] >= line_fill_edge[line] - 40)
      return 0;
    return 1;
  endfunction

  function automatic bit line_certainly_absent(bit [29:0] line, longint at_edge);
    if (reference.line_state(line) != LINE_I)
      return 0;
    if (line_change_edge.exists(line) && line_change_edge[line] >= at_edge - 12)
      return 0;
    foreach (snoop_out[i])
      if (snoop_out[i].line == line)
        return 0;
    return 1;
  endfunction

  function automatic bit set_recently_active(int set, longint at_edge, int window);
    return set_activity_edge.exists(set) && set_activity_edge[set] >= at_edge - window;
  endfunction

  // A retired store that the reference took as written, because a written-back line already held its bytes,
  // may still wait in the store queue and ask for its line
  function automatic bit store_possible_in_line(bit [29:0] line);
    foreach (reference.retired_stores[i])
      if (reference.retired_stores[i].line() == line)
        return 1;
    foreach (reference.maybe_queued[i])
      if (reference.maybe_queued[i].line() == line)
        return 1;
    foreach (reference.ops[i])
      if (reference.ops[i].kind != KIND_LOAD && reference.ops[i].line() == line &&
          (reference.ops[i].taken || reference.ops[i].flushes > 0))
        return 1;
    return 0;
  endfunction

  function automatic bit store_possible_in_set(int set);
    foreach (reference.retired_stores[i])
      if (set_of(reference.retired_stores[i].line()) == set)
        return 1;
    foreach (reference.maybe_queued[i])
      if (set_of(reference.maybe_queued[i].line()) == set)
        return 1;
    foreach (reference.ops[i])
      if (reference.ops[i].kind != KIND_LOAD && reference.ops[i].taken && set_of(reference.ops[i].line()) == set)
        return 1;
    return 0;
  endfunction

  function automatic bit retired_store_waiting();
    if (reference.retired_stores.size() > 0)
      return 1;
    foreach (reference.ops[i])
      if (reference.ops[i].kind != KIND_LOAD && reference.ops[i].retired && !reference.ops[i].visible)
        return 1;
    return 0;
  endfunction

  function automatic bit atomic_in_flight();
    foreach (reference.ops[i])
      if (reference.ops[i].kind == KIND_ATOMIC && reference.ops[i].taken)
        return 1;
    return 0;
  endfunction

  // Miss table entries can be taken before their request shows, so lines that missed count as busy
  function automatic int lines_missing(bit [29:0] except);
    int count;
    count = 0;
    foreach (miss_pending[line])
      if (line != except && miss_pending[line] >= now - 300)
        count++;
    return count;
  endfunction

  function automatic int busy_miss_entries();
    int count;
    count = 0;
    foreach (misses[i])
      if (misses[i] != null)
        count++;
    if (l2_req_valid)
      count++;
    if (now - last_wb_edge < 8)
      count++;
    foreach (fill_done_edges[i])
      if (fill_done_edges[i] >= now - longint'(reg_fill_hold) - 8)
        count++;
    return count;
  endfunction

  function automatic int recent_busy_entries();
    int most;
    most = 0;
    foreach (busy_history[i])
      if (busy_history[i] > most)
        most = busy_history[i];
    return most;
  endfunction

  function automatic bit line_requested(bit [29:0] line);
    foreach (misses[i])
      if (misses[i] != null)
        if (misses[i].line == line)
          return 1;
    return 0;
  endfunction

  function automatic bit forwarding_off_at(longint at_edge, output bit uncertain);
    uncertain = (at_edge >= ctrl_change_lo - 2) && (at_edge <= ctrl_change_hi + 6) &&
                (ctrl_previous[0] != reg_ctrl[0]);
    return reg_ctrl[0];
  endfunction

  function automatic void check_load_result(load_slot slot);
    lsu_op load;
    lsu_op youngest;
    longint perform;
    bit atomic_possible;
    bit in_queue;
    bit partial;
    bit fwd_off;
    bit fwd_uncertain;
    bit cache_path_allowed;
    bit has_youngest;
    bit replay;
    int cause;
    bit [63:0] data;
    bit [29:0] line;
    int set;
    string who;

    load = slot.op;
    perform = slot.taken_edge + 1;
    replay = ldr_replay;
    cause = int'(ldr_cause);
    data = ldr_data;
    line = load.line();
    set = set_of(line);
    who = load.describe();

    youngest = reference.youngest_older(load, perform);
    atomic_possible = reference.older_atomic_pending(load, perform);
    fwd_off = forwarding_off_at(perform, fwd_uncertain);
    in_queue = 0;
    partial = 0;
    if (youngest != null) begin
      in_queue = !youngest.retired || youngest.retired_edge > perform;
      partial = (youngest.mask & load.mask) != load.mask;
    end
    has_youngest = youngest != null;
    cache_path_allowed = !has_youngest || !in_queue;

    if (replay) begin
      replay_count[cause]++;
      if (data != 0)
        fail($sformatf("%s: replay with non-zero data %h", who, data));
      case (cause)
        CAUSE_NONE: fail($sformatf("%s: replay with cause 0", who));
        CAUSE_PARITY: begin
          if (!parity_set_edge.exists(set) || parity_set_edge[set] > slot.taken_edge + 1)
            fail($sformatf("%s: tag parity replay, but no tag was corrupted", who));
          set_disturb_edge[set] = now;
          last_parity_edge = now;
          foreach (reference.state[other])
            if (set_of(other) == set && !reference.known_dirty(other))
              reference.set_line(other, LINE_I, 0);
        end
        CAUSE_ATOMIC: begin
          if (!atomic_possible)
            fail($sformatf("%s: cause 4 without an older overlapping atomic in flight", who));
        end
        CAUSE_PARTIAL: begin
          // A store whose bytes matched memory may still wait in the store queue
          if (!reference.maybe_queued_overlap(load)) begin
            if (youngest == null)
              fail($sformatf("%s: cause 2 without an older overlapping store", who));
            else if (!partial && !fwd_off && !fwd_uncertain && !(atomic_possible))
              fail($sformatf("%s: cause 2, but store age %0d covers every byte", who, youngest.age));
          end
        end
        default: begin
          if (!cache_path_allowed && !atomic_possible)
            fail($sformatf("%s taken at %0d: cause %0d (%s), but older store age %0d (taken at %0d, %s) decides",
                           who, slot.taken_edge, cause, cause_name(cause), youngest.age, youngest.taken_edge,
                           youngest.retired ? $sformatf("retired at %0d", youngest.retired_edge) : "unretired"));
          if (has_youngest && in_queue && !partial && !fwd_off && !fwd_uncertain && !atomic_possible)
            fail($sformatf("%s: cause %0d although store age %0d covers it", who, cause, youngest.age));
          check_cache_cause(load, slot.taken_edge, cause);
        end
      endcase
      load.last_cause = cause;
      if (load.replays == 0)
        load.first_cause = cause;
      load.replayed_at = now;
      load.replays++;
      load.taken = 0;
      load.issue_after = now + 1 + pick(reissue_delay_max);
      if (cause == CAUSE_MISS || cause == CAUSE_MISS_FULL)
        set_disturb_edge[set] = now;
      if (cause == CAUSE_MISS)
        miss_pending[line] = now;
      return;
    end

    // Data returned
    if (cause != 0)
      fail($sformatf("%s: data result with cause %0d", who, cause));
    if ((data & ~lane_mask(load.mask)) != 0)
      fail($sformatf("%s: data %h has bytes outside the mask", who, data));
    if (has_youngest && in_queue && (partial || (fwd_off && !fwd_uncertain)) && !atomic_possible)
      fail($sformatf("%s: returned data, but older store age %0d overlaps it only in part (or forwarding is off)",
                     who, youngest.age));
    if ((!has_youngest || partial || (fwd_off && !fwd_uncertain)) && !(has_youngest && in_queue && !partial) &&
        !reference.maybe_queued_overlap(load) && line_certainly_absent(line, slot.taken_edge))
      fail($sformatf("%s: hit on a line that the cache does not hold", who));

    load.done = 1;
    load.done_at = now;
    load.result = data;
    load.retired_edge = -1;
    loads_done++;

    // Data that is fixed at A can be checked at once
    if (!(line_change_edge.exists(line) && line_change_edge[line] >= slot.taken_edge - 4) &&
        !snoop_pending_for(line)) begin
      bit known;
      bit [63:0] expected;
      expected = reference.view(load, perform, known);
      if (known) begin
        load.immediate_checked = 1;
        if (expected != data)
          fail($sformatf("%s: returned %h, memory order gives %h", who, data, expected));
      end
    end
  endfunction

  function automatic bit snoop_pending_for(bit [29:0] line);
    foreach (snoop_out[i])
      if (snoop_out[i].line == line)
        return 1;
    if (snoop_present != null)
      if (snoop_present.line == line)
        return 1;
    return 0;
  endfunction

  function automatic void check_cache_cause(lsu_op load, longint taken_edge, int cause);
    bit [29:0] line;
    int set;
    line = load.line();
    set = set_of(line);
    case (cause)
      CAUSE_MISS, CAUSE_MISS_FULL: begin
        if (line_certainly_present(line, taken_edge - 2))
          fail($sformatf("%s: cause %0d, but the line is held in the cache", load.describe(), cause));
        if (cause == CAUSE_MISS) begin
          expect_request item;
          item = new();
          item.line = line;
          item.from_edge = taken_edge - 4;
          item.deadline = now + 1000;
          expected_requests.push_back(item);
        end else begin
          if (recent_busy_entries() == 0 && lines_missing(line) < 2)
            fail($sformatf("%s: cause 5 with no miss entry in use", load.describe()));
        end
      end
      CAUSE_PENDING: begin
        // A miss in the set opens a tag read-modify-write for its victim before any request shows
        if (!set_recently_active(set, taken_edge, 40) && !store_possible_in_set(set) && !line_requested(line) &&
            !snoop_pending_for(line) && !(set_disturb_edge.exists(set) && set_disturb_edge[set] >= taken_edge - 40))
          fail($sformatf("%s: cause 3 with no fill, drain, tag update or snoop on its line or set", load.describe()));
      end
      CAUSE_CONFLICT: begin
        if (now - last_fill_beat_edge > 12 && now - last_wb_edge > 12 && now - last_snoop_edge > 16 &&
            now - last_parity_edge > SCRUB_CYCLES &&
            snoop_out.size() == 0 && !retired_store_waiting() && !atomic_in_flight() &&
            !set_recently_active(set, taken_edge, 24))
          fail($sformatf("%s: cause 6 with no fill, snoop, victim read, tag write or raised drain", load.describe()));
      end
      default: ;
    endcase
  endfunction

  function automatic void check_atomic_result(lsu_op atomic);
    bit known;
    bit [63:0] expected;
    bit [63:0] data;
    data = ldr_data;
    if (ldr_replay || ldr_cause != 0)
      fail($sformatf("%s: atomic result with replay %0d cause %0d", atomic.describe(), ldr_replay, ldr_cause));
    if ((data & ~lane_mask(atomic.mask)) != 0)
      fail($sformatf("%s: atomic result %h has bytes outside the mask", atomic.describe(), data));
    if (atomic.flagged)
      fail($sformatf("%s: atomic returned a result after its ord_ report", atomic.describe()));
    if (retire_pointer != atomic.age || retire_pointer_since > now - 1)
      fail($sformatf("%s: atomic result while the retirement pointer is %0d", atomic.describe(), retire_pointer));

    // An older store whose line the L2 never granted E or M cannot have been written, so it is still queued
    foreach (reference.retired_stores[i]) begin
      lsu_op store;
      line_state_t state;
      store = reference.retired_stores[i];
      state = reference.line_state(store.line());
      if (!store.visible && state != LINE_E && state != LINE_M)
        fail($sformatf("%s: atomic result while older %s is still in the store queue", atomic.describe(),
                       store.describe()));
    end
    expected = reference.view(atomic, -1, known);
    if (!known)
      fail($sformatf("%s: atomic result while an older atomic has none", atomic.describe()));
    else if (expected != data)
      fail($sformatf("%s: atomic returned old value %h, memory order gives %h", atomic.describe(), data, expected));
    atomic.done = 1;
    atomic.done_at = now;
    atomic.result = data;
    begin
      store_event item = new(atomic.age, atomic.dword, atomic.mask, now);
      atomic_results.push_back(item);
    end
    while (atomic_results.size() > 0 && atomic_results[0].taken_edge < now - 40)
      void'(atomic_results.pop_front());
    atomic.value = atomic_result(atomic.op, atomic.mask, expected, atomic.data) & lane_mask(atomic.mask);
    atomic.value_known = 1;
    atomics_done++;
  endfunction

  function automatic lsu_op find_age(bit [7:0] age);
    foreach (reference.ops[i])
      if (reference.ops[i].age == age)
        return reference.ops[i];
    return null;
  endfunction

  function automatic void observe_results();
    bit has_due;
    bit live_due;
    load_slot due;
    due = null;
    while (slots.size() > 0 && slots[0].due < now)
      void'(slots.pop_front());
    if (slots.size() > 0 && slots[0].due == now)
      due = slots.pop_front();

    has_due = due != null;
    live_due = 0;
    if (has_due)
      live_due = !due.removed;
    if (live_due) begin
      if (!ldr_valid) begin
        fail($sformatf("%s: no result 4 cycles after it was taken at edge %0d", due.op.describe(), due.taken_edge));
      end else if (ldr_age != due.op.age) begin
        fail($sformatf("%s: result slot carries age %0d instead", due.op.describe(), ldr_age));
      end else begin
        lq_in_use -= ldr_replay ? 1 : 0;
        if (!ldr_replay) begin
          longint latency;
          latency = now - due.taken_edge;
          if (latency > hit_latency_max)
            hit_latency_max = latency;
          count_event(1);
        end else begin
          count_event(2);
        end
        check_load_result(due);
      end
      return;
    end

    if (!ldr_valid)
      return;

    // A result with no load due must be an atomic at the retirement pointer
    begin
      lsu_op owner;
      bit legal;
      owner = find_age(ldr_age);
      legal = 0;
      if (owner != null)
        legal = owner.kind == KIND_ATOMIC && owner.taken && !owner.done;
      if (has_due && owner == due.op)
        fail($sformatf("%s: result after a flush removed it", owner.describe()));
      else if (!legal)
        fail($sformatf("unexpected result for age %0d (replay %0d cause %0d)", ldr_age, ldr_replay, ldr_cause));
      else begin
        check_atomic_result(owner);
      end
    end
  endfunction

  // Ordering replays and flushes

  function automatic void observe_ord();
    lsu_op owner;
    if (!ord_valid)
      return;
    ord_reports++;
    ord_log_age.push_back(ord_age);
    ord_log_edge.push_back(now);
    if (ord_log_age.size() > 64) begin
      void'(ord_log_age.pop_front());
      void'(ord_log_edge.pop_front());
    end
    count_event(6);
    owner = find_age(ord_age);
    if (owner == null || owner.retired) begin
      if (!retired_ages.exists(ord_age))
        fail($sformatf("ord_ names age %0d, which no access in flight has", ord_age));
      else if (now - retired_age_edge[ord_age] > RETIRED_REPORT_CYCLES)
        fail($sformatf("ord_ names age %0d, retired %0d cycles ago", ord_age, now - retired_age_edge[ord_age]));
      flush_from_oldest();
      return;
    end
    if (!owner.taken && !owner.done && now - owner.replayed_at > 4)
      fail($sformatf("ord_ names %s, which is not in the unit", owner.describe()));
    else begin
      pending_report item;
      item = new();
      item.owner = owner;
      item.age = ord_age;
      item.edge_number = now;
      item.since = owner.taken ? owner.taken_edge : owner.replayed_at - 4;
      // Retired atomics leave the reference soon, so this cause is judged at once
      item.atomic_cause = owner.kind == KIND_LOAD && atomic_explains(owner, item.since);
      reports_to_judge.push_back(item);
      if (owner.kind == KIND_LOAD)
        start_eviction_wait(item);
      check_oldest_reported(owner);
    end
    if (report_active && older_or_same(report_age, ord_age))
      fail($sformatf("ord_ names age %0d after age %0d was reported and before its flush", ord_age, report_age));
    report_active = 1;
    report_age = ord_age;
    owner.flagged = 1;
    owner.flagged_at = now;
    owner.last_flagged_at = now;
    if (!flush_pending || older(ord_age, flush_pending_age)) begin
      if (!flush_pending)
        flush_at = now + flush_delay();
      flush_pending = 1;
      flush_pending_age = ord_age;
    end
  endfunction

  // The core flushes soon after a report, now and then only after some cycles
  function automatic int flush_delay();
    return flush_wait + (chance(20) ? pick(12) : pick(3));
  endfunction

  // A report of an age that has already retired flushes from the retirement pointer instead
  function automatic void flush_from_oldest();
    bit [7:0] oldest;
    bit found;
    found = 0;
    foreach (reference.ops[i])
      if (!reference.ops[i].retired) begin
        oldest = reference.ops[i].age;
        found = 1;
        break;
      end
    if (!found)
      return;
    if (!flush_pending || older(oldest, flush_pending_age)) begin
      if (!flush_pending)
        flush_at = now + flush_delay();
      flush_pending = 1;
      flush_pending_age = oldest;
    end
  endfunction

  // Every report needs an event that the ordering rules admit, within its window. A store is reported no later
  // than the cycle after its edge s+3 and a snoop within 3 cycles of its tag write and so of its response. An
  // eviction shows only through its set's miss request, which may come long after the report.
  localparam int ORD_WINDOW = 3;
  localparam int JUDGE_DELAY = 8;
  localparam int HOLDOFF_SLACK = 12;

  function automatic bit store_explains(lsu_op owner, longint at_edge);
    foreach (store_events[i])
      if (store_events[i].dword == owner.dword && older(store_events[i].age, owner.age) &&
          store_events[i].taken_edge < at_edge && store_events[i].taken_edge >= at_edge - ORD_WINDOW &&
          (owner.kind != KIND_LOAD || (store_events[i].mask & owner.mask) != 0))
        return 1;
    return 0;
  endfunction

  function automatic bit atomic_explains(lsu_op load, longint since);
    foreach (reference.ops[i]) begin
      lsu_op atomic;
      atomic = reference.ops[i];
      if (atomic.kind != KIND_ATOMIC || atomic.dword != load.dword || (atomic.mask & load.mask) == 0 ||
          !older(atomic.age, load.age) || atomic.first_taken_edge < 0)
        continue;
      if (!atomic.done || atomic.done_at >= since)
        return 1;
    end
    // A retired atomic has left the reference, so its result is looked up here
    foreach (atomic_results[i])
      if (atomic_results[i].dword == load.dword && (atomic_results[i].mask & load.mask) != 0 &&
          older(atomic_results[i].age, load.age) && atomic_results[i].taken_edge >= now - ORD_WINDOW)
        return 1;
    return 0;
  endfunction

  function automatic bit snoop_explains(lsu_op load, longint at_edge);
    foreach (snoop_history[i])
      if (snoop_history[i].line == load.line() && snoop_history[i].kind != 0 &&
          snoop_history[i].taken_edge <= at_edge &&
          (!snoop_history[i].responded || snoop_history[i].resp_edge >= at_edge - ORD_WINDOW))
        return 1;
    return 0;
  endfunction

  // Eviction: the set's miss request is first offered in the cycle before the report or later. Until then the
  // channel is never idle for two cycles in a row, counted from two cycles before the report. A cycle is idle
  // when l2_req_valid is low and no invalidating snoop to the set waits for its response, because a request
  // waits for the snoop data of its own line.
  function automatic bit snoop_holds_set(int set, longint at_edge);
    foreach (snoop_history[i])
      if (set_of(snoop_history[i].line) == set && snoop_history[i].kind != 0 && snoop_history[i].taken_edge <= at_edge &&
          (!snoop_history[i].responded || snoop_history[i].resp_edge > at_edge))
        return 1;
    return 0;
  endfunction

  function automatic void follow_eviction(pending_report item, bit valid, int request_set, longint at_edge, bit may_meet);
    if (item.request_met || item.channel_idle)
      return;
    if (may_meet && valid && request_set == item.set) begin
      item.request_met = 1;
      item.request_edge = at_edge;
    end else if (valid || snoop_holds_set(item.set, at_edge))
      item.busy_edge = at_edge;
    else if (item.busy_edge < at_edge - 1) begin
      item.channel_idle = 1;
      item.idle_edge = at_edge;
    end
  endfunction

  function automatic void start_eviction_wait(pending_report item);
    int back;
    item.set = set_of(item.owner.line());
    item.busy_edge = now - 3;
    for (int k = 2; k >= 1; k--) begin
      back = int'((now - k) % 4);
      follow_eviction(item, request_log[back], request_set_log[back], now - k, k == 1);
    end
    eviction_waits.push_back(item);
  endfunction

  function automatic void follow_evictions();
    pending_report open[$];
    foreach (eviction_waits[i]) begin
      follow_eviction(eviction_waits[i], l2_req_valid, set_of(l2_req_addr), now, 1);
      if (!eviction_waits[i].request_met && !eviction_waits[i].channel_idle)
        open.push_back(eviction_waits[i]);
    end
    eviction_waits = open;
    request_log[now % 4] = l2_req_valid;
    request_set_log[now % 4] = set_of(l2_req_addr);
  endfunction

  // A load report that no other cause explains stays open while its set's request can still come
  function automatic void judge_evictions();
    pending_report open[$];
    foreach (evictions_to_judge[i]) begin
      pending_report item;
      item = evictions_to_judge[i];
      if (item.channel_idle)
        fail($sformatf("ord_ at %0d names %s with no admitted cause: l2_req_ idle at %0d and %0d before a request of set %0d",
                       item.edge_number, item.owner.describe(), item.idle_edge - 1, item.idle_edge, item.set));
      else if (!item.request_met)
        open.push_back(item);
      else begin
        eviction_reports++;
        if (item.request_edge > item.edge_number)
          eviction_reports_early++;
      end
    end
    evictions_to_judge = open;
  endfunction

  // A snoop is held off by a lock only once the snoops ahead of it have been answered, so its count starts at
  // the later of its own transfer and the last earlier response
  function automatic bit holdoff_explains(lsu_op atomic, longint at_edge);
    longint limit;
    limit = reg_holdoff[15:0] == 0 ? 1 : longint'(reg_holdoff[15:0]);
    foreach (snoop_history[i])
      if (snoop_history[i].line == atomic.line() && snoop_history[i].taken_edge + limit <= at_edge &&
          (!snoop_history[i].responded || snoop_history[i].resp_edge >= at_edge)) begin
        longint head_edge;
        head_edge = snoop_history[i].taken_edge;
        foreach (snoop_history[j])
          if (snoop_history[j].taken_edge < snoop_history[i].taken_edge && snoop_history[j].responded &&
              snoop_history[j].resp_edge > head_edge)
            head_edge = snoop_history[j].resp_edge;
        if (head_edge + limit + HOLDOFF_SLACK >= at_edge)
          return 1;
      end
    return 0;
  endfunction

  function automatic bit full_queue_explains(lsu_op owner, longint at_edge);
    if (owner.kind == KIND_LOAD)
      return at_edge - lq_full_edge < longint'(reg_full_timeout) + 40;
    return at_edge - sq_full_edge < longint'(reg_full_timeout) + 40;
  endfunction

  function automatic void judge_reports();
    while (reports_to_judge.size() > 0 && reports_to_judge[0].edge_number + JUDGE_DELAY <= now) begin
      pending_report item;
      lsu_op owner;
      longint at_edge;
      bit explained;
      item = reports_to_judge.pop_front();
      owner = item.owner;
      at_edge = item.edge_number;
      explained = store_explains(owner, at_edge) || full_queue_explains(owner, at_edge);
      if (owner.kind == KIND_LOAD)
        explained = explained || item.atomic_cause || snoop_explains(owner, at_edge);
      if (owner.kind == KIND_ATOMIC)
        explained = explained || holdoff_explains(owner, at_edge);
      if (!explained && owner.kind == KIND_LOAD)
        evictions_to_judge.push_back(item);
      else if (!explained)
        fail($sformatf("ord_ at %0d names %s with no admitted cause in its window", at_edge, owner.describe()));
    end
    judge_evictions();
  endfunction

  // The oldest flagged access is reported first: of the loads that one late store flags, the oldest is named
  function automatic void check_oldest_reported(lsu_op owner);
    foreach (obligations[i]) begin
      if (obligations[i].load != owner)
        continue;
      foreach (obligations[k])
        if (obligations[k].store_age == obligations[i].store_age && obligations[k].deadline == obligations[i].deadline &&
            older(obligations[k].load.age, owner.age) && !obligations[k].load.flagged)
          fail($sformatf("ord_ names %s, but store age %0d also flagged the older %s", owner.describe(),
                         obligations[i].store_age, obligations[k].load.describe()));
    end
  endfunction

  // Applies a flush that the DUT samples at the next edge
  function automatic void apply_flush(bit [7:0] age);
    longint at_edge;
    obligation keep[$];
    at_edge = now + 1;
    flush_count++;
    if (report_active && older_or_same(age, report_age))
      report_active = 0;
    last_flush_edge = at_edge;
    last_flush_age = age;
    foreach (reference.ops[i]) begin
      lsu_op op;
      op = reference.ops[i];
      if (op.retired || !older_or_same(age, op.age))
        continue;
      if (op.kind == KIND_LOAD && op.taken)
        foreach (slots[k])
          if (slots[k].op == op && slots[k].due >= at_edge && !slots[k].removed) begin
            slots[k].removed = 1;
            lq_in_use--;
            if (slots[k].taken_edge + 2 <= at_edge && !line_certainly_present(op.line(), at_edge))
              miss_pending[op.line()] = now;
          end
      if (op.kind == KIND_LOAD && op.done)
        lq_in_use--;
      op.restart();
      op.flushes++;
      op.issue_after = now + pick(3);
    end
    foreach (obligations[i])
      if (!older_or_same(age, obligations[i].load.age))
        keep.push_back(obligations[i]);
    obligations = keep;
  endfunction

  function automatic void check_obligations();
    obligation keep[$];
    foreach (obligations[i]) begin
      obligation item;
      item = obligations[i];
      // The flag stays when the load replays and is issued again, so only a report or a flush ends it
      if (item.load.flagged || (flush_pending && older_or_same(flush_pending_age, item.load.age)))
        continue;
      if (item.load.retired) begin
        fail($sformatf("%s retired without the ord_ report that store age %0d owed it", item.load.describe(),
                       item.store_age));
        continue;
      end
      if (now >= item.deadline) begin
        fail($sformatf("%s performed before older store age %0d was taken and was not reported on ord_ within 3 cycles",
                       item.load.describe(), item.store_age));
        continue;
      end
      keep.push_back(item);
    end
    obligations = keep;
  endfunction

  // A store taken at edge s flags every younger performed load that shares a byte with it
  function automatic void late_store_check(lsu_op store, longint at_edge);
    int index;
    index = reference.index_of(store);
    for (int i = index + 1; i < reference.ops.size(); i++) begin
      lsu_op load;
      load = reference.ops[i];
      if (load.kind != KIND_LOAD || load.dword != store.dword || (load.mask & store.mask) == 0)
        continue;
      if (load.retired)
        continue;
      if (load.done || (load.taken && load.taken_edge + 2 <= at_edge)) begin
        obligation item;
        if (!load.done && load.taken_edge + 4 <= at_edge)
          continue;
        item = new();
        item.load = load;
        item.deadline = at_edge + 3;
        item.store_age = store.age;
        obligations.push_back(item);
      end
    end
  endfunction

  // Retirement

  function automatic void retire_load(lsu_op load);
    bit known;
    bit [63:0] expected;
    expected = reference.view(load, -1, known);
    if (!known)
      fail($sformatf("%s retires while an older atomic has no result", load.describe()));
    else if (expected != load.result)
      fail($sformatf("%s retired with %h, but memory order gives %h and no ord_ report came", load.describe(),
                     load.result, expected));
    lq_in_use--;
  endfunction

  function automatic void advance_retirement();
    longint at_edge;
    at_edge = now + 1;
    if (hold_retire_all || core_in_reset || core_walking)
      return;
    if (chance(retire_stall_pct))
      return;
    foreach (reference.ops[i]) begin
      lsu_op op;
      bit ready;
      op = reference.ops[i];
      if (op.retired)
        continue;
      if (op.hold_retire)
        break;
      if (flush_pending && older_or_same(flush_pending_age, op.age))
        break;
      // The pointer may pass a store taken at edge s only from the cycle after edge s+4
      case (op.kind)
        KIND_LOAD: ready = op.done && !op.flagged;
        KIND_STORE: ready = op.taken && at_edge >= op.taken_edge + 5;
        default: ready = op.done && !op.flagged && at_edge >= op.taken_edge + 5;
      endcase
      if (!ready)
        break;
      op.retired = 1;
      op.retired_edge = at_edge;
      retired_ages[op.age] = 1;
      retired_age_edge[op.age] = at_edge;
      if (op.kind == KIND_LOAD)
        retire_load(op);
      else
        stores_retired_total++;
      last_progress = now;
    end
    reference.trim();
  endfunction

  function automatic bit [7:0] pointer_value();
    foreach (reference.ops[i])
      if (!reference.ops[i].retired)
        return reference.ops[i].age;
    return next_age;
  endfunction

  // Core requests

  function automatic bit load_candidate(lsu_op op);
    return op.kind == KIND_LOAD && !op.taken && !op.done && !op.retired && !op.hold_issue && op.issue_after <= now;
  endfunction

  function automatic bit store_candidate(lsu_op op);
    return op.kind != KIND_LOAD && !op.taken && !op.retired && !op.hold_issue && op.issue_after <= now;
  endfunction

  function automatic bit candidate(lsu_op op, bit store_channel);
    return store_channel ? store_candidate(op) : load_candidate(op);
  endfunction

  // The request on a channel stays until it is taken, else the oldest waiting access goes, or now and then a
  // younger one
  function automatic lsu_op choose(bit store_channel);
    lsu_op list[$];
    lsu_op present;
    present = store_channel ? st_present : ld_present;
    if (present != null)
      if (candidate(present, store_channel) && find_age(present.age) == present)
        return present;
    foreach (reference.ops[i])
      if (candidate(reference.ops[i], store_channel)) begin
        list.push_back(reference.ops[i]);
        if (list.size() >= (store_channel ? 3 : 6))
          break;
      end
    if (list.size() == 0)
      return null;
    if (chance(store_channel ? reorder_pct / 2 : reorder_pct))
      return list[pick(list.size())];
    return list[0];
  endfunction

  function automatic void drive_core();
    bit no_load;
    lsu_op load;
    lsu_op store;
    longint at_edge;
    at_edge = now + 1;

    // Flush
    rob_flush_valid = 1'b0;
    if (core_up && flush_pending && now >= flush_at) begin
      rob_flush_valid = 1'b1;
      rob_flush_age = flush_pending_age;
      apply_flush(flush_pending_age);
      flush_pending = 0;
    end else if (core_up && !flush_pending && flush_per_mille > 0 && $urandom_range(999, 0) < flush_per_mille) begin
      lsu_op target;
      target = null;
      foreach (reference.ops[i])
        if (!reference.ops[i].retired && reference.ops[i].taken && chance(30)) begin
          target = reference.ops[i];
          break;
        end
      if (target != null) begin
        rob_flush_valid = 1'b1;
        rob_flush_age = target.age;
        apply_flush(target.age);
      end
    end

    // Retirement pointer
    if (core_up)
      advance_retirement();
    if (pointer_value() != retire_pointer) begin
      retire_pointer = pointer_value();
      retire_pointer_since = at_edge;
    end
    rob_retire_age = retire_pointer;

    // Loads
    load = null;
    if (core_up)
      load = choose(0);
    no_load = load == null;
    if (core_up && no_load && load_stream && stream_pool.size() > 0 && unretired_span() < 64 && lq_in_use < 30) begin
      load = add_load({stream_pool[stream_index % stream_pool.size()], 3'(stream_index % 8), 3'b000}, 8'hFF);
      stream_index++;
    end
    ld_present = load;
    if (load != null) begin
      ld_valid = 1'b1;
      ld_addr = {load.dword, load.age[2:0]};
      ld_age = load.age;
      ld_mask = load.mask;
      if (ld_ready)
        take_load(load, at_edge);
    end else begin
      ld_valid = hold_valids_in_reset && (core_in_reset || core_walking);
      ld_addr = {$urandom(), 4'h0};
      ld_mask = 8'hFF;
    end

    // Stores and atomics
    store = null;
    if (core_up)
      store = choose(1);
    st_present = store;
    if (store != null) begin
      st_valid = 1'b1;
      st_addr = {store.dword, store.age[5:3]};
      st_age = store.age;
      st_mask = store.mask;
      st_data = store.data | (~lane_mask(store.mask) & {8{store.age}});
      st_op = store.op;
      if (st_ready)
        take_store(store, at_edge);
    end else begin
      st_valid = hold_valids_in_reset && (core_in_reset || core_walking);
      st_op = 4'd0;
      st_mask = 8'hFF;
    end
  endfunction

  function automatic void take_load(lsu_op load, longint at_edge);
    load_slot slot;
    if (lq_in_use >= LQ_DEPTH)
      fail($sformatf("load taken with all %0d load-queue entries in use", LQ_DEPTH));
    slot = new();
    slot.op = load;
    slot.taken_edge = at_edge;
    slot.due = at_edge + 4;
    slot.removed = 0;
    slots.push_back(slot);
    load.taken = 1;
    load.taken_edge = at_edge;
    if (load.first_taken_edge < 0)
      load.first_taken_edge = at_edge;
    lq_in_use++;
    line_load_edge[load.line()] = at_edge;
    loads_taken++;
    count_event(0);
    if (reference.line_state(load.line()) == LINE_I)
      set_disturb_edge[set_of(load.line())] = at_edge;
  endfunction

  function automatic void take_store(lsu_op store, longint at_edge);
    int unretired;
    unretired = 0;
    foreach (reference.ops[i])
      if (reference.ops[i].kind != KIND_LOAD && reference.ops[i].taken && !reference.ops[i].retired)
        unretired++;
    if (unretired >= sq_depth)
      fail($sformatf("store taken with %0d unretired stores already in the queue", unretired));
    begin
      store_event item = new(store.age, store.dword, store.mask, at_edge);
      store_events.push_back(item);
    end
    while (store_events.size() > 0 && store_events[0].taken_edge < now - 40)
      void'(store_events.pop_front());
    store.taken = 1;
    store.taken_edge = at_edge;
    if (store.first_taken_edge < 0)
      store.first_taken_edge = at_edge;
    stores_taken++;
    if (reference.line_state(store.line()) != LINE_E && reference.line_state(store.line()) != LINE_M)
      set_disturb_edge[set_of(store.line())] = at_edge;
    set_activity_edge[set_of(store.line())] = at_edge;
    late_store_check(store, at_edge);
  endfunction

  // Readies

  function automatic void check_readies();
    if (!core_up || now < core_up_edge + 2)
      return;
    // ld_ready may drop for short spells, but never for more than 8 cycles with two entries free
    lq_history[now % 4] = lq_in_use;
    if (lq_in_use >= LQ_DEPTH - 1)
      lq_full_edge = now;
    if (!st_ready)
      sq_full_edge = now;
    if (!ld_ready) begin
      int most;
      most = 0;
      foreach (lq_history[i])
        if (lq_history[i] > most)
          most = lq_history[i];
      if (most <= LQ_DEPTH - 2)
        ld_low_cycles++;
      else
        ld_low_cycles = 0;
    end else begin
      ld_low_cycles = 0;
    end
    if (ld_low_cycles > 8) begin
      fail($sformatf("ld_ready low for %0d cycles with %0d load-queue entries in use", ld_low_cycles, lq_in_use));
      ld_low_cycles = 0;
    end
    if (!snp_req_ready && snoop_out.size() <= 1 && now - last_snoop_edge > 2 && core_up)
      fail($sformatf("snp_req_ready low with %0d snoops in the unit", snoop_out.size()));
  endfunction

  // L2 model: requests, fills, writebacks

  function automatic void l2_take_request(longint at_edge);
    miss_record record;
    bit [29:0] line;
    expect_request keep[$];
    line = l2_req_addr;
    count_event(7);
    if (misses[l2_req_id] != null)
      fail($sformatf("miss request id %0d reused while its fill is outstanding", l2_req_id));
    foreach (misses[i])
      if (misses[i] != null)
        if (misses[i].line == line)
          fail($sformatf("second miss request for line %h", line));
    if (reference.known_dirty(line) && !snoop_pending_for(line))
      fail($sformatf("request for line %h, which was granted M and never written back", line));
    if (l2_req_excl && !store_possible_in_line(line))
      fail($sformatf("exclusive request for line %h with no store or atomic to it", line));
    if (!l2_req_excl && !(line_load_edge.exists(line) && line_load_edge[line] >= now - 400))
      fail($sformatf("shared request for line %h with no load to it", line));
    if (reference.has_absorbed(line) && !snoop_pending_for(line))
      fail($sformatf("request for line %h while drained stores to it were never written back", line));
    record = new();
    record.line = line;
    record.id = l2_req_id;
    record.excl = l2_req_excl;
    record.taken_edge = at_edge;
    record.ready_at = now + fill_latency_min + pick(fill_latency_max - fill_latency_min + 1);
    if (fill_latency_override.exists(line))
      record.ready_at = now + fill_latency_override[line];
    record.grant = 0;
    misses[l2_req_id] = record;
    line_request_edge[line] = at_edge;
    miss_pending[line] = now;
    set_disturb_edge[set_of(line)] = at_edge;
    set_activity_edge[set_of(line)] = at_edge;
    foreach (expected_requests[i])
      if (expected_requests[i].line != line)
        keep.push_back(expected_requests[i]);
    expected_requests = keep;
  endfunction

  function automatic int choose_grant(miss_record record);
    int grant;
    if (grant_override.exists(record.line))
      return grant_override[record.line];
    if (record.excl)
      grant = chance(30) ? 3 : 2;
    else if (other_copy.exists(record.line) && other_copy[record.line] != 0)
      grant = 1;
    else
      grant = chance(60) ? 2 : 1;
    return grant;
  endfunction

  function automatic miss_record next_fill();
    miss_record ready_list[$];
    foreach (misses[i])
      if (misses[i] != null)
        if (misses[i].ready_at <= now && !other_write_at.exists(misses[i].line) && !snoop_pending_for(misses[i].line))
          ready_list.push_back(misses[i]);
    if (ready_list.size() == 0)
      return null;
    return ready_list[pick(ready_list.size())];
  endfunction

  function automatic void drive_fill();
    bit idle;
    l2_fill_valid = 1'b0;
    if (core_in_reset || core_walking)
      return;
    idle = fill_current == null;
    if (idle) begin
      fill_current = next_fill();
      if (fill_current != null) begin
        fill_current.grant = choose_grant(fill_current);
        fill_beat = 0;
      end
    end
    if (fill_current == null)
      return;
    if (fill_gap && chance(fill_ready_gap_pct)) begin
      fill_gap = 0;
      return;
    end
    l2_fill_valid = 1'b1;
    l2_fill_id = 2'(fill_current.id);
    l2_fill_beat = 2'(fill_beat);
    l2_fill_data = reference.memory_row(fill_current.line, fill_beat);
    l2_fill_state = 2'(fill_current.grant);
    if (l2_fill_ready) begin
      last_fill_beat_edge = now + 1;
      set_activity_edge[set_of(fill_current.line)] = now + 1;
      fill_gap = 1;
      if (fill_beat == 3) begin
        bit [29:0] line;
        line = fill_current.line;
        reference.set_line(line, line_state_t'(fill_current.grant), fill_current.grant == 3);
        line_fill_edge[line] = now + 1;
        line_change_edge[line] = now + 1;
        miss_pending.delete(line);
        fill_done_edges.push_back(now + 1);
        if (fill_done_edges.size() > 4)
          void'(fill_done_edges.pop_front());
        if (fill_current.grant >= 2)
          other_copy[line] = 0;
        else if (other_copy.exists(line) && other_copy[line] == 2)
          other_copy[line] = 1;
        misses[fill_current.id] = null;
        fill_current = null;
      end else begin
        fill_beat++;
      end
    end
  endfunction

  function automatic void accept_written_line(bit [29:0] line, bit snoop);
    int count;
    int certain;
    int limit;
    limit = reference.retired_pending(line);
    count = reference.match_line(line, wb_rows, limit, certain);
    if (count < 0) begin
      if (reference.match_line(line, wb_rows, 1000, certain) >= 0)
        fail($sformatf("%s data of line %h holds a store that has not retired", snoop ? "snoop" : "victim", line));
      else
        fail($sformatf("%s data of line %h matches no order of its stores", snoop ? "snoop" : "victim", line));
      count = 0;
      certain = 0;
    end
    stores_visible_total += count;
    reference.accept_line(line, wb_rows, count, certain);
  endfunction

  function automatic void take_writeback_beat();
    bit [29:0] line;
    line = l2_wb_addr;
    last_wb_edge = now + 1;
    set_activity_edge[set_of(line)] = now + 1;
    set_disturb_edge[set_of(line)] = now + 1;
    if (int'(l2_wb_beat) != wb_beat_next)
      fail($sformatf("writeback beat %0d where beat %0d was due", l2_wb_beat, wb_beat_next));
    if (wb_beat_next != 0 && (line != wb_line || l2_wb_snoop != wb_snoop_flag))
      fail("writeback beats of two lines interleave");
    if (wb_beat_next == 0) begin
      wb_line = line;
      wb_snoop_flag = l2_wb_snoop;
    end
    wb_rows[int'(l2_wb_beat)] = l2_wb_data;
    wb_beat_next = (wb_beat_next + 1) % 4;
    if (wb_beat_next != 0)
      return;

    if (!wb_snoop_flag) begin
      line_state_t state;
      state = reference.line_state(line);
      if (state != LINE_E && state != LINE_M)
        fail($sformatf("dirty victim writeback of line %h, which the L2 never granted E or M", line));
      accept_written_line(line, 0);
      reference.set_line(line, LINE_I, 0);
      line_change_edge[line] = now + 1;
    end else begin
      snoop_record owner;
      owner = null;
      foreach (snoop_out[i])
        if (snoop_out[i].line == line && !snoop_out[i].data_seen) begin
          owner = snoop_out[i];
          break;
        end
      if (owner == null)
        fail($sformatf("snoop data for line %h, which no waiting snoop asked for", line));
      else begin
        line_state_t state;
        owner.data_seen = 1;
        state = reference.line_state(line);
        if (state != LINE_E && state != LINE_M)
          fail($sformatf("snoop data for line %h, which the L2 never granted E or M", line));
        accept_written_line(line, 1);
      end
    end
  endfunction

  // L2 model: snoops as another core

  function automatic bit snoop_waiting();
    if (snoop_queue.size() > 0)
      return 1;
    return snoop_present != null;
  endfunction

  function automatic bit filling(bit [29:0] line);
    if (fill_current == null)
      return 0;
    return fill_current.line == line;
  endfunction

  function automatic bit snoop_allowed(bit [29:0] line);
    if (line_requested(line) || other_write_at.exists(line))
      return 0;
    if (filling(line))
      return 0;
    foreach (snoop_out[i])
      if (snoop_out[i].line == line)
        return 0;
    foreach (snoop_queue[i])
      if (snoop_queue[i].line == line)
        return 0;
    if (snoop_present != null)
      if (snoop_present.line == line)
        return 0;
    return 1;
  endfunction

  function automatic void queue_snoop(bit [29:0] line, int kind);
    snoop_record record;
    record = new();
    record.line = line;
    record.kind = kind;
    record.data_seen = 0;
    record.responded = 0;
    snoop_queue.push_back(record);
  endfunction

  function automatic void generate_snoops();
    bit [29:0] line;
    if (!snoop_generator || core_in_reset || core_walking || !chance(snoop_pct))
      return;
    if (snoop_queue.size() > 2)
      return;
    if (snoop_pool.size() > 0 && chance(40))
      line = snoop_pool[pick(snoop_pool.size())];
    else
      line = random_line();
    if (snoop_allowed(line))
      queue_snoop(line, chance(50) ? 1 : (chance(80) ? 0 : 2 + pick(2)));
  endfunction

  function automatic void drive_snoop();
    snp_req_valid = 1'b0;
    if (core_in_reset || core_walking) begin
      snp_req_valid = hold_valids_in_reset;
      return;
    end
    if (snoop_present == null)
      if (snoop_queue.size() > 0)
        if ((snoop_queue[0].forced || !line_requested(snoop_queue[0].line)) && !filling(snoop_queue[0].line))
          snoop_present = snoop_queue.pop_front();
    if (snoop_present == null)
      return;
    snp_req_valid = 1'b1;
    snp_req_addr = snoop_present.line;
    snp_req_type = 2'(snoop_present.kind);
    if (snp_req_ready) begin
      snoop_present.taken_edge = now + 1;
      snoop_present.state_at_take = reference.line_state(snoop_present.line);
      snoop_present.present_at_take = line_certainly_present(snoop_present.line, now + 1);
      snoop_out.push_back(snoop_present);
      snoop_history.push_back(snoop_present);
      while (snoop_history.size() > 64)
        void'(snoop_history.pop_front());
      if (snoop_present.kind != 0)
        line_snoop_edge[snoop_present.line] = now + 1;
      last_snoop_edge = now + 1;
      set_activity_edge[set_of(snoop_present.line)] = now + 1;
      count_event(4);
      snoops_taken++;
      snoop_present = null;
    end
  endfunction

  function automatic void take_snoop_response();
    snoop_record record;
    line_state_t state;
    bit hit;
    bit dirty;
    bit [29:0] line;
    hit = snp_resp_hit;
    dirty = snp_resp_dirty;
    if (snoop_out.size() == 0) begin
      fail("snoop response with no snoop outstanding");
      return;
    end
    record = snoop_out.pop_front();
    line = record.line;
    note($sformatf("response belongs to snoop of line %h taken at %0d", line, record.taken_edge));
    state = reference.line_state(line);
    record.responded = 1;
    record.resp_edge = now + 1;
    record.resp_hit = hit;
    record.resp_dirty = dirty;
    if (record.kind != 0)
      line_snoop_edge[line] = now + 1;
    last_snoop_edge = now + 1;
    set_activity_edge[set_of(line)] = now + 1;
    if (hit)
      count_event(5);
    if (state == LINE_I && (hit || dirty))
      fail($sformatf("snoop of line %h answered hit %0d dirty %0d, but the cache cannot hold it", line, hit, dirty));
    if (!hit && dirty)
      fail($sformatf("snoop of line %h answered dirty without hit", line));
    if (dirty != record.data_seen)
      fail($sformatf("snoop of line %h answered dirty %0d after %0d data beats", line, dirty, record.data_seen ? 4 : 0));
    if (state == LINE_S && dirty)
      fail($sformatf("snoop of line %h in S answered dirty", line));
    if (reference.known_dirty(line) && !dirty)
      fail($sformatf("snoop of line %h granted M answered clean: its data is lost", line));
    if (reference.has_absorbed(line) && !dirty)
      fail($sformatf("snoop of line %h answered clean although drained stores to it were never written back", line));
    if (record.present_at_take && line_certainly_present(line, now) && !hit)
      fail($sformatf("snoop of line %h missed, but the line is held", line));
    if (record.expect_set && (hit != record.expect_hit || dirty != record.expect_dirty))
      fail($sformatf("snoop of line %h type %0d taken at %0d answered hit %0d dirty %0d, the case expects %0d %0d", line,
                     record.kind, record.taken_edge, hit, dirty, record.expect_hit, record.expect_dirty));

    if (record.kind == 0) begin
      if (hit || state != LINE_I)
        reference.set_line(line, hit ? LINE_S : LINE_I, 0);
      if (!hit)
        reference.set_line(line, LINE_I, 0);
      other_copy[line] = 1;
    end else begin
      reference.set_line(line, LINE_I, 0);
      other_copy[line] = 2;
      other_write_at[line] = now + OTHER_WRITE_DELAY;
    end
    line_change_edge[line] = now + 1;
  endfunction

  function automatic void apply_other_writes();
    bit [29:0] done_lines[$];
    foreach (other_write_at[line])
      if (other_write_at[line] <= now)
        done_lines.push_back(line);
    foreach (done_lines[i]) begin
      bit [29:0] line;
      line = done_lines[i];
      other_write_at.delete(line);
      if (reference.has_absorbed(line))
        continue;
      reference.write_memory({line, 3'(pick(8))}, {$urandom(), $urandom()}, 8'($urandom_range(255, 1)));
      line_change_edge[line] = now;
    end
  endfunction

  function automatic void check_expected_requests();
    expect_request keep[$];
    foreach (expected_requests[i]) begin
      expect_request item;
      item = expected_requests[i];
      if (line_requested(item.line) || (line_fill_edge.exists(item.line) && line_fill_edge[item.line] >= item.from_edge))
        continue;
      if (now > item.deadline) begin
        fail($sformatf("load miss on line %h made no miss request", item.line));
        continue;
      end
      keep.push_back(item);
    end
    expected_requests = keep;
  endfunction

  // Configuration port

  function automatic bit [31:0] cfg_output_word();
    return {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_bresp, cfg_rresp, 1'b0,
            cfg_rdata[22:0]} ^ {9'd0, cfg_rdata[31:23], 14'd0};
  endfunction

  function automatic bit [31:0] register_value(bit [11:0] address, output bit is_counter, output int counter);
    is_counter = 0;
    counter = 0;
    case ({address[11:2], 2'b00})
      12'h000: return reg_ctrl;
      12'h004: return reg_holdoff;
      12'h008: return reg_full_timeout;
      12'h00C: return reg_fill_hold;
      12'h010: return reg_parity_log;
      12'h014: return 32'h4C53_0001;
      default: begin
        if (address >= 12'h100 && address <= 12'h11F) begin
          is_counter = 1;
          counter = int'(address[4:2]);
        end
        return 32'd0;
      end
    endcase
  endfunction

  function automatic bit [31:0] merge_strobes(bit [31:0] old, bit [31:0] data, bit [3:0] strobes, bit [31:0] keep_bits);
    bit [31:0] result;
    result = old;
    for (int i = 0; i < 4; i++)
      if (strobes[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result & keep_bits;
  endfunction

  function automatic void config_write_effect(axi_txn txn);
    bit [11:0] address;
    address = {txn.addr[11:2], 2'b00};
    if (txn.strb == 0)
      return;
    case (address)
      12'h000: begin
        ctrl_previous = reg_ctrl;
        ctrl_change_lo = txn.addr_edge;
        ctrl_change_hi = now + 1;
        reg_ctrl = merge_strobes(reg_ctrl, txn.data, txn.strb, 32'h3);
      end
      12'h004: reg_holdoff = merge_strobes(reg_holdoff, txn.data, txn.strb, 32'hFFFF);
      12'h008: reg_full_timeout = merge_strobes(reg_full_timeout, txn.data, txn.strb, 32'hFFFF);
      12'h00C: reg_fill_hold = merge_strobes(reg_fill_hold, txn.data, txn.strb, 32'hFF);
      12'h010: begin
        if (txn.strb[3] && txn.data[31])
          reg_parity_log = 0;
      end
      default: begin
        if (address >= 12'h100 && address <= 12'h11C) begin
          int k;
          k = int'(address[4:2]);
          counter_clear_lo[k] = txn.addr_edge - 2;
          counter_clear_hi[k] = now + 1;
          counter_base_lo[k] = counter_at(k, txn.addr_edge - 2);
          counter_base_hi[k] = counter_total[k];
        end
      end
    endcase
  endfunction

  function automatic void check_read(axi_txn txn, bit [31:0] value);
    bit is_counter;
    int counter;
    bit [31:0] expected;
    if (cfg_rresp != 0)
      fail($sformatf("read of %h answered rresp %0d", txn.addr, cfg_rresp));
    expected = register_value(txn.addr, is_counter, counter);
    if (!is_counter) begin
      if (value != expected && !(txn.addr[11:2] == 0 && now <= ctrl_change_hi + 4 && value == ctrl_previous))
        fail($sformatf("read of %h gave %h, expected %h", txn.addr, value, expected));
    end else if (core_in_reset || (core_fall_edge <= now && core_fall_edge >= txn.addr_edge - 4)) begin
      if (core_in_reset && now > core_fall_edge + 4 && txn.addr_edge > core_fall_edge + 4 && value != 0)
        fail($sformatf("counter %0d read %0d during a core reset", counter, value));
    end else if (counter == 3) begin
      if (longint'(value) > stores_retired_total - counter_base_lo[3] + 2)
        fail($sformatf("stores drained counter %0d exceeds the %0d stores retired", value,
                       stores_retired_total - counter_base_lo[3]));
    end else begin
      longint low;
      longint high;
      // Any value from two edges before the read address is taken up to the data edge is accepted, and a
      // counter shows an event from the edge after it
      low = counter_at(counter, txn.addr_edge - 2) - counter_base_hi[counter];
      high = counter_at(counter, txn.data_edge) - counter_base_lo[counter];
      if (low < 0)
        low = 0;
      if (txn.check && (longint'(value) < low || longint'(value) > high))
        fail($sformatf("counter %0d read %0d, the ports show %0d to %0d", counter, value, low, high));
    end
    if (txn.check && txn.expect_value != value && txn.expect_value != 32'hFFFF_FFFF)
      fail($sformatf("read of %h gave %h, the test expects %h", txn.addr, value, txn.expect_value));
  endfunction

  // Runs at the falling clk edge after every control clock edge: what the slave offers now is taken at the
  // next control edge if the bench is ready, and what the bench drives now is taken there if the slave is
  function automatic void axi_step();
    bit [31:0] word;
    word = cfg_output_word();
    if (!ctrl_edge_now && word != cfg_outputs_last && outputs_checked)
      fail("a configuration port output changed between control clock edges");
    cfg_outputs_last = word;
    if (!ctrl_edge_now)
      return;

    if (ctrl_in_reset) begin
      ctrl_edges_since_fall++;
      if (ctrl_edges_since_fall >= 3 && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
        fail("configuration port ready or valid high during its reset");
      cfg_awvalid = hold_valids_in_reset;
      cfg_wvalid = hold_valids_in_reset;
      cfg_arvalid = hold_valids_in_reset;
      cfg_bready = 1'b0;
      cfg_rready = 1'b0;
      return;
    end

    // Write response
    cfg_bready = chance(70);
    if (cfg_bvalid) begin
      bit complete;
      complete = 0;
      if (axi_write != null)
        complete = axi_write.addr_done && axi_write.data_done;
      if (!complete) begin
        fail("write response without a write");
      end else begin
        if (cfg_bresp != 0)
          fail($sformatf("write of %h answered bresp %0d", axi_write.addr, cfg_bresp));
        if (!axi_write.effect_done) begin
          config_write_effect(axi_write);
          axi_write.effect_done = 1;
        end
        if (cfg_bready) begin
          axi_write.done = 1;
          axi_write.end_edge = now + 2;
          axi_write = null;
        end
      end
    end

    // Read data
    cfg_rready = chance(70);
    if (cfg_rvalid) begin
      bit asked;
      asked = 0;
      if (axi_read != null)
        asked = axi_read.addr_done;
      if (!asked) begin
        fail("read data without a read");
      end else begin
        if (axi_read.data_shown && cfg_rdata != axi_read.rdata)
          fail("read data changed before it was taken");
        if (!axi_read.data_shown)
          axi_read.data_edge = now;
        axi_read.data_shown = 1;
        axi_read.rdata = cfg_rdata;
        if (cfg_rready) begin
          axi_read.done = 1;
          axi_read.end_edge = now + 2;
          check_read(axi_read, cfg_rdata);
          axi_read = null;
        end
      end
    end

    // Write address and data, in the order the transaction asks for
    if (axi_write == null) begin
      foreach (axi_queue[i])
        if (axi_queue[i].write) begin
          axi_write = axi_queue[i];
          axi_queue.delete(i);
          axi_write.start_edge = now;
          break;
        end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    if (axi_write != null) begin
      bit address_turn;
      bit data_turn;
      address_turn = !axi_write.addr_done && (axi_write.order != 2 || axi_write.data_done);
      data_turn = !axi_write.data_done && (axi_write.order != 1 || axi_write.addr_done);
      if (address_turn) begin
        cfg_awvalid = 1'b1;
        cfg_awaddr = axi_write.addr;
        if (cfg_awready) begin
          axi_write.addr_done = 1;
          if (axi_write.addr_edge == 0)
            axi_write.addr_edge = now + 2;
        end
      end
      if (data_turn) begin
        cfg_wvalid = 1'b1;
        cfg_wdata = axi_write.data;
        cfg_wstrb = axi_write.strb;
        if (cfg_wready) begin
          axi_write.data_done = 1;
          if (axi_write.addr_edge == 0)
            axi_write.addr_edge = now + 2;
        end
      end
    end

    // Read address
    if (axi_read == null) begin
      foreach (axi_queue[i])
        if (!axi_queue[i].write) begin
          axi_read = axi_queue[i];
          axi_queue.delete(i);
          axi_read.start_edge = now;
          break;
        end
    end
    cfg_arvalid = 1'b0;
    if (axi_read != null)
      if (!axi_read.addr_done) begin
      cfg_arvalid = 1'b1;
      cfg_araddr = axi_read.addr;
      if (cfg_arready)
        axi_read.addr_edge = now + 2;
      if (cfg_arready)
        axi_read.addr_done = 1;
    end
  endfunction

  // Resets

  function automatic void reset_core_models();
    reports_to_judge.delete();
    eviction_waits.delete();
    evictions_to_judge.delete();
    foreach (request_log[i])
      request_log[i] = 0;
    reference.reset_core();
    slots.delete();
    obligations.delete();
    ld_present = null;
    st_present = null;
    flush_pending = 0;
    lq_in_use = 0;
    retire_pointer = next_age;
    foreach (misses[i])
      misses[i] = null;
    fill_current = null;
    fill_gap = 0;
    wb_beat_next = 0;
    snoop_queue.delete();
    snoop_out.delete();
    snoop_present = null;
    expected_requests.delete();
    other_write_at.delete();
    report_active = 0;
    store_events.delete();
    line_fill_edge.delete();
    line_change_edge.delete();
    miss_pending.delete();
    for (int k = 0; k < 8; k++) begin
      counter_total[k] = 0;
      for (int c = 0; c < 1024; c++)
        counter_history[k][c] = 0;
      counter_base_lo[k] = 0;
      counter_base_hi[k] = 0;
    end
    stores_retired_total = 0;
    stores_visible_total = 0;
  endfunction

  function automatic void reset_step();
    // Core domain pin
    if (core_reset_left > 0) begin
      if (rst_n) begin
        core_in_reset = 1;
        core_up = 0;
        core_walking = 0;
        core_fall_edge = now + 1;
        reset_core_models();
      end
      rst_n = 1'b0;
      core_reset_left--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      core_rise_edge = now + 1;
      core_walking = 1;
      core_in_reset = 0;
    end

    // Control domain pin
    if (ctrl_reset_left > 0) begin
      if (ctrl_rst_n) begin
        ctrl_in_reset = 1;
        ctrl_up = 0;
        ctrl_fall_edge = now + 1;
        ctrl_edges_since_fall = 0;
        axi_write = null;
        axi_read = null;
        axi_queue.delete();
        reset_config_model();
      end
      ctrl_rst_n = 1'b0;
      ctrl_reset_left--;
    end else if (!ctrl_rst_n) begin
      ctrl_rst_n = 1'b1;
    end
  endfunction

  function automatic void check_reset_outputs();
    bit in_reset_window;
    in_reset_window = (core_in_reset && now >= core_fall_edge + 2) || core_walking;
    if (in_reset_window) begin
      if (ld_ready || st_ready || snp_req_ready || l2_fill_ready)
        if (core_in_reset || now < core_rise_edge + WALK_MIN - 1)
          fail($sformatf("ready high during core reset or tag walk (ld %0d st %0d snp %0d fill %0d)", ld_ready, st_ready,
                         snp_req_ready, l2_fill_ready));
      if (ldr_valid || ord_valid || l2_req_valid || l2_wb_valid || snp_resp_valid)
        fail("valid output high during core reset or tag walk");
    end
    if (core_walking && (ld_ready || st_ready || snp_req_ready || l2_fill_ready)) begin
      longint delay;
      delay = now - core_rise_edge + 1;
      if (!(ld_ready && st_ready && snp_req_ready && l2_fill_ready) && delay > WALK_MAX + 1)
        fail("readies do not rise together after the tag walk");
      if (delay < WALK_MIN || delay > WALK_MAX + 1)
        fail($sformatf("readies rose %0d cycles after rst_n, outside %0d to %0d", delay, WALK_MIN, WALK_MAX));
      if (ld_ready && st_ready && snp_req_ready && l2_fill_ready || delay > WALK_MAX + 1) begin
        core_walking = 0;
        core_up = 1;
        core_up_edge = now;
        last_progress = now;
      end
    end
    if (core_walking && now - core_rise_edge > WALK_MAX + 2)
      fail("readies still low after the tag walk");
    if (ctrl_in_reset && ctrl_rst_n && (cfg_awready || cfg_arready || cfg_wready)) begin
      ctrl_in_reset = 0;
      ctrl_up = 1;
      ctrl_up_edge = now;
    end
    if (!outputs_checked && now > core_fall_edge + 3 && !core_in_reset)
      outputs_checked = 1;
    if (outputs_checked && ($isunknown({ld_ready, st_ready, ldr_valid, ldr_age, ldr_data, ldr_replay, ldr_cause,
                                        ord_valid, ord_age, l2_req_valid, l2_req_addr, l2_req_id, l2_req_excl,
                                        l2_fill_ready, l2_wb_valid, l2_wb_addr, l2_wb_beat, l2_wb_data, l2_wb_snoop,
                                        snp_req_ready, snp_resp_valid, snp_resp_hit, snp_resp_dirty}) ||
                            (ctrl_up && $isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready,
                                                    cfg_rvalid, cfg_rdata, cfg_rresp}))))
      fail($sformatf("an output is unknown after reset: ldr %b %b %h %h %b ord %b %h l2 %b %h %b %b wb %b %h %b snp %b %b %b cfg %b %b %b %b %b %h",
                     ld_ready, ldr_valid, ldr_age, ldr_data, ldr_cause, ord_valid, ord_age, l2_req_valid, l2_req_addr,
                     l2_fill_ready, l2_req_excl, l2_wb_valid, l2_wb_data, l2_wb_snoop, snp_req_ready, snp_resp_valid,
                     snp_resp_hit, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_rdata));
  endfunction

  // One cycle: observe the last edge, check it, drive the next

  function automatic void step();

    // Control clock phase: a pulse at edge n+1 follows a high phase before edge n
    ctrl_edge_now = phase_history[0];
    phase_history[0] = phase_drive;
    phase_drive = ~phase_drive;
    ctrl_clk_phase = phase_drive;
    record_counters();
    check_reset_outputs();

    if (core_up) begin
      observe_results();
      observe_ord();
      check_obligations();
      check_expected_requests();
      apply_other_writes();
      if (l2_req_valid)
        set_disturb_edge[set_of(l2_req_addr)] = now;
      follow_evictions();
      judge_reports();
      check_readies();
      if (now - last_progress > 3000 && reference.ops.size() > 0)
        fail_progress();
    end

    axi_step();

    reset_step();
    generate_program();
    generate_snoops();
    if (core_up) begin
      drive_core();
      drive_fill();
      drive_snoop();
      l2_req_ready = chance(req_ready_pct);
      l2_wb_ready = chance(wb_ready_pct);
      snp_resp_ready = chance(resp_ready_pct);
      if (l2_wb_valid && l2_wb_ready)
        take_writeback_beat();
      if (snp_resp_valid && snp_resp_ready)
        take_snoop_response();
      if (l2_req_valid && l2_req_ready)
        l2_take_request(now + 1);
      busy_history[now % 8] = busy_miss_entries();
    end else begin
      ld_valid = hold_valids_in_reset && !rst_n || hold_valids_in_reset && core_walking;
      st_valid = ld_valid;
      rob_flush_valid = hold_valids_in_reset && core_walking && chance(30);
      rob_flush_age = 8'($urandom());
      rob_retire_age = hold_valids_in_reset && core_walking ? 8'($urandom()) : retire_pointer;
      l2_fill_valid = hold_valids_in_reset && core_walking;
      drive_snoop();
      l2_req_ready = 1'b0;
      l2_wb_ready = 1'b0;
      snp_resp_ready = 1'b0;
    end
    trace_ports();
  endfunction

  function automatic void show_outstanding();
    foreach (misses[i])
      if (misses[i] != null)
        $display("  miss id %0d line %h excl %0d taken %0d", i, misses[i].line, misses[i].excl, misses[i].taken_edge);
    foreach (snoop_out[i])
      $display("  snoop line %h type %0d taken %0d", snoop_out[i].line, snoop_out[i].kind, snoop_out[i].taken_edge);
    if (snoop_present != null)
      $display("  snoop waiting for ready: line %h", snoop_present.line);
    $display("  queued snoops %0d, l2_req_valid %0d, flush pending %0d, last writeback %0d, busy %0d", snoop_queue.size(),
             l2_req_valid, flush_pending, last_wb_edge, busy_miss_entries());
  endfunction

  function automatic void fail_progress();
    lsu_op first;
    first = null;
    foreach (reference.ops[i])
      if (!reference.ops[i].retired) begin
        first = reference.ops[i];
        break;
      end
    if (first != null)
      fail($sformatf("no progress for 3000 cycles, oldest %s taken %0d done %0d replays %0d cause %0d", first.describe(),
                     first.taken, first.done, first.replays, first.last_cause));
    else
      fail("no progress for 3000 cycles");
    show_outstanding();
    last_progress = now;
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      step();
      -> cycle_done;
    end
  end

  // Test helpers

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic core_reset(int length);
    core_reset_left = length;
    cycles(1);
    wait_up();
  endtask

  task automatic wait_up();
    int guard;
    guard = 0;
    while (!core_up && guard < 400) begin
      cycles(1);
      guard++;
    end
    if (!core_up)
      fail("the unit did not come out of reset");
  endtask

  task automatic wait_ctrl_up();
    int guard;
    guard = 0;
    while (ctrl_in_reset && guard < 100) begin
      cycles(1);
      guard++;
    end
    if (ctrl_in_reset)
      fail("the configuration port did not come out of reset");
  endtask

  task automatic wait_for(lsu_op op, string what, int limit);
    int guard;
    guard = 0;
    while (guard < limit) begin
      if (what == "taken" && op.taken)
        return;
      if (what == "done" && op.done)
        return;
      if (what == "retired" && op.retired)
        return;
      cycles(1);
      guard++;
    end
    fail($sformatf("%s not %s within %0d cycles", op.describe(), what, limit));
  endtask

  task automatic wait_quiet(int limit);
    int guard;
    guard = 0;
    while (guard < limit) begin
      bit busy;
      busy = 0;
      foreach (reference.ops[i])
        if (!reference.ops[i].retired)
          busy = 1;
      if (snoop_present != null)
        busy = 1;
      if (fill_current != null)
        busy = 1;
      if (!busy && snoop_queue.size() == 0 && snoop_out.size() == 0 && busy_miss_entries() == 0 && !flush_pending)
        return;
      cycles(1);
      guard++;
    end
    fail($sformatf("traffic did not finish within %0d cycles (%0d accesses left)", limit, reference.ops.size()));
    show_outstanding();
  endtask

  task automatic axi(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobes, bit check,
                     bit [31:0] expect_value, output bit [31:0] result);
    axi_txn txn;
    int guard;
    txn = new();
    txn.write = write;
    txn.addr = address;
    txn.data = data;
    txn.strb = strobes;
    txn.order = pick(3);
    txn.check = check;
    txn.expect_value = expect_value;
    txn.addr_edge = 0;
    axi_queue.push_back(txn);
    guard = 0;
    while (!txn.done && guard < 200) begin
      cycles(1);
      guard++;
      if (ctrl_in_reset)
        break;
    end
    if (!txn.done && !ctrl_in_reset)
      fail($sformatf("configuration %s of %h did not finish", write ? "write" : "read", address));
    result = txn.rdata;
  endtask

  task automatic cfg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    axi(1, address, data, 4'hF, 1, 32'hFFFF_FFFF, unused);
    cycles(4);
  endtask

  // A write with the given strobes, then a read that expects the merged value
  task automatic cfg_strobed(bit [11:0] address, bit [31:0] data, bit [3:0] strobes, bit [31:0] expected);
    bit [31:0] unused;
    axi(1, address, data, strobes, 1, 0, unused);
    cycles(4);
    cfg_expect(address, expected);
  endtask

  task automatic cfg_read(bit [11:0] address, output bit [31:0] value);
    axi(0, address, 0, 0, 1, 32'hFFFF_FFFF, value);
  endtask

  task automatic cfg_expect(bit [11:0] address, bit [31:0] value);
    bit [31:0] result;
    axi(0, address, 0, 0, 1, value, result);
  endtask

  // Makes a line present by loading it until the load hits
  task automatic warm(bit [29:0] line, int grant);
    lsu_op load;
    int tries;
    if (grant > 0)
      grant_override[line] = grant;
    tries = 0;
    do begin
      load = add_load({line, 6'd0}, 8'hFF);
      wait_for(load, "retired", 400);
      tries++;
    end while (load.replays > 0 && tries < 4);
    grant_override.delete(line);
  endtask

  // Snoops go on while the program drains. A snoop held off by an atomic's lock can stand ahead of a snoop to the
  // line that an older retired store waits for, and the L2 holds that fill behind its snoop, so the tail may wait
  // through a few hold-off limits.
  task automatic run_traffic(int count);
    generate_ops = 1;
    cycles(count);
    generate_ops = 0;
    wait_quiet(6000);
  endtask

  // Polls the stores-drained counter until it has counted every retired store, so that the snoops of the
  // sweep do not take lines from stores still waiting to drain
  task automatic wait_drained();
    bit [31:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      if (counter_base_lo[3] != counter_base_hi[3])
        return;
      cfg_read(12'h10C, value);
      if (longint'(value) >= stores_retired_total - counter_base_lo[3])
        return;
      cycles(50);
    end
  endtask

  // Writes back every line the cache may hold and checks that each store reached memory
  task automatic sweep();
    bit [29:0] lines[$];
    int rounds;
    wait_drained();
    for (rounds = 0; rounds < 4; rounds++) begin
      bit pending;
      cycles(60);
      lines.delete();
      foreach (reference.state[line])
        if (reference.state[line] != LINE_I)
          lines.push_back(line);
      foreach (lines[i])
        if (snoop_allowed(lines[i]))
          queue_snoop(lines[i], 1);
      wait_quiet(3000);
      cycles(20);
      pending = reference.retired_stores.size() > 0;
      foreach (reference.absorbed_mask[d])
        pending = 1;
      if (!pending)
        return;
    end
    foreach (reference.retired_stores[i])
      fail($sformatf("%s retired but never reached memory", reference.retired_stores[i].describe()));
  endtask

  // Tests

  function automatic void setup_pool(int sets, int tags, int first_set);
    pool.delete();
    for (int s = 0; s < sets; s++)
      for (int t = 0; t < tags; t++)
        pool.push_back(make_line(16 + t, first_set + s));
    snoop_pool.delete();
    for (int s = 0; s < 8; s++)
      snoop_pool.push_back(make_line(200 + s, 40 + s));
  endfunction

  // Directed cases

  function automatic bit [35:0] dword_address(bit [29:0] line, int dword);
    return {line, 3'(dword), 3'b000};
  endfunction

  task automatic quiet_profile();
    generate_ops = 0;
    snoop_generator = 0;
    load_stream = 0;
    reorder_pct = 0;
    retire_stall_pct = 0;
    req_ready_pct = 100;
    wb_ready_pct = 100;
    resp_ready_pct = 100;
    fill_ready_gap_pct = 0;
    fill_latency_min = 6;
    fill_latency_max = 6;
    reissue_delay_max = 2;
    flush_per_mille = 0;
  endtask

  // Random program with snoops from another core, and L2 readies at the given rate
  task automatic mixed_traffic(int loads, int stores, int atomics, int snoops, int ready);
    load_pct = loads;
    store_pct = stores;
    atomic_pct = atomics;
    snoop_generator = 1;
    snoop_pct = snoops;
    reorder_pct = 15;
    req_ready_pct = ready;
    wb_ready_pct = ready;
    resp_ready_pct = ready;
    fill_latency_min = 3;
    fill_latency_max = 45;
  endtask

  task automatic start_stream(bit [29:0] lines[$]);
    stream_pool = lines;
    stream_index = 0;
    load_stream = 1;
  endtask

  // Keeps a load every cycle going to four held lines
  task automatic stream_over(int tag, int first_set);
    bit [29:0] others[$];
    for (int i = 0; i < 4; i++) begin
      others.push_back(make_line(tag + i, first_set + i));
      warm(others[i], 2);
    end
    start_stream(others);
    cycles(10);
  endtask

  // Holds a line in E and keeps a load every cycle going to four other held lines
  task automatic stream_beside(bit [29:0] line, int tag, int first_set);
    warm(line, 2);
    stream_over(tag, first_set);
  endtask

  task automatic stop_stream();
    load_stream = 0;
    wait_quiet(2000);
  endtask

  task automatic case_cold_and_hit();
    bit [29:0] line;
    lsu_op first;
    lsu_op second;
    errors_before = error_count;
    line = make_line(30, 3);
    first = add_load(dword_address(line, 2), 8'h3C);
    wait_for(first, "retired", 400);
    second = add_load(dword_address(line, 5), 8'hFF);
    wait_for(second, "retired", 100);
    if (first.replays == 0 || first.first_cause != CAUSE_MISS)
      fail($sformatf("a load to a cold line replayed %0d times, first with cause %0d instead of 1", first.replays,
                     first.first_cause));
    if (second.replays != 0 || second.done_at - second.taken_edge != 4)
      fail($sformatf("a load to a held line did not hit in 4 cycles (replays %0d)", second.replays));
    case_done("hit_after_miss");
  endtask


  function automatic void case_done(string name);
    if (error_count == errors_before)
      $display("CASE %s pass", name);
    else
      $display("CASE %s fail", name);
    errors_before = error_count;
  endfunction

  // R1: an older store taken 0 to 4 edges after a younger load to the same bytes
  task automatic case_store_after_load(int delay);
    bit [29:0] line;
    lsu_op store;
    lsu_op load;
    longint start;
    line = make_line(41, 5);
    warm(line, 2);
    store = add_store(dword_address(line, 1), 8'hFF, {$urandom(), $urandom()});
    load = add_load(dword_address(line, 1), 8'hFF);
    start = now + 2;
    store.issue_after = start + delay;
    load.issue_after = start;
    wait_for(load, "retired", 400);
    if (store.first_taken_edge - load.first_taken_edge != delay)
      fail($sformatf("R1 set-up: store taken %0d edges after the load instead of %0d",
                     store.first_taken_edge - load.first_taken_edge, delay));
    if (delay <= 1 && (load.flushes != 0 || load.replays != 0))
      fail($sformatf("R1: a store taken %0d edges after the load must be seen by it (flushes %0d replays %0d)", delay,
                     load.flushes, load.replays));
    if (delay >= 2 && load.flushes == 0)
      fail($sformatf("R1: a store taken %0d edges after the load did not flag it", delay));
    case_done($sformatf("R1_store_after_load_%0d", delay));
  endtask

  // R1: an invalidating snoop at each stage of a load to its line
  task automatic case_snoop_stage(int stage);
    bit [29:0] line;
    lsu_op load;
    longint start;
    line = make_line(42 + stage, 6);
    warm(line, 2);
    load = add_load(dword_address(line, 3), 8'hFF);
    start = now;
    load.issue_after = start + 3;
    while (now < start + 2 + stage)
      cycles(1);
    queue_snoop(line, 1);
    wait_for(load, "retired", 600);
    if (load.first_taken_edge != start + 4)
      fail("R1 set-up: the load was not taken when planned");
    case_done($sformatf("R1_snoop_at_stage_%0d", stage));
  endtask

  // R2: a load and a younger atomic to one line, both missing
  task automatic case_load_and_atomic_miss();
    bit [29:0] line;
    lsu_op load;
    lsu_op atomic;
    line = make_line(50, 7);
    load = add_load(dword_address(line, 1), 8'hFF);
    atomic = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, 64'd3);
    wait_for(load, "retired", 600);
    wait_for(atomic, "retired", 600);
    case_done("R2_load_and_younger_atomic_miss");
  endtask

  // R3: a snoop to the line of a retired atomic while a load arrives every cycle
  task automatic case_retired_atomic_snoop();
    bit [29:0] line;
    lsu_op atomic;
    snoop_record record;
    line = make_line(51, 8);
    stream_beside(line, 60, 9);
    cycles(10);
    atomic = add_atomic(dword_address(line, 2), 4'd4, 8'hF0, 64'h0F0F_0000_0000_0000);
    wait_for(atomic, "done", 600);
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    while (!record.responded && now < atomic.done_at + 200)
      cycles(1);
    if (!record.responded || record.resp_edge > atomic.done_at + 33)
      fail($sformatf("R3: snoop to the line of a retired atomic answered %0d cycles after its result",
                     record.responded ? record.resp_edge - atomic.done_at : -1));
    stop_stream();
    case_done("R3_retired_atomic_snoop_under_loads");
  endtask

  // R4: a retired store then an atomic on the same doubleword, loads every cycle
  task automatic case_store_then_atomic();
    bit [29:0] line;
    lsu_op store;
    lsu_op atomic;
    lsu_op load;
    line = make_line(52, 13);
    stream_beside(line, 64, 14);
    store = add_store(dword_address(line, 4), 8'hFF, 64'd5);
    wait_for(store, "retired", 100);
    atomic = add_atomic(dword_address(line, 4), 4'd2, 8'hFF, 64'd1);
    load = add_load(dword_address(line, 4), 8'hFF);
    wait_for(load, "retired", 800);
    if (atomic.result != 64'd5)
      fail($sformatf("R4: atomic add read %0d instead of the older store's 5", atomic.result));
    if (load.result != 64'd6)
      fail($sformatf("R4: load after the atomic read %0d instead of 6", load.result));
    stop_stream();
    case_done("R4_store_then_atomic");
  endtask

  // R5: two snoops to one set with fill beats between them, and a snoop and a victim during a drain
  task automatic case_set_conflicts();
    bit [29:0] lines[$];
    lsu_op store;
    lsu_op load;
    for (int i = 0; i < 8; i++) begin
      lines.push_back(make_line(70 + i, 20));
      warm(lines[i], 2);
    end
    fill_latency_override[make_line(90, 20)] = 3;
    load = add_load(dword_address(make_line(90, 20), 0), 8'hFF);
    while (!line_requested(make_line(90, 20)) && !load.done)
      cycles(1);
    queue_snoop(lines[1], 1);
    queue_snoop(lines[2], 0);
    wait_for(load, "retired", 600);
    wait_quiet(600);
    case_done("R5_two_snoops_one_set_with_fill");

    store = add_store(dword_address(lines[3], 0), 8'h0F, 64'h1234_5678);
    wait_for(store, "retired", 100);
    load = add_load(dword_address(make_line(91, 20), 0), 8'hFF);
    queue_snoop(lines[3], 1);
    wait_for(load, "retired", 600);
    wait_quiet(600);
    fill_latency_override.delete();
    case_done("R5_drain_victim_and_snoop");
  endtask

  // R7: a full store queue, a full load queue and a full lock table with their oldest entry delayed
  // The depth of the store queue is found here from the ports, since the bench must not read the parameter
  task automatic case_full_store_queue();
    bit [29:0] line;
    lsu_op first;
    lsu_op stores[$];
    lsu_op youngest;
    longint low_since;
    int count;
    line = make_line(53, 24);
    warm(line, 2);
    first = add_store(dword_address(line, 0), 8'h01, 64'h11);
    first.hold_issue = 1;
    for (int i = 0; i < SQ_LIMIT; i++)
      stores.push_back(add_store(dword_address(line, 1 + i % 7), 8'(1 << (i % 8)), {$urandom(), $urandom()}));
    wait_for(stores[0], "taken", 200);
    low_since = now;
    while (now < low_since + 8) begin
      if (st_ready)
        low_since = now;
      cycles(1);
    end
    count = 0;
    foreach (stores[i])
      if (stores[i].taken)
        count++;
    youngest = stores[count - 1];
    if (count < 16 || count > SQ_LIMIT || !stores[count - 1].taken)
      fail($sformatf("R7: the store queue took %0d stores, the legal depths are 16 to 32", count));
    sq_depth = count;
    $display("store queue depth seen at the ports: %0d entries", count);
    low_since = youngest.taken_edge;
    first.hold_issue = 0;
    while (youngest.last_flagged_at < 0 && now < low_since + 200)
      cycles(1);
    if (youngest.last_flagged_at < 0)
      fail("R7: the youngest store of a full queue was never flagged");
    else if (youngest.last_flagged_at < low_since + 62 || youngest.last_flagged_at > low_since + 74)
      fail($sformatf("R7: full store queue flagged after %0d cycles, FULL_TIMEOUT is 64",
                     youngest.last_flagged_at - low_since));
    wait_quiet(2000);
    case_done("R7_full_store_queue");
  endtask

  // A store queue full of retired stores under a load every cycle still takes the next store, because a full
  // queue with a retired entry raises the drain
  task automatic case_sq_full_stream();
    bit [29:0] line;
    lsu_op atomic;
    lsu_op stores[$];
    longint longest;
    line = make_line(220, 56);
    stream_beside(line, 224, 57);
    atomic = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, 64'd1);
    for (int i = 0; i < sq_depth + 8; i++)
      stores.push_back(add_store(dword_address(line, 1 + i % 7), 8'(1 << (i % 8)), {$urandom(), $urandom()}));
    wait_for(stores[stores.size() - 1], "taken", 1500);
    longest = 0;
    for (int i = sq_depth; i < stores.size(); i++)
      if (stores[i].taken && stores[i].first_taken_edge - stores[i - 1].first_taken_edge > longest)
        longest = stores[i].first_taken_edge - stores[i - 1].first_taken_edge;
    if (longest > 40)
      fail($sformatf("a full store queue of retired stores took %0d cycles to take the next store under loads",
                     longest));
    stop_stream();
    case_done("sq_full_stream");
  endtask

  // Retired stores wait in the queue while a load arrives every cycle, and the loads never lose the slot
  task automatic case_stores_wait_under_loads();
    bit [29:0] line;
    lsu_op stores[$];
    int conflicts;
    line = make_line(226, 60);
    stream_beside(line, 244, 16);
    for (int i = 0; i < 3; i++)
      stores.push_back(add_store(dword_address(line, 2 * i), 8'hFF, {$urandom(), $urandom()}));
    wait_for(stores[2], "retired", 200);
    conflicts = replay_count[CAUSE_CONFLICT];
    cycles(80);
    if (replay_count[CAUSE_CONFLICT] != conflicts)
      fail($sformatf("%0d loads of a steady stream lost the slot to retired stores that nothing waits for",
                     replay_count[CAUSE_CONFLICT] - conflicts));
    stop_stream();
    case_done("stores_wait_under_loads");
  endtask

  // Pseudo-LRU never chooses the most recently used way, whatever other sets install meanwhile
  task automatic case_recent_line_kept();
    bit [29:0] lines[$];
    for (int i = 0; i < 8; i++) begin
      lines.push_back(make_line(250 + i, 7));
      warm(lines[i], 2);
    end
    for (int round = 0; round < 4; round++) begin
      lsu_op load;
      load = add_load(dword_address(lines[round], 1), 8'hFF);
      wait_for(load, "retired", 200);
      for (int k = 0; k < 3; k++)
        warm(make_line(260 + 3 * round + k, 8 + k), 2);
      warm(make_line(280 + round, 7), 2);
      wait_quiet(400);
      load = add_load(dword_address(lines[round], 2), 8'hFF);
      wait_for(load, "retired", 400);
      if (load.replays > 0 && load.first_cause == CAUSE_MISS)
        fail($sformatf("line %h was evicted right after it was used, as the victim of line %h", lines[round],
                       make_line(280 + round, 7)));
      lines[round] = make_line(280 + round, 7);
    end
    case_done("recent_line_kept");
  endtask

  // A line just installed is the most recently used way of its set, so the next miss there evicts another way.
  // The load that missed is kept from issuing again, so only the install marks the way as used.
  task automatic case_installed_line_kept(int set);
    bit [29:0] line;
    lsu_op load;
    lsu_op next;
    for (int i = 0; i < 8; i++)
      warm(make_line(300 + i, set), 2);
    line = make_line(310, set);
    load = add_load(dword_address(line, 0), 8'hFF);
    wait_for(load, "taken", 100);
    load.hold_issue = 1;
    cycles(60);
    next = add_load(dword_address(make_line(311, set), 0), 8'hFF);
    wait_for(next, "done", 400);
    cycles(10);
    load.hold_issue = 0;
    wait_for(load, "retired", 400);
    if (load.replays > 1)
      fail($sformatf("set %0d: line %h was evicted by the next miss right after its install", set, line));
    wait_quiet(400);
    case_done($sformatf("installed_line_kept_set_%0d", set));
  endtask

  // Capture mode keeps clk at the root, so the function runs at speed
  task automatic case_capture_mode();
    bit [29:0] line;
    lsu_op load;
    test_mode = 1'b1;
    cycles(4);
    line = make_line(227, 61);
    warm(line, 2);
    load = add_load(dword_address(line, 3), 8'hFF);
    wait_for(load, "retired", 100);
    if (load.replays != 0 || load.done_at - load.taken_edge != 4)
      fail("a load hit in capture mode did not return in 4 cycles");
    test_mode = 1'b0;
    cycles(4);
    case_done("capture_mode_at_speed");
  endtask

  task automatic case_full_load_queue();
    bit [29:0] line;
    lsu_op first;
    lsu_op loads[$];
    longint low_since;
    line = make_line(54, 25);
    warm(line, 2);
    first = add_load(dword_address(line, 0), 8'hFF);
    first.hold_issue = 1;
    for (int i = 0; i < LQ_DEPTH; i++)
      loads.push_back(add_load(dword_address(line, i % 8), 8'hFF));
    wait_for(loads[LQ_DEPTH - 1], "done", 200);
    cycles(2);
    if (ld_ready)
      fail("R7: ld_ready high with every load-queue entry in use");
    low_since = now;
    first.hold_issue = 0;
    while (loads[LQ_DEPTH - 1].last_flagged_at < 0 && now < low_since + 200)
      cycles(1);
    if (loads[LQ_DEPTH - 1].last_flagged_at < 0)
      fail("R7: the youngest load of a full queue was never flagged");
    else if (loads[LQ_DEPTH - 1].last_flagged_at < low_since + 60 || loads[LQ_DEPTH - 1].last_flagged_at > low_since + 72)
      fail($sformatf("R7: full load queue flagged after %0d cycles", loads[LQ_DEPTH - 1].last_flagged_at - low_since));
    wait_quiet(2000);
    case_done("R7_full_load_queue");
  endtask

  // With FULL_TIMEOUT at 1 a full load queue flags its youngest entry in the cycle after it fills
  task automatic case_full_load_queue_short();
    bit [29:0] line;
    lsu_op first;
    lsu_op loads[$];
    lsu_op youngest;
    line = make_line(55, 25);
    warm(line, 2);
    cfg_write(12'h008, 32'd1);
    first = add_load(dword_address(line, 0), 8'hFF);
    first.hold_issue = 1;
    for (int i = 0; i < LQ_DEPTH; i++)
      loads.push_back(add_load(dword_address(line, i % 8), 8'hFF));
    youngest = loads[LQ_DEPTH - 1];
    wait_for(youngest, "taken", 200);
    while (youngest.last_flagged_at < 0 && now < youngest.first_taken_edge + 40)
      cycles(1);
    if (youngest.last_flagged_at < 0)
      fail("R7: with FULL_TIMEOUT 1 the youngest load of a full queue was not flagged");
    else if (youngest.last_flagged_at > youngest.first_taken_edge + 8)
      fail($sformatf("R7: with FULL_TIMEOUT 1 the full load queue was flagged after %0d cycles",
                     youngest.last_flagged_at - youngest.first_taken_edge));
    first.hold_issue = 0;
    wait_quiet(2000);
    cfg_write(12'h008, 32'd64);
    case_done("R7_full_load_queue_timeout_1");
  endtask

  // The load queue fills from its lowest free entry, so after the queue empties the n-th load taken sits in
  // entry n. A load in the given entry is flagged by an older store taken late, or by an invalidating snoop to a
  // line with a high tag. Before that, invalidating snoops to every line one address bit away from its line must
  // flag nothing. With a pair, a second load to the same doubleword sits in the next entry, the store flags both
  // in one cycle, and only the older is reported.
  task automatic case_flag_in_entry(int entry, bit snoop, bit pair);
    bit [29:0] line;
    bit [29:0] target_line;
    lsu_op first;
    lsu_op store;
    lsu_op target;
    lsu_op second;
    longint start;
    string name;
    line = make_line(56, 25);
    target_line = snoop ? make_line(24'hA0_0039, 26) : make_line(58, 27);
    warm(line, 2);
    warm(target_line, 2);
    wait_quiet(400);
    first = add_load(dword_address(line, 0), 8'hFF);
    first.hold_issue = 1;
    if (!snoop) begin
      store = add_store(dword_address(target_line, 3), 8'hFF, {$urandom(), $urandom()});
      store.hold_issue = 1;
    end
    for (int i = 0; i < entry; i++)
      void'(add_load(dword_address(line, i % 8), 8'hFF));
    target = add_load(dword_address(target_line, 3), 8'hFF);
    second = pair ? add_load(dword_address(target_line, 3), 8'hFF) : target;
    wait_for(second, "done", 400);
    cycles(4);

    // Snoops to the neighbouring lines
    start = now;
    for (int bit_index = 0; bit_index < 30; bit_index++)
      if (snoop_allowed(target_line ^ (30'd1 << bit_index)))
        queue_snoop(target_line ^ (30'd1 << bit_index), 1);
    while ((snoop_waiting() || snoop_out.size() > 0) && now < start + 400)
      cycles(1);
    cycles(6);
    if (target.last_flagged_at >= 0 || second.last_flagged_at >= 0)
      fail($sformatf("the load in load-queue entry %0d was flagged by a snoop to another line", entry));

    start = now;
    if (snoop)
      queue_snoop(target_line, 1);
    else
      store.hold_issue = 0;
    while (target.last_flagged_at < 0 && now < start + 100)
      cycles(1);
    if (target.last_flagged_at < 0)
      fail($sformatf("the load in load-queue entry %0d was not flagged by the %s", entry, snoop ? "snoop" : "store"));
    first.hold_issue = 0;
    wait_quiet(2000);
    if (pair && second.last_flagged_at >= 0)
      fail($sformatf("the load in load-queue entry %0d was reported although an older load flagged with it was",
                     entry + 1));
    name = $sformatf("flag_in_load_queue_entry_%0d", entry);
    if (pair)
      name = $sformatf("flag_in_load_queue_entries_%0d_and_%0d", entry, entry + 1);
    else if (!snoop)
      name = {name, "_by_store"};
    case_done(name);
  endtask

  // A load older than a reported age, taken as the report is made, is not held back by it: a late older store
  // still flags it while the core waits to flush
  task automatic case_load_at_report(int delay);
    bit [29:0] line;
    lsu_op late;
    lsu_op older_load;
    lsu_op store;
    lsu_op load;
    line = make_line(59, 28);
    warm(line, 2);
    flush_wait = 10;
    late = add_store(dword_address(line, 2), 8'hFF, {$urandom(), $urandom()});
    late.hold_issue = 1;
    older_load = add_load(dword_address(line, 2), 8'hFF);
    older_load.hold_issue = 1;
    store = add_store(dword_address(line, 1), 8'hFF, {$urandom(), $urandom()});
    store.hold_issue = 1;
    load = add_load(dword_address(line, 1), 8'hFF);
    wait_for(load, "done", 200);
    store.hold_issue = 0;
    wait_for(store, "taken", 100);
    cycles(delay);
    older_load.hold_issue = 0;
    wait_for(older_load, "taken", 100);
    cycles(2);
    late.hold_issue = 0;
    wait_quiet(1000);
    flush_wait = 0;
    case_done($sformatf("load_taken_at_report_%0d", delay));
  endtask

  task automatic case_lock_table();
    bit [29:0] lines[5];
    lsu_op atomics[5];
    for (int i = 0; i < 5; i++) begin
      lines[i] = make_line(80 + i, 26 + i);
      warm(lines[i], i == 0 ? 1 : 2);
    end
    fill_latency_override[lines[0]] = 120;
    for (int i = 0; i < 5; i++)
      atomics[i] = add_atomic(dword_address(lines[i], 0), 4'd2, 8'hFF, 64'(i + 1));
    wait_for(atomics[4], "retired", 2000);
    fill_latency_override.delete();
    case_done("R7_five_atomics_four_locks");
  endtask

  // Second review, case 1: a snoop to the line of a load that forwarded from a store
  task automatic case_snoop_forwarded_load();
    bit [29:0] line;
    lsu_op store;
    lsu_op load;
    longint snooped;
    line = make_line(55, 31);
    store = add_store(dword_address(line, 0), 8'hFF, 64'hA5A5_0000_1111_2222);
    store.hold_retire = 1;
    load = add_load(dword_address(line, 0), 8'h0F);
    wait_for(load, "done", 200);
    queue_snoop(line, 1);
    while (snoop_waiting())
      cycles(1);
    snooped = last_snoop_edge;
    while (load.last_flagged_at < 0 && now < snooped + 100)
      cycles(1);
    if (load.last_flagged_at < 0)
      fail("case 1: an invalidating snoop did not flag a performed load of its line");
    store.hold_retire = 0;
    wait_quiet(1000);
    case_done("second_review_1_snoop_flags_forwarded_load");
  endtask

  // Second review, case 2: an older store taken after a younger atomic executed
  // Two executed atomics are flagged by one store, and only the older is reported
  task automatic case_late_store_atomic();
    bit [29:0] line;
    lsu_op store;
    lsu_op first;
    lsu_op atomic;
    lsu_op younger;
    line = make_line(56, 32);
    warm(line, 2);
    warm(make_line(57, 32), 2);

    // The first atomic holds a lock entry while the older flagged one locks, and frees it before the younger
    // one locks, so the two flagged atomics sit in either order of entries
    first = add_atomic(dword_address(make_line(57, 32), 0), 4'd2, 8'hFF, 64'h1);
    store = add_store(dword_address(line, 0), 8'hFF, 64'h77);
    store.hold_issue = 1;
    atomic = add_atomic(dword_address(line, 0), 4'd5, 8'hFF, 64'h0101);
    younger = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, 64'h0202);
    younger.hold_issue = 1;
    wait_for(first, "retired", 200);
    cycles(40);
    younger.hold_issue = 0;
    wait_for(younger, "taken", 100);
    cycles(40);
    store.hold_issue = 0;
    wait_for(store, "taken", 100);
    while (atomic.last_flagged_at < 0 && now < store.taken_edge + 10)
      cycles(1);
    if (atomic.last_flagged_at < 0 || atomic.last_flagged_at > store.taken_edge + 3)
      fail("case 2: an executed atomic was not flagged within 3 cycles of an older store to its doubleword");
    if (younger.last_flagged_at >= 0)
      fail($sformatf("case 2: the younger of two flagged atomics was reported %s the older one",
                     younger.last_flagged_at < atomic.last_flagged_at ? "before" : "after"));
    wait_quiet(1000);
    case_done("second_review_2_late_store_flags_atomic");
  endtask

  // Second review, case 3: an atomic's result waits for the pointer and for older stores to drain
  task automatic case_atomic_result_waits();
    bit [29:0] line;
    bit [29:0] far;
    lsu_op store;
    lsu_op atomic;
    lsu_op blocker;
    line = make_line(57, 33);
    far = make_line(58, 34);
    warm(line, 2);
    fill_latency_override[far] = 150;
    store = add_store(dword_address(far, 0), 8'hFF, 64'h55);
    blocker = add_load(dword_address(line, 7), 8'hFF);
    blocker.hold_retire = 1;
    atomic = add_atomic(dword_address(line, 0), 4'd2, 8'h0F, 64'h10);
    cycles(60);
    if (atomic.done)
      fail("case 3: an atomic returned its result before the retirement pointer reached it");
    blocker.hold_retire = 0;
    wait_for(atomic, "done", 600);
    if (!line_fill_edge.exists(far) || atomic.done_at < line_fill_edge[far])
      fail("case 3: an atomic returned its result before the older store had its line");
    wait_quiet(1000);
    fill_latency_override.delete();
    case_done("second_review_3_atomic_result_waits");
  endtask

  // Second review, case 4: a partial overlap raises the drain of retired stores above loads
  task automatic case_partial_drain();
    bit [29:0] line;
    lsu_op store;
    lsu_op load;
    line = make_line(59, 35);
    stream_beside(line, 100, 36);
    store = add_store(dword_address(line, 2), 8'h0F, 64'hDEAD_BEEF);
    wait_for(store, "retired", 100);
    load = add_load(dword_address(line, 2), 8'hFF);
    wait_for(load, "done", 300);
    if (load.replays == 0)
      fail("case 4: a partly covered load did not replay");
    stop_stream();
    case_done("second_review_4_partial_overlap_drains");
  endtask

  // Second review, case 6: a just-filled line is held from snoops for its requester
  task automatic case_fill_hold();
    bit [29:0] line;
    lsu_op store;
    snoop_record record;
    line = make_line(61, 40);
    store = add_store(dword_address(line, 0), 8'hFF, 64'h6666);
    wait_for(store, "taken", 100);
    while (!line_requested(line) && now < store.first_taken_edge + 200)
      cycles(1);
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    while (!record.responded && now < store.taken_edge + 400)
      cycles(1);
    if (!record.responded || !record.resp_dirty || !store.visible)
      fail("case 6: a snoop right after the fill did not wait for the retired store to use the line");
    wait_quiet(600);
    case_done("second_review_6_fill_hold_retired_store");

    line = make_line(62, 41);
    store = add_store(dword_address(line, 0), 8'hFF, 64'h7777);
    store.hold_retire = 1;
    wait_for(store, "taken", 100);
    while (!line_requested(line) && now < store.first_taken_edge + 200)
      cycles(1);
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    while (!record.responded && now < store.first_taken_edge + 400)
      cycles(1);
    if (!record.responded)
      fail("case 6: the snoop was never answered");
    else if (line_fill_edge.exists(line) && record.resp_edge < line_fill_edge[line] + 14 && store.flushes == 0)
      fail($sformatf("case 6: snoop answered %0d cycles after the fill, FILL_HOLD is 16",
                     record.resp_edge - line_fill_edge[line]));
    store.hold_retire = 0;
    wait_quiet(1000);
    case_done("second_review_6_fill_hold_expires");
  endtask

  task automatic case_forwarding();
    bit [29:0] line;
    lsu_op store;
    lsu_op load;
    line = make_line(63, 42);
    warm(line, 2);
    store = add_store(dword_address(line, 1), 8'hF0, 64'hCAFE_0000_0000_0000);
    store.hold_retire = 1;
    load = add_load(dword_address(line, 1), 8'h30);
    wait_for(load, "done", 100);
    if (load.replays != 0 || load.result != 64'h0000_FE00_0000_0000 && load.result != (64'hCAFE_0000_0000_0000 & 64'h0000_FF00_0000_0000))
      fail($sformatf("forwarding: covered load got %h after %0d replays", load.result, load.replays));
    load = add_load(dword_address(line, 1), 8'h18);
    wait_for(load, "taken", 100);
    cycles(5);
    if (load.replays == 0 || load.first_cause != CAUSE_PARTIAL)
      fail("forwarding: partly covered load did not replay with cause 2");
    store.hold_retire = 0;
    wait_quiet(400);
    cfg_write(12'h000, 32'h1);
    store = add_store(dword_address(line, 2), 8'hFF, 64'h1);
    store.hold_retire = 1;
    load = add_load(dword_address(line, 2), 8'h01);
    wait_for(load, "taken", 100);
    cycles(5);
    if (load.replays == 0 || load.first_cause != CAUSE_PARTIAL)
      fail("forwarding off: covered load did not replay with cause 2");
    store.hold_retire = 0;
    wait_quiet(400);
    cfg_write(12'h000, 32'h0);
    case_done("store_forwarding_and_chicken_bit");
  endtask

  task automatic case_config_registers();
    bit [31:0] value;
    cfg_expect(12'h014, 32'h4C53_0001);
    cfg_expect(12'h000, 32'h0);
    cfg_expect(12'h004, 32'd256);
    cfg_expect(12'h008, 32'd64);
    cfg_expect(12'h00C, 32'd16);
    cfg_expect(12'h010, 32'd0);
    cfg_expect(12'h018, 32'd0);
    cfg_expect(12'h0FC, 32'd0);
    cfg_expect(12'h120, 32'd0);
    cfg_strobed(12'h004, 32'hFFFF_1234, 4'hF, 32'h0000_1234);
    cfg_strobed(12'h004, 32'h0000_5600, 4'b0010, 32'h0000_5634);
    cfg_strobed(12'h008, 32'hFFFF_FFFF, 4'b0000, 32'd64);
    cfg_strobed(12'h008, 32'h0001_0040, 4'hF, 32'h40);
    cfg_strobed(12'h008, 32'h0000_A5C3, 4'hF, 32'h0000_A5C3);
    cfg_strobed(12'h008, 32'h0000_1200, 4'b0010, 32'h0000_12C3);
    cfg_strobed(12'h008, 32'h0000_005A, 4'b0001, 32'h0000_125A);
    cfg_write(12'h008, 32'd64);
    cfg_strobed(12'h004, 32'h0000_C35A, 4'hF, 32'h0000_C35A);
    cfg_strobed(12'h00C, 32'h0000_00A5, 4'hF, 32'h0000_00A5);
    cfg_strobed(12'h000, 32'h3, 4'hF, 32'h3);
    cfg_strobed(12'h000, 32'h0, 4'b0010, 32'h3);
    cfg_write(12'h000, 32'h0);
    cfg_strobed(12'h00C, 32'h1FF, 4'hF, 32'hFF);
    cfg_write(12'h00C, 32'd16);
    cfg_write(12'h004, 32'd256);
    cfg_strobed(12'h000, 32'hFFFF_FFFC, 4'hF, 32'h0);
    cfg_strobed(12'h014, 32'h0, 4'hF, 32'h4C53_0001);
    cfg_strobed(12'h010, 32'h8000_0000, 4'hF, 32'h0);
    cfg_strobed(12'h010, 32'h7FFF_FFFF, 4'hF, 32'h0);
    cfg_strobed(12'h018, 32'h1234_5678, 4'hF, 32'h0);
    for (int k = 0; k < 8; k++)
      cfg_read(12'h100 + 12'(4 * k), value);
    cfg_write(12'h100, 32'h0);
    cfg_write(12'h11C, 32'h5);
    for (int k = 0; k < 8; k++)
      cfg_read(12'h100 + 12'(4 * k), value);
    case_done("configuration_registers");
  endtask

  // Tag parity, from the fault option of the tag macro model. Every fault flips the parity bit of every way of its
  // row, so the stored tags stay readable and the lowest way is the one logged.
  function automatic int fault_slot(int order);
    int found;
    found = 0;
    for (int f = 0; f < FAULT_SLOTS; f++)
      if (fault_given[f] && !fault_dup[f]) begin
        if (found == order)
          return f;
        found++;
      end
    return -1;
  endfunction

  function automatic bit [31:0] parity_log_value(int set, int way);
    return 32'h8000_0000 | (32'(set) << 3) | 32'(way);
  endfunction

  task automatic wait_edge(longint edge_number);
    while (now < edge_number)
      cycles(1);
  endtask

  // A load to a set whose tags fail parity replays with cause 7, PARITY_LOG keeps the first error, and the line,
  // whose data is lost, is fetched again
  task automatic case_tag_parity();
    int slot;
    bit [29:0] line;
    lsu_op load;
    slot = fault_slot(0);
    if (slot < 0) begin
      note("no tag fault is given, so the parity case is left out");
      return;
    end
    line = make_line(400, fault_row[slot]);
    warm(line, 2);
    if (now >= fault_edge[slot])
      fail($sformatf("the tag fault at edge %0d came before its line was held", fault_edge[slot]));
    wait_edge(fault_edge[slot] + 2);
    load = add_load(dword_address(line, 3), 8'hFF);
    wait_for(load, "retired", 800);
    if (load.replays == 0 || load.first_cause != CAUSE_PARITY)
      fail($sformatf("a load to a set with a tag parity error replayed %0d times, first with cause %0d", load.replays,
                     load.first_cause));
    if (!line_request_edge.exists(line) || line_request_edge[line] < fault_edge[slot])
      fail("a line whose tag failed parity was used again without a new fill");
    reg_parity_log = parity_log_value(fault_row[slot], 0);
    cfg_expect(12'h010, reg_parity_log);
    cycles(20);
    cfg_expect(12'h010, reg_parity_log);
    cfg_write(12'h010, 32'h8000_0000);
    cfg_expect(12'h010, 32'd0);
    case_done("tag_parity_error");
  endtask

  // A fill's set counts from its request on: the tag update of a snoop to another line of that set drops
  // l2_fill_ready before any beat of the fill has come. Entries below the given miss-table entry wait for slow
  // fills of other sets, so that the request takes that entry.
  task automatic case_fill_ready_set_update(int entry);
    bit [29:0] held;
    bit [29:0] missing;
    bit [29:0] busy_lines[$];
    lsu_op load;
    snoop_record record;
    int low_cycles;
    longint start;
    held = make_line(440 + 4 * entry, 57);
    missing = make_line(441 + 4 * entry, 57);
    warm(held, 2);
    for (int i = 0; i < entry; i++) begin
      busy_lines.push_back(make_line(600 + 4 * entry + i, 20 + i));
      fill_latency_override[busy_lines[i]] = 160;
      void'(add_load(dword_address(busy_lines[i], 0), 8'hFF));
    end
    start = now;
    foreach (busy_lines[i])
      while (!line_request_edge.exists(busy_lines[i]) && now < start + 100)
        cycles(1);
    fill_latency_override[missing] = 80;
    load = add_load(dword_address(missing, 0), 8'hFF);
    start = now;
    while (!line_request_edge.exists(missing) && now < start + 200)
      cycles(1);
    if (!line_request_edge.exists(missing)) begin
      fail("no miss request for a load to an absent line");
      return;
    end
    load.hold_issue = 1;
    while (load.taken)
      cycles(1);
    cycles(4);
    queue_snoop(held, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    low_cycles = 0;
    while (!record.responded && now < line_request_edge[missing] + 70) begin
      cycles(1);
      if (record.taken_edge > 0 && !record.responded && !l2_fill_ready)
        low_cycles++;
    end
    if (!record.responded)
      fail("the snoop beside a pending fill was not answered before the fill");
    else if (low_cycles == 0)
      fail("l2_fill_ready stayed high through a snoop's tag update of a set whose fill is due");
    foreach (misses[i])
      if (misses[i] != null && misses[i].line == missing && misses[i].id != entry)
        note($sformatf("fill ready case: line %h took miss table entry %0d, not %0d", missing, misses[i].id, entry));
    load.hold_issue = 0;
    wait_for(load, "retired", 400);
    wait_quiet(600);
    fill_latency_override.delete(missing);
    foreach (busy_lines[i])
      fill_latency_override.delete(busy_lines[i]);
    case_done($sformatf("fill_ready_during_tag_update_of_its_set_entry_%0d", entry));
  endtask

  `include "lsu_draw2_cases.svh"

  `include "lsu_draw3_cases.svh"

  `include "lsu_draw4_cases.svh"

  `include "lsu_draw5_cases.svh"

  `include "lsu_draw6_cases.svh"

  `include "lsu_draw7_cases.svh"

  `include "lsu_draw8_cases.svh"

  `include "lsu_port_cases.svh"

  `include "lsu_slot_cases.svh"

  // In the case lists of the tests, here and in the case files, and in the test dispatch, each call runs as a
  // process of its own (fork ... join), which the bench's simulator compiles as a function of its own. Called
  // directly, every case is inlined into one function for the whole bench, whose compilation took about an hour.
  task automatic test_directed();
    fork quiet_profile(); join
    errors_before = error_count;
    setup_pool(2, 4, 0);
    fork case_tag_parity(); join
    fork case_parity_set_cleaned(); join
    fork case_config_registers(); join
    fork case_cold_and_hit(); join
    for (int delay = 0; delay <= 4; delay++)
      fork case_store_after_load(delay); join
    for (int stage = 0; stage <= 5; stage++)
      fork case_snoop_stage(stage); join
    fork case_load_and_atomic_miss(); join
    fork case_retired_atomic_snoop(); join
    fork case_store_then_atomic(); join
    fork case_set_conflicts(); join
    fork case_full_store_queue(); join
    fork case_sq_full_stream(); join
    fork case_stores_wait_under_loads(); join
    fork case_recent_line_kept(); join
    fork case_installed_line_kept(11); join
    fork case_installed_line_kept(63); join
    fork case_capture_mode(); join
    fork case_full_load_queue(); join
    fork case_full_load_queue_short(); join
    fork case_flag_in_entry(21, 0, 0); join
    fork case_flag_in_entry(37, 1, 0); join
    fork case_flag_in_entry(37, 0, 0); join
    fork case_flag_in_entry(26, 0, 1); join
    for (int delay = 0; delay <= 4; delay++)
      fork case_load_at_report(delay); join
    fork case_lock_table(); join
    fork case_snoop_forwarded_load(); join
    fork case_late_store_atomic(); join
    fork case_atomic_result_waits(); join
    fork case_partial_drain(); join
    fork case_fill_hold(); join
    fork case_forwarding(); join
    for (int entry = 0; entry < 4; entry++)
      fork case_fill_ready_set_update(entry); join
    fork case_age_pair(32, 36, 0); join
    fork case_age_pair(19, 38, 1); join
    fork case_age_pair(6, 25, 1); join
    fork case_full_queue_youngest_entry(); join
    fork case_used_line_kept_beside(26, 29); join
    fork case_store_joins_waiting_miss(2, 0); join
    fork case_store_joins_waiting_miss(3, 1); join
    fork case_waiting_miss_beside_retired_store(); join
    fork case_atomic_joins_waiting_miss(1, 0, 255); join
    fork case_atomic_joins_waiting_miss(2, 1, 255); join
    // FILL_HOLD at its reset value: the held atomic must get the array slot within the hold, even when its first
    // try loses the slot to another line's install
    for (int lag = 0; lag < 10; lag++) begin
      fork case_atomic_joins_waiting_miss(1, 0, 16, lag); join
      fork case_atomic_joins_waiting_miss(2, 1, 16, lag); join
    end
    fork case_hold_of_flushed_load(3); join
    fork draw3_cases(); join
    fork draw4_cases(); join
    fork draw5_cases(); join
    fork draw6_cases(); join
    fork draw7_cases(); join
    fork draw8_cases(); join
    fork port_directed_cases(); join
  endtask

  // Atomics

  task automatic case_every_atomic();
    bit [29:0] line;
    bit [7:0] masks[3];
    masks[0] = 8'h0F;
    masks[1] = 8'hF0;
    masks[2] = 8'hFF;
    line = make_line(110, 44);
    warm(line, 2);
    for (int op = 1; op <= 9; op++)
      for (int m = 0; m < 3; m++) begin
        lsu_op store;
        lsu_op atomic;
        lsu_op load;
        store = add_store(dword_address(line, op % 8), 8'hFF,
                          (m == 1) ? 64'h8000_0001_7FFF_FFFE : {$urandom(), $urandom()});
        atomic = add_atomic(dword_address(line, op % 8), 4'(op), masks[m],
                            chance(50) ? 64'hFFFF_FFFF_8000_0000 : {$urandom(), $urandom()});
        load = add_load(dword_address(line, op % 8), 8'hFF);
        wait_for(load, "retired", 600);
      end
    case_done("every_atomic_operation_and_width");
  endtask

  task automatic case_two_atomics();
    bit [29:0] line;
    lsu_op first;
    lsu_op second;
    line = make_line(111, 45);
    warm(line, 2);
    first = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, 64'd7);
    second = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, 64'd9);
    wait_for(second, "retired", 600);
    if (second.result != first.result + 64'd7)
      fail("two atomics to one doubleword: the younger did not see the older's result");
    case_done("two_atomics_one_doubleword");
  endtask

  // An atomic that cannot return its result, behind a held older load, locks a line and a snoop to it waits.
  // With an age given, the ages step on to it first, less than half the window at a time so that the pointer
  // only moves forward.
  task automatic held_off_snoop(int tag, int set, int atomic_age, output lsu_op blocker, output lsu_op atomic,
                                output snoop_record record);
    bit [29:0] line;
    line = make_line(tag, set);
    warm(line, 2);
    cfg_write(12'h004, 32'd24);
    if (atomic_age >= 0) begin
      wait_quiet(400);
      while (next_age != 8'(atomic_age - 1)) begin
        int step;
        step = int'(8'(atomic_age - 1 - next_age));
        next_age = next_age + 8'(step > 64 ? 64 : step);
        cycles(2);
      end
    end
    blocker = add_load(dword_address(make_line(tag + 1, set + 1), 0), 8'hFF);
    blocker.hold_retire = 1;
    atomic = add_atomic(dword_address(line, 0), 4'd1, 8'hFF, {$urandom(), $urandom()});
    wait_for(atomic, "taken", 100);
    cycles(30);
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
  endtask

  // Ages wrap at 256, so with a reused age the atomic takes the age of the last store drained, 256 ages before
  task automatic case_holdoff(bit reused_age);
    lsu_op blocker;
    lsu_op atomic;
    lsu_op store;
    snoop_record record;
    int tag;
    tag = reused_age ? 118 : 112;
    if (reused_age) begin
      warm(make_line(tag, 46), 2);
      store = add_store(dword_address(make_line(tag, 46), 1), 8'hFF, {$urandom(), $urandom()});
      wait_for(store, "retired", 100);
      wait_drained();
    end
    held_off_snoop(tag, 46, reused_age ? int'(store.age) : -1, blocker, atomic, record);
    while (atomic.last_flagged_at < 0 && now < atomic.taken_edge + 300)
      cycles(1);
    if (atomic.last_flagged_at < 0)
      fail("hold-off: the atomic holding off a snoop was never flagged");
    else if (atomic.last_flagged_at < record.taken_edge + 24 || atomic.last_flagged_at > record.taken_edge + 24 + 12)
      fail($sformatf("hold-off: flagged %0d cycles after the snoop, HOLDOFF_LIMIT is 24",
                     atomic.last_flagged_at - record.taken_edge));
    blocker.hold_retire = 0;
    wait_quiet(1000);
    cfg_write(12'h004, 32'd256);
    case_done(reused_age ? "snoop_hold_off_reused_age" : "snoop_hold_off_limit");
  endtask

  // Waits for an atomic's result and returns the cycles from the later of its reaching the retirement pointer
  // and the fill of its line
  task automatic wait_atomic(lsu_op atomic, int limit, output longint waited);
    longint at_pointer;
    at_pointer = -1;
    for (int guard = 0; guard < limit && !atomic.done; guard++) begin
      if (retire_pointer == atomic.age && at_pointer < 0)
        at_pointer = now;
      if (retire_pointer != atomic.age)
        at_pointer = -1;
      cycles(1);
    end
    waited = -1;
    if (!atomic.done) begin
      fail($sformatf("%s: no result within %0d cycles", atomic.describe(), limit));
      return;
    end
    if (line_fill_edge.exists(atomic.line()) && line_fill_edge[atomic.line()] > at_pointer)
      at_pointer = line_fill_edge[atomic.line()];
    waited = atomic.done_at - at_pointer;
  endtask

  // Three executed atomics hold their lines, and a snoop to each in turn flags it after HOLDOFF_LIMIT
  task automatic case_holdoff_each_entry();
    bit [29:0] lines[3];
    lsu_op atomics[3];
    lsu_op blocker;
    for (int i = 0; i < 3; i++) begin
      lines[i] = make_line(246 + i, 20 + i);
      warm(lines[i], 2);
    end
    cfg_write(12'h004, 32'd24);
    blocker = add_load(dword_address(make_line(249, 23), 0), 8'hFF);
    blocker.hold_retire = 1;
    for (int i = 0; i < 3; i++)
      atomics[i] = add_atomic(dword_address(lines[i], 0), 4'd1, 8'hFF, {$urandom(), $urandom()});
    wait_for(atomics[2], "taken", 100);
    cycles(40);
    for (int i = 2; i >= 0; i--) begin
      snoop_record record;
      int flushes;
      flushes = atomics[i].flushes;
      queue_snoop(lines[i], 1);
      record = snoop_queue[snoop_queue.size() - 1];
      while (!record.responded && now < atomics[i].first_taken_edge + 2000)
        cycles(1);
      if (atomics[i].flushes == flushes)
        fail($sformatf("hold-off: %s was not flagged by the snoop it held off", atomics[i].describe()));
      else if (atomics[i].last_flagged_at < record.taken_edge + 24 || atomics[i].last_flagged_at > record.taken_edge + 36)
        fail($sformatf("hold-off: %s flagged %0d cycles after the snoop, HOLDOFF_LIMIT is 24", atomics[i].describe(),
                       atomics[i].last_flagged_at - record.taken_edge));
      cycles(20);
    end
    blocker.hold_retire = 0;
    wait_quiet(1000);
    cfg_write(12'h004, 32'd256);
    case_done("snoop_hold_off_each_lock_entry");
  endtask

  // A hold-off flush and the atomic issued again at once: the waiting snoop is answered before the atomic can
  // lock its line again
  task automatic case_atomic_holdoff_relock();
    lsu_op blocker;
    lsu_op atomic;
    snoop_record record;
    longint flushed;
    held_off_snoop(230, 58, -1, blocker, atomic, record);
    while (atomic.flushes == 0 && now < atomic.first_taken_edge + 400)
      cycles(1);
    flushed = now;
    while (!record.responded && now < flushed + 200)
      cycles(1);
    if (atomic.flushes == 0)
      fail("holdoff relock: the atomic holding off a snoop was never flagged");
    else if (!record.responded)
      fail("holdoff relock: the snoop was not answered after the flagged atomic was flushed");
    else if (atomic.flushes > 1)
      fail($sformatf("holdoff relock: the atomic issued again locked the line first and was flagged %0d times",
                     atomic.flushes));
    blocker.hold_retire = 0;
    wait_for(atomic, "retired", 600);
    wait_quiet(1000);
    cfg_write(12'h004, 32'd256);
    case_done("atomic_holdoff_relock");
  endtask

  // A load and an atomic to one line that another core keeps invalidating: the fill hold lets the atomic run
  task automatic case_atomic_contended();
    bit [29:0] line;
    lsu_op load;
    lsu_op atomic;
    longint start;
    line = make_line(232, 60);
    load = add_load(dword_address(line, 1), 8'hFF);
    atomic = add_atomic(dword_address(line, 0), 4'd4, 8'h0F, {$urandom(), $urandom()});
    start = now;
    while (!atomic.done && now < start + 2000) begin
      if ((now - start) % 5 == 0 && snoop_allowed(line))
        queue_snoop(line, 1);
      cycles(1);
    end
    if (!atomic.done)
      fail("contended atomic: no result under repeated invalidating snoops");
    wait_for(atomic, "retired", 600);
    wait_quiet(1000);
    case_done("atomic_contended");
  endtask

  // A store, an atomic and a store to one absent line with a load every cycle: the retired store holds the fill
  // and drains ahead of loads, so the atomic returns its result
  task automatic case_atomic_behind_store();
    bit [29:0] line;
    lsu_op first;
    lsu_op atomic;
    lsu_op last;
    longint waited;
    line = make_line(233, 61);
    stream_over(234, 0);
    first = add_store(dword_address(line, 1), 8'hFF, {$urandom(), $urandom()});
    atomic = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, 64'd5);
    last = add_store(dword_address(line, 2), 8'h0F, {$urandom(), $urandom()});
    wait_atomic(atomic, 1000, waited);
    if (waited >= 256)
      fail($sformatf("atomic behind a store: result %0d cycles after it was oldest and its line held", waited));
    wait_for(last, "retired", 600);
    stop_stream();
    case_done("atomic_behind_store");
  endtask

  // Two atomics to two lines under a load stream, the younger one's fill first: the fill is held for it, so it
  // runs ahead of the older ready atomic and locks its line before a waiting snoop takes it
  task automatic case_atomic_held_fill();
    bit [29:0] older_line;
    bit [29:0] younger_line;
    bit [29:0] slow_line;
    lsu_op blocker;
    lsu_op first;
    lsu_op second;
    snoop_record record;
    older_line = make_line(238, 62);
    younger_line = make_line(239, 63);
    slow_line = make_line(240, 62);
    warm(older_line, 2);
    stream_over(241, 4);
    fill_latency_override[slow_line] = 60;
    fill_latency_override[younger_line] = 4;
    blocker = add_load(dword_address(slow_line, 0), 8'hFF);
    first = add_atomic(dword_address(older_line, 0), 4'd2, 8'hFF, 64'd1);
    second = add_atomic(dword_address(younger_line, 0), 4'd2, 8'hFF, 64'd2);
    for (int guard = 0; guard < 300 && !line_requested(younger_line); guard++)
      cycles(1);
    if (!line_requested(younger_line))
      fail("held fill: no request for the younger atomic's line");
    queue_snoop(younger_line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    wait_for(second, "done", 1000);
    while (!record.responded && now < second.done_at + 200)
      cycles(1);
    if (!record.responded)
      fail("held fill: the snoop to the younger atomic's line was never answered");
    else if (second.done && record.resp_edge < second.done_at)
      fail($sformatf("held fill: the snoop took the younger atomic's line %0d cycles before its result, so the held fill went unused",
                     second.done_at - record.resp_edge));
    fill_latency_override.delete();
    stop_stream();
    case_done("atomic_held_fill");
  endtask

  // Three younger atomics hold lock entries before the oldest is issued, so the oldest needs the last entry.
  // A retired store waiting for a slow fill keeps the oldest from returning its result, and a snoop to its line
  // flags it after HOLDOFF_LIMIT.
  task automatic case_reserved_lock_entry();
    bit [29:0] lines[4];
    bit [29:0] slow;
    lsu_op store;
    lsu_op oldest;
    lsu_op younger[3];
    snoop_record record;
    for (int i = 0; i < 4; i++) begin
      lines[i] = make_line(120 + i, 30 + i);
      warm(lines[i], 2);
    end
    slow = make_line(124, 34);
    cfg_write(12'h004, 32'd24);
    fill_latency_override[slow] = 300;
    store = add_store(dword_address(slow, 0), 8'hFF, {$urandom(), $urandom()});
    oldest = add_atomic(dword_address(lines[0], 0), 4'd2, 8'hFF, 64'd3);
    oldest.hold_issue = 1;
    for (int i = 0; i < 3; i++)
      younger[i] = add_atomic(dword_address(lines[i + 1], 0), 4'd2, 8'hFF, 64'(i + 5));
    wait_for(younger[2], "taken", 100);
    cycles(20);
    oldest.hold_issue = 0;
    wait_for(oldest, "taken", 100);
    cycles(20);
    queue_snoop(lines[0], 1);
    record = snoop_queue[snoop_queue.size() - 1];
    while (oldest.last_flagged_at < 0 && now < oldest.first_taken_edge + 200)
      cycles(1);
    if (oldest.last_flagged_at < 0)
      fail("R7: the oldest atomic, locking the last entry, was not flagged by the snoop it held off");
    else if (oldest.last_flagged_at < record.taken_edge + 24 || oldest.last_flagged_at > record.taken_edge + 36)
      fail($sformatf("R7: the oldest atomic was flagged %0d cycles after the snoop, HOLDOFF_LIMIT is 24",
                     oldest.last_flagged_at - record.taken_edge));
    wait_for(younger[2], "retired", 1500);
    fill_latency_override.delete();
    wait_quiet(1000);
    cfg_write(12'h004, 32'd256);
    case_done("R7_last_lock_entry_for_the_oldest");
  endtask

  // With atomics only when oldest, an atomic behind a held load waits in the store queue for its absent line,
  // so a load that misses on that line asks for ownership
  task automatic case_load_miss_for_waiting_atomic();
    bit [29:0] line;
    lsu_op blocker;
    lsu_op atomic;
    lsu_op load;
    bit excl;
    bit seen;
    line = make_line(126, 36);
    cfg_write(12'h000, 32'h2);
    blocker = add_load(dword_address(make_line(127, 37), 0), 8'hFF);
    blocker.hold_retire = 1;
    atomic = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, 64'd1);
    wait_for(atomic, "taken", 100);
    cycles(10);
    load = add_load(dword_address(line, 1), 8'hFF);
    seen = 0;
    for (int guard = 0; guard < 200 && !seen; guard++) begin
      foreach (misses[i])
        if (misses[i] != null && misses[i].line == line) begin
          seen = 1;
          excl = misses[i].excl;
        end
      cycles(1);
    end
    if (!seen)
      fail("no request for a line missed by a load while an atomic waits for it");
    else if (!excl)
      fail("a load miss to a line that a waiting atomic needs to own sent a shared request");
    blocker.hold_retire = 0;
    wait_for(atomic, "retired", 600);
    wait_quiet(1000);
    cfg_write(12'h000, 32'h0);
    case_done("load_miss_for_waiting_atomic");
  endtask

  task automatic case_oldest_only();
    cfg_write(12'h000, 32'h2);
    setup_pool(2, 3, 48);
    atomic_pct = 30;
    load_pct = 45;
    store_pct = 25;
    run_traffic(800);
    cfg_write(12'h000, 32'h0);
    case_done("atomics_only_when_oldest");
  endtask

  function automatic int first_report_after(longint from_edge);
    foreach (ord_log_edge[i])
      if (ord_log_edge[i] >= from_edge)
        return int'(ord_log_age[i]);
    return -1;
  endfunction

  // An invalidating snoop to a locked line must be held off, and the first report after it must name the
  // oldest locking atomic
  task automatic snoop_flags_oldest(bit [29:0] line, lsu_op oldest);
    snoop_record record;
    int reported;
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    while (!record.responded && now < oldest.taken_edge + 2000)
      cycles(1);
    reported = first_report_after(record.taken_edge);
    if (reported != int'(oldest.age))
      fail($sformatf("hold-off: the first report after the snoop names age %0d, the oldest locking atomic is %s",
                     reported, oldest.describe()));
  endtask

  // Two unreturned atomics lock one line, the younger in the lower lock entry. The held-off snoop flags the older.
  task automatic case_holdoff_oldest_of_two();
    bit [29:0] line;
    lsu_op blocker;
    lsu_op older_atomic;
    lsu_op younger_atomic;
    line = make_line(430, 38);
    warm(line, 2);
    cfg_write(12'h004, 32'd24);
    blocker = add_load(dword_address(make_line(431, 39), 0), 8'hFF);
    blocker.hold_retire = 1;
    older_atomic = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, {$urandom(), $urandom()});
    older_atomic.hold_issue = 1;
    younger_atomic = add_atomic(dword_address(line, 1), 4'd2, 8'hFF, {$urandom(), $urandom()});
    wait_for(younger_atomic, "taken", 100);
    cycles(30);
    older_atomic.hold_issue = 0;
    wait_for(older_atomic, "taken", 100);
    cycles(30);
    snoop_flags_oldest(line, older_atomic);
    blocker.hold_retire = 0;
    wait_quiet(1000);
    cfg_write(12'h004, 32'd256);
    case_done("snoop_hold_off_oldest_of_two_atomics");
  endtask

  // Four unreturned atomics lock one line. The three younger ones take lock entries 0 to 2, so the oldest, held
  // from returning by a retired store that waits for a slow fill, takes the last entry, and the snoop must flag it.
  task automatic case_holdoff_oldest_in_last_entry();
    bit [29:0] line;
    bit [29:0] slow;
    lsu_op store;
    lsu_op oldest;
    lsu_op younger[3];
    line = make_line(492, 43);
    slow = make_line(493, 47);
    warm(line, 2);
    cfg_write(12'h004, 32'd24);
    fill_latency_override[slow] = 300;
    store = add_store(dword_address(slow, 0), 8'hFF, {$urandom(), $urandom()});
    oldest = add_atomic(dword_address(line, 0), 4'd2, 8'hFF, {$urandom(), $urandom()});
    oldest.hold_issue = 1;
    for (int i = 0; i < 3; i++)
      younger[i] = add_atomic(dword_address(line, i + 1), 4'd2, 8'hFF, {$urandom(), $urandom()});
    wait_for(younger[2], "taken", 100);
    cycles(20);
    oldest.hold_issue = 0;
    wait_for(oldest, "taken", 100);
    cycles(20);
    snoop_flags_oldest(line, oldest);
    wait_for(younger[2], "retired", 1500);
    fill_latency_override.delete();
    wait_quiet(1000);
    cfg_write(12'h004, 32'd256);
    case_done("snoop_hold_off_oldest_in_last_lock_entry");
  endtask

  // The victim writeback of another line never holds up an atomic whose line is held
  task automatic case_atomic_beside_writeback();
    bit [29:0] line;
    lsu_op atomic;
    lsu_op load;
    longint wait_start;
    lsu_op second;
    for (int i = 0; i < 8; i++) begin
      warm(make_line(450 + i, 58), 3);
      warm(make_line(450 + i, 60), 3);
    end
    line = make_line(460, 59);
    warm(line, 2);
    atomic = add_atomic(dword_address(line, 2), 4'd2, 8'hFF, {$urandom(), $urandom()});
    atomic.hold_issue = 1;
    wb_ready_pct = 0;
    load = add_load(dword_address(make_line(458, 58), 0), 8'hFF);
    second = add_load(dword_address(make_line(458, 60), 0), 8'hFF);
    wait_start = now;
    while (!l2_wb_valid && now < wait_start + 200)
      cycles(1);
    if (!l2_wb_valid)
      fail("no victim writeback for a miss to a set of dirty lines");
    cycles(12);
    atomic.hold_issue = 0;
    wait_for(atomic, "taken", 20);
    wait_for(atomic, "done", 24);
    wb_ready_pct = 100;
    wait_quiet(1000);
    case_done("atomic_beside_a_waiting_writeback");
  endtask

  // A line locked by an atomic is never a victim, also when the lock lands as a miss in the set chooses one
  task automatic case_locked_victim_race();
    for (int offset = -3; offset <= 8; offset++) begin
      bit [29:0] lines[8];
      int set;
      lsu_op atomic;
      lsu_op load;
      set = 4 + offset + 3;
      for (int i = 0; i < 8; i++) begin
        lines[i] = make_line(470 + i, set);
        warm(lines[i], 2);
      end
      atomic = add_atomic(dword_address(lines[0], 1), 4'd4, 8'hFF, {$urandom(), $urandom()});
      atomic.hold_issue = 1;
      atomic.hold_retire = 1;
      load = add_load(dword_address(make_line(478 + offset + 3, set), 0), 8'hFF);
      load.hold_issue = 1;
      cycles(2);
      if (offset < 0) begin
        load.hold_issue = 0;
        cycles(-offset);
        atomic.hold_issue = 0;
      end else begin
        atomic.hold_issue = 0;
        cycles(offset);
        load.hold_issue = 0;
      end
      wait_for(atomic, "done", 100);
      cycles(30);
      atomic.hold_retire = 0;
      wait_quiet(1000);
      if (line_request_edge.exists(lines[0]) && line_request_edge[lines[0]] > atomic.first_taken_edge)
        fail($sformatf("line %h, locked by %s, was evicted by a miss in its set (load %0d cycles after the atomic)",
                       lines[0], atomic.describe(), offset));
    end
    case_done("locked_line_kept_from_victim_choice");
  endtask

  // A snoop taken before an atomic to its line is waiting when the atomic comes to lock, so the lock waits for
  // the snoop's answer and the atomic then needs the line again. An older load is kept from retiring, so a lock
  // taken first would hold the snoop until the hold-off limit flags the atomic. A load miss to another set a few
  // cycles before the snoop keeps the tag engine busy at some of these offsets, so that the snoop has decided
  // but still waits for its tag operation when the atomic arrives.
  task automatic case_snoop_before_atomic(int kind, int delay, int miss_offset);
    bit [29:0] line;
    lsu_op blocker;
    lsu_op atomic;
    lsu_op miss;
    snoop_record record;
    longint start;
    line = make_line(620 + 32 * kind + 8 * miss_offset + delay, 20 + delay);
    warm(line, 2);
    cfg_write(12'h004, 32'd40);
    wait_quiet(400);
    blocker = add_load(dword_address(make_line(619, 19), 0), 8'hFF);
    blocker.hold_retire = 1;
    wait_for(blocker, "done", 100);
    miss = add_load(dword_address(make_line(621 + 32 * kind + 8 * miss_offset + delay, 30 + delay), 0), 8'hFF);
    wait_for(miss, "taken", 100);
    cycles(miss_offset);
    queue_snoop(line, kind);
    record = snoop_queue[snoop_queue.size() - 1];
    cycles(delay);
    atomic = add_atomic(dword_address(line, 1), 4'd2, 8'hFF, 64'd3);
    wait_for(atomic, "taken", 100);
    start = now;
    while (!record.responded && now < start + 200)
      cycles(1);

    // The other core writes the atomic's doubleword once it owns the line, so an atomic that used the line
    // after the snoop took it returns a value that memory order does not give
    if (record.responded && other_write_at.exists(line)) begin
      other_write_at.delete(line);
      reference.write_memory({line, 3'd1}, {$urandom(), $urandom()}, 8'hFF);
      line_change_edge[line] = now;
    end
    if (record.taken_edge < atomic.first_taken_edge) begin
      if (!record.responded || record.resp_edge > record.taken_edge + 30)
        fail($sformatf("a snoop taken %0d cycles before an atomic to its line waited for that atomic's lock",
                       atomic.first_taken_edge - record.taken_edge));
      if (atomic.last_flagged_at >= 0)
        fail("an atomic that came after a snoop to its line locked it and was flagged by the hold-off limit");
    end
    blocker.hold_retire = 0;
    wait_for(atomic, "done", 400);
    if (record.taken_edge < atomic.first_taken_edge && record.resp_hit
        && !(line_request_edge.exists(line) && line_request_edge[line] > record.taken_edge))
      fail($sformatf("an atomic taken after a snoop (type %0d) of its line returned its result without asking for the line again",
                     kind));
    wait_quiet(1000);
    cfg_write(12'h004, 32'd256);
    case_done($sformatf("snoop_%0d_before_atomic_delay_%0d_miss_%0d", kind, delay, miss_offset));
  endtask

  task automatic test_atomics();
    fork quiet_profile(); join
    errors_before = error_count;
    fork case_every_atomic(); join
    fork case_two_atomics(); join
    fork case_holdoff(0); join
    fork case_holdoff(1); join
    fork case_holdoff_each_entry(); join
    fork case_holdoff_oldest_of_two(); join
    fork case_holdoff_oldest_in_last_entry(); join
    fork case_atomic_beside_writeback(); join
    fork case_locked_victim_race(); join
    fork case_atomic_holdoff_relock(); join
    fork case_atomic_contended(); join
    fork case_atomic_behind_store(); join
    fork case_atomic_held_fill(); join
    fork case_lock_table(); join
    fork case_reserved_lock_entry(); join
    fork case_load_miss_for_waiting_atomic(); join
    fork case_oldest_only(); join
    for (int kind = 0; kind < 2; kind++)
      for (int miss_offset = 1; miss_offset < 4; miss_offset++)
        for (int delay = 1; delay < 5; delay++)
          fork case_snoop_before_atomic(kind, delay, miss_offset); join
    fork port_atomic_cases(); join
    fork slot_atomic_cases(); join
    fork mixed_traffic(45, 25, 25, 3, 80); join
    retire_stall_pct = 10;
    flush_per_mille = 3;
    odd_op_pct = 10;
    setup_pool(3, 4, 50);
    fork run_traffic(6000); join
    case_done("atomics_random");
  endtask

  // Snoops

  task automatic case_snoop_states();
    bit [29:0] line;
    lsu_op store;
    for (int kind = 0; kind < 2; kind++)
      for (int grant = 1; grant <= 3; grant++) begin
        line = make_line(120 + 3 * kind + grant, 50);
        warm(line, grant);
        if (grant == 2) begin
          store = add_store(dword_address(line, 1), 8'h0F, {$urandom(), $urandom()});
          wait_for(store, "retired", 100);
          cycles(20);
        end
        queue_snoop(line, kind);
        wait_quiet(600);
        queue_snoop(line, kind);
        wait_quiet(600);
      end
    queue_snoop(make_line(130, 51), 0);
    queue_snoop(make_line(131, 51), 3);
    wait_quiet(600);
    case_done("snoop_every_line_state");
  endtask

  // A snoop to a line with a miss outstanding acts on the state before the fill: an absent line answers hit 0,
  // and an S line waiting for its upgrade answers as S. The L2 sends it before the first beat.
  task automatic case_snoop_pending_miss();
    for (int upgrade = 0; upgrade < 2; upgrade++) begin
      bit [29:0] line;
      lsu_op access;
      snoop_record record;
      line = make_line(132 + upgrade, 51);
      if (upgrade) begin
        warm(line, 1);
        access = add_store(dword_address(line, 3), 8'hFF, {$urandom(), $urandom()});
      end else begin
        access = add_load(dword_address(line, 3), 8'hFF);
      end
      fill_latency_override[line] = 30;
      grant_override[line] = 2;
      wait_for(access, "taken", 100);
      while (!line_requested(line) && now < access.first_taken_edge + 300)
        cycles(1);
      if (!line_requested(line))
        fail($sformatf("no miss request for line %h", line));
      queue_snoop(line, 1);
      record = snoop_queue[snoop_queue.size() - 1];
      record.forced = 1;
      while (!record.responded && now < access.first_taken_edge + 600)
        cycles(1);
      if (!record.responded)
        fail("a snoop to a line with a miss outstanding was never answered");
      else if (record.resp_hit != upgrade || record.resp_dirty) begin
        string state_name;
        state_name = upgrade ? "an S" : "an absent";
        fail($sformatf("a snoop to %s line with a miss outstanding answered hit %0d dirty %0d",
                       state_name, record.resp_hit, record.resp_dirty));
      end
      wait_for(access, "retired", 600);
      wait_quiet(600);
      grant_override.delete(line);
      fill_latency_override.delete(line);
    end
    case_done("snoop_to_a_line_with_a_pending_miss");
  endtask

  // Snoop streams

  function automatic snoop_record queue_expected(bit [29:0] line, int kind, bit hit, bit dirty, bit changes);
    snoop_record record;
    queue_snoop(line, kind);
    record = snoop_queue[snoop_queue.size() - 1];
    record.expect_set = 1;
    record.expect_hit = hit;
    record.expect_dirty = dirty;
    record.changes = changes;
    return record;
  endfunction

  task automatic wait_answered(snoop_record records[$], int limit);
    for (int guard = 0; guard < limit; guard++) begin
      if (records[records.size() - 1].responded)
        return;
      cycles(1);
    end
    fail($sformatf("a snoop stream of %0d was not answered within %0d cycles", records.size(), limit));
    show_outstanding();
  endtask

  // Runs a stream of snoops that miss or change nothing behind a state change, which the first record asks for.
  // The take rate counts from the first take after the state change is answered, since the stall behind it is a
  // stated one. A unit that falls out of step once it has waited shows here and not in a stream from idle.
  task automatic run_plain_stream(snoop_record records[$], string name, inout real lowest_take, inout real lowest_answer,
                                  inout string rates);
    real take_rate;
    real answer_rate;
    longint first_take;
    longint last_take;
    int taken;
    wait_answered(records, 600);
    if (!records[records.size() - 1].responded)
      return;
    first_take = -1;
    last_take = -1;
    taken = 0;
    for (int i = 1; i < records.size(); i++)
      if (records[i].taken_edge > records[0].resp_edge) begin
        if (first_take < 0)
          first_take = records[i].taken_edge;
        last_take = records[i].taken_edge;
        taken++;
      end
    take_rate = taken > 0 ? real'(taken) / real'(last_take - first_take + 1) : 0.0;
    answer_rate = real'(records.size() - 1) / real'(records[records.size() - 1].resp_edge - records[1].resp_edge + 1);
    rates = {rates, $sformatf(" %s %0.3f/%0.3f", name, take_rate, answer_rate)};
    if (take_rate < lowest_take)
      lowest_take = take_rate;
    if (answer_rate < lowest_answer)
      lowest_answer = answer_rate;
    wait_quiet(400);
  endtask

  task automatic case_snoop_streams();
    snoop_record records[$];
    bit [29:0] shared_lines[$];
    bit [29:0] set_lines[$];
    bit [29:0] leaders[3];
    real lowest_take = 1.0;
    real lowest_answer = 1.0;
    string rates = "";
    string pattern;
    int misses;

    for (int t = 0; t < 2; t++)
      for (int s = 24; s < 32; s++)
        shared_lines.push_back(make_line(24'h310 + t, s));
    for (int t = 0; t < 4; t++)
      set_lines.push_back(make_line(24'h320 + t, 33));
    leaders[0] = make_line(24'h318, 34);
    leaders[1] = make_line(24'h319, 35);
    leaders[2] = make_line(24'h324, 33);
    foreach (shared_lines[i])
      warm(shared_lines[i], 1);
    foreach (set_lines[i])
      warm(set_lines[i], 1);
    foreach (leaders[i])
      warm(leaders[i], 1);
    cycles(40);

    // Misses, one to each set
    records.delete();
    records.push_back(queue_expected(leaders[0], 1, 1, 0, 1));
    for (int i = 0; i < 64; i++)
      records.push_back(queue_expected(make_line(24'h300, i), i % 4, 0, 0, 0));
    run_plain_stream(records, "misses", lowest_take, lowest_answer, rates);
    case_done("snoop_stream_misses");

    // Shares of lines held in S, which change nothing
    records.delete();
    records.push_back(queue_expected(leaders[1], 1, 1, 0, 1));
    for (int i = 0; i < 32; i++)
      records.push_back(queue_expected(shared_lines[i % 16], 0, 1, 0, 0));
    run_plain_stream(records, "shared_hits", lowest_take, lowest_answer, rates);
    case_done("snoop_stream_shared_hits");

    // One set, misses and shares of S lines mixed, behind an invalidation in that set
    records.delete();
    records.push_back(queue_expected(leaders[2], 1, 1, 0, 1));
    pattern = "HMHHMMHMHHHMMMHMHMMHHMHMHHMMMHMH";
    misses = 0;
    for (int i = 0; i < pattern.len(); i++)
      if (pattern[i] == "H") begin
        records.push_back(queue_expected(set_lines[(i - misses) % 4], 0, 1, 0, 0));
      end else begin
        records.push_back(queue_expected(make_line(24'h328 + misses % 8, 33), misses % 4, 0, 0, 0));
        misses++;
      end
    run_plain_stream(records, "one_set", lowest_take, lowest_answer, rates);
    case_done("snoop_stream_one_set");

    // The figure is the lowest take rate of the three streams
    $display("FIGURE snoop_rate %0.3f", lowest_take);
    if (lowest_take < 1.0 || lowest_answer < 1.0)
      fail($sformatf("snoops that miss or change nothing are not taken and answered one a cycle (taken/answered:%s)",
                     rates));
    case_done("snoop_stream_rate");

    case_snoop_state_changes();
  endtask

  // A snoop stream with hits that change the line's state. Each such hit waits for the tag engine, and an M line
  // sends its four beats first. Once it is answered, the snoops behind it must flow at one a cycle again.
  task automatic case_snoop_state_changes();
    snoop_record records[$];
    snoop_record last_change;
    bit [29:0] changed[$];
    bit [29:0] fillers[$];
    int grants[6];
    int kinds[6];
    int filler_count;
    string faults[$];

    // Each changed line gets a second snoop right behind the first, which sees the new state
    grants = '{1, 2, 2, 3, 3, 1};
    kinds = '{1, 0, 1, 1, 0, 3};
    for (int j = 0; j < 6; j++) begin
      changed.push_back(make_line(24'h330 + j, 36 + j % 2));
      warm(changed[j], grants[j]);
    end
    for (int i = 0; i < 4; i++) begin
      fillers.push_back(make_line(24'h338 + i, 36 + i % 3));
      warm(fillers[i], 1);
    end
    cycles(40);

    filler_count = 0;
    add_fillers(records, fillers, filler_count, 4);
    for (int j = 0; j < 6; j++) begin
      records.push_back(queue_expected(changed[j], kinds[j], 1, grants[j] == 3, 1));
      records.push_back(queue_expected(changed[j], j == 5 ? 2 : 0, kinds[j] == 0, 0, 0));
      add_fillers(records, fillers, filler_count, j == 5 ? 15 : 5);
    end
    wait_answered(records, 800);

    // Stall of each state change, and the answers behind it
    last_change = null;
    for (int i = 1; i < records.size(); i++) begin
      longint gap;
      if (!records[i].responded)
        break;
      gap = records[i].resp_edge - records[i - 1].resp_edge;
      if (records[i].changes) begin
        note($sformatf("state change of line %h answered %0d cycles after the snoop ahead", records[i].line, gap));
        if (gap > (records[i].expect_dirty ? SNOOP_DIRTY_STALL : SNOOP_CLEAN_STALL))
          faults.push_back($sformatf("state change of line %h answered %0d cycles after the snoop ahead",
                                     records[i].line, gap));
        last_change = records[i];
      end else if (records[i - 1].changes && gap > SNOOP_RESUME_CYCLES) begin
        faults.push_back($sformatf("the snoop behind the state change of line %h answered %0d cycles after it",
                                   records[i - 1].line, gap));
      end else if (!records[i - 1].changes && gap != 1) begin
        faults.push_back($sformatf("snoop %0d of the stream answered %0d cycles after the one ahead", i, gap));
      end
    end

    // Snoops taken after the last state change is answered come one a cycle
    if (last_change != null) begin
      longint previous;
      previous = last_change.resp_edge + SNOOP_RESUME_CYCLES - 1;
      foreach (records[i])
        if (records[i].taken_edge > last_change.resp_edge) begin
          if (records[i].taken_edge > previous + 1)
            faults.push_back($sformatf("after the last state change, snoop %0d was taken %0d cycles late", i,
                                       records[i].taken_edge - previous - 1));
          previous = records[i].taken_edge;
        end
    end
    if (faults.size() > 0)
      fail($sformatf("state-change stream: %0d stalls beyond the stated ones, first: %s", faults.size(), faults[0]));
    wait_quiet(600);
    case_done("snoop_stream_state_changes");
  endtask

  // Fillers alternate between a share of an S line and a miss, both in the sets of the state changes
  function automatic void add_fillers(ref snoop_record records[$], input bit [29:0] fillers[$], inout int count,
                                      input int number);
    for (int i = 0; i < number; i++) begin
      if (count % 2 == 0)
        records.push_back(queue_expected(fillers[(count / 2) % fillers.size()], 0, 1, 0, 0));
      else
        records.push_back(queue_expected(make_line(24'h340 + count, 36 + count % 3), (count / 2) % 4, 0, 0, 0));
      count++;
    end
  endfunction

  task automatic test_snoops();
    fork quiet_profile(); join
    errors_before = error_count;
    fork case_snoop_states(); join
    fork case_snoop_pending_miss(); join
    fork case_set_conflicts(); join
    fork case_fill_hold(); join
    fork case_snoop_streams(); join
    fork port_snoop_cases(); join
    fork mixed_traffic(55, 35, 5, 25, 60); join
    fill_ready_gap_pct = 20;
    setup_pool(2, 10, 52);
    fork run_traffic(8000); join
    case_done("snoops_random");
  endtask

  // Resets

  task automatic test_resets();
    bit [31:0] value;
    fork quiet_profile(); join
    errors_before = error_count;
    setup_pool(2, 10, 0);

    // No tag was ever written with bad parity
    fork cfg_expect(12'h010, 32'd0); join
    case_done("no_parity_error_after_power_up");

    snoop_generator = 1;
    snoop_pct = 10;
    flush_per_mille = 2;

    // Core reset alone in mid-traffic, at the minimum length and longer, with requests held
    for (int round = 0; round < 6; round++) begin
      generate_ops = 1;
      axi_queue.push_back(make_read(12'h100 + 12'(4 * pick(8))));
      fork cycles(100 + pick(200)); join
      hold_valids_in_reset = 1;
      fork core_reset(round < 3 ? 4 : 4 + pick(20)); join
      hold_valids_in_reset = 0;
    end
    generate_ops = 0;
    fork wait_quiet(4000); join
    case_done("core_reset_alone_in_traffic");

    // The first access after the tag walk
    begin
      lsu_op load;
      lsu_op store;
      core_reset_left = 4;
      fork cycles(2); join
      load = add_load(dword_address(make_line(20, 1), 0), 8'hFF);
      store = add_store(dword_address(make_line(20, 1), 1), 8'hFF, 64'h42);
      fork wait_up(); join
      fork wait_for(load, "taken", 10); join
      if (load.first_taken_edge != core_up_edge + 1)
        fail("the first load after the tag walk was not taken in the first cycle its ready allowed");
      if (store.first_taken_edge != core_up_edge + 1)
        fail("the first store after the tag walk was not taken in the first cycle its ready allowed");
      fork wait_quiet(1000); join
    end
    case_done("access_in_first_cycle_after_tag_walk");

    // Control reset alone: registers return to their reset values while core traffic goes on
    fork cfg_write(12'h004, 32'd99); join
    fork cfg_write(12'h00C, 32'd3); join
    generate_ops = 1;
    for (int round = 0; round < 4; round++) begin
      axi_txn first;
      hold_valids_in_reset = 1;
      axi_queue.push_back(make_read(12'h004));
      fork cycles(pick(6)); join
      ctrl_reset_left = round < 2 ? 8 : 8 + pick(10);
      fork cycles(2); join
      first = make_read(12'h014);
      first.expect_value = 32'h4C53_0001;
      axi_queue.push_back(first);
      fork wait_ctrl_up(); join
      hold_valids_in_reset = 0;
      fork cycles(12); join
      if (!first.done || first.addr_edge != ctrl_up_edge + 2)
        fail("the first configuration read after a control reset was not taken at the first edge its ready allowed");
      fork cfg_expect(12'h004, 32'd256); join
      fork cfg_expect(12'h00C, 32'd16); join
      fork cfg_write(12'h004, 32'd99); join
    end
    generate_ops = 0;
    fork wait_quiet(4000); join
    fork cfg_write(12'h004, 32'd256); join
    case_done("control_reset_alone_in_traffic");

    // Core reset in each cycle of a configuration write and read: the transfers complete
    for (int offset = 0; offset < 8; offset++) begin
      axi_txn write;
      axi_txn read;
      write = make_write(12'h008, 32'(40 + offset));
      read = make_read(12'h004);
      axi_queue.push_back(write);
      axi_queue.push_back(read);
      fork cycles(offset); join
      core_reset_left = 4;
      fork cycles(40); join
      if (!write.done || !read.done)
        fail($sformatf("a configuration transfer was lost to a core reset %0d cycles in", offset));
      fork wait_up(); join
      fork cfg_expect(12'h008, 32'(40 + offset)); join
    end
    fork cfg_write(12'h008, 32'd64); join
    case_done("core_reset_in_each_cycle_of_a_configuration_transfer");

    // Counters read 0 during a core reset
    begin
      axi_txn read;
      core_reset_left = 30;
      fork cycles(6); join
      read = make_read(12'h100);
      axi_queue.push_back(read);
      fork cycles(20); join
      if (!read.done || read.rdata != 0)
        fail("a counter read during a core reset did not return 0");
      fork wait_up(); join
    end
    case_done("counter_read_during_core_reset");

    // Control reset in each cycle of a configuration transfer: abandoned, then the port works again
    for (int offset = 0; offset < 8; offset++) begin
      axi_queue.push_back(make_write(12'h00C, 32'd5));
      axi_queue.push_back(make_read(12'h014));
      fork cycles(offset); join
      ctrl_reset_left = 8;
      fork cycles(2); join
      fork wait_ctrl_up(); join
      axi_queue.delete();
      fork cfg_expect(12'h014, 32'h4C53_0001); join
      fork cfg_expect(12'h00C, 32'd16); join
    end
    case_done("control_reset_in_each_cycle_of_a_configuration_transfer");

    // Both resets at their minimum length, in either order and overlap, from traffic
    for (int round = 0; round < 6; round++) begin
      generate_ops = 1;
      fork cycles(50 + pick(100)); join
      hold_valids_in_reset = 1;
      if (round % 2 == 0) begin
        core_reset_left = 4;
        fork cycles(pick(4)); join
        ctrl_reset_left = 8;
      end else begin
        ctrl_reset_left = 8;
        fork cycles(pick(8)); join
        core_reset_left = 4;
      end
      fork cycles(2); join
      fork wait_up(); join
      fork wait_ctrl_up(); join
      hold_valids_in_reset = 0;
      fork cfg_expect(12'h004, 32'd256); join
    end
    generate_ops = 0;
    fork wait_quiet(4000); join
    case_done("both_resets_at_minimum_length");
  endtask

  function automatic axi_txn make_read(bit [11:0] address);
    axi_txn txn;
    txn = new();
    txn.write = 0;
    txn.addr = address;
    txn.check = 1;
    txn.expect_value = 32'hFFFF_FFFF;
    txn.addr_edge = 0;
    return txn;
  endfunction

  function automatic axi_txn make_write(bit [11:0] address, bit [31:0] data);
    axi_txn txn;
    txn = new();
    txn.write = 1;
    txn.addr = address;
    txn.data = data;
    txn.strb = 4'hF;
    txn.order = pick(3);
    txn.check = 1;
    txn.expect_value = 32'hFFFF_FFFF;
    txn.addr_edge = 0;
    return txn;
  endfunction

  // Sustained workload and power virus

  task automatic test_workload();
    bit [29:0] lines[$];
    longint start_loads;
    longint start_cycle;
    fork quiet_profile(); join
    for (int i = 0; i < 16; i++) begin
      lines.push_back(make_line(140 + i, 8 + i));
      fork warm(lines[i], 1 + i % 2); join
    end
    fork start_stream(lines); join
    fork cycles(200); join
    start_loads = loads_taken;
    start_cycle = now;
    $display("FIGURE sustained_start_ns %0d", longint'($realtime) + 1);
    fork cycles(STEADY_CYCLES); join
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    $display("FIGURE load_rate %0.3f", real'(loads_taken - start_loads) / real'(now - start_cycle));
    fork stop_stream(); join
  endtask

  // Every way of both load sets holds a shared line, so each load reads eight rows of live data. A load never
  // overlaps a queued store and never misses, so no load replays in the window and the loads keep every array slot.
  // Each fill beat or drain would take a slot, and with it the eight-way read and the capture of every way's
  // doubleword, which draw more than the write. The load sets lie in the two pseudo-LRU groups that the
  // sustained workload uses.
  task automatic test_power_virus();
    bit [29:0] load_lines[$];
    bit [29:0] store_lines[$];
    bit [29:0] absent_lines[$];
    bit queue_full;
    int store_count;
    int snoop_count;
    longint start_cycle;
    longint start_snoops;
    longint start_loads;
    int start_replays;
    int replays;
    fork quiet_profile(); join

    // Two load sets with complementary index and tag bits below the top index bit
    for (int i = 0; i < 8; i++) begin
      load_lines.push_back(make_line(24'hA5A5AF - i, 21));
      load_lines.push_back(make_line(24'h5A5A50 + i, 10));
    end
    foreach (load_lines[i])
      fork warm(load_lines[i], 1); join

    // Store lines held in M in the neighbouring sets, and snoop lines that stay absent
    for (int i = 0; i < 2; i++) begin
      store_lines.push_back(make_line(24'h5A5A58 + i, 11));
      store_lines.push_back(make_line(24'hA5A5A7 - i, 20));
    end
    foreach (store_lines[i])
      fork warm(store_lines[i], 3); join
    for (int i = 0; i < 8; i++) begin
      absent_lines.push_back(make_line(24'h5A5A60 + i, 10));
      absent_lines.push_back(make_line(24'hA5A59F - i, 21));
    end

    fork start_stream(load_lines); join
    queue_full = 0;
    store_count = 0;
    snoop_count = 0;
    start_cycle = 0;
    start_snoops = 0;
    start_loads = 0;
    start_replays = 0;
    for (int c = 0; c < STEADY_CYCLES + 400; c++) begin
      bit store_waiting;
      if (c == 300) begin
        if (!queue_full)
          fail("power virus: the store queue never filled before the steady window");
        $display("FIGURE virus_start_ns %0d", longint'($realtime) + 1);
        start_cycle = now;
        start_snoops = snoops_taken;
        start_loads = loads_taken;
        start_replays = 0;
        foreach (replay_count[i])
          start_replays += replay_count[i];
      end
      if (c == STEADY_CYCLES + 300) begin
        $display("FIGURE virus_end_ns %0d", longint'($realtime));
        $display("FIGURE virus_snoop_rate %0.3f", real'(snoops_taken - start_snoops) / real'(now - start_cycle));
        replays = -start_replays;
        foreach (replay_count[i])
          replays += replay_count[i];
        $display("power virus window: %0d cycles, %0d loads taken, %0d replays, %0d snoops taken", now - start_cycle,
                 loads_taken - start_loads, replays, snoops_taken - start_snoops);
      end

      // Stores back to back until the queue refuses one. The drain then frees an entry for the refused store, and
      // once more since the queue is full of retired stores, and the rest wait under the loads.
      if (st_valid && !st_ready)
        queue_full = 1;
      store_waiting = 0;
      foreach (reference.ops[i])
        if (reference.ops[i].kind != KIND_LOAD && !reference.ops[i].taken)
          store_waiting = 1;
      if (!queue_full && !store_waiting && unretired_span() < 48) begin
        bit [29:0] line;
        line = store_lines[store_count % store_lines.size()];
        void'(add_store({line, 3'((store_count / store_lines.size()) % 8), 3'b000}, store_count % 2 ? 8'hF0 : 8'h0F,
                        {$urandom(), $urandom()}));
        store_count++;
      end

      // A snoop offered every cycle: shares of held lines, which hit and change nothing, and invalidations that miss
      if (snoop_queue.size() < 2) begin
        bit [29:0] line;
        if (snoop_count % 2 == 0)
          line = load_lines[(snoop_count / 2) % load_lines.size()];
        else
          line = absent_lines[(snoop_count / 2) % absent_lines.size()];
        if (snoop_allowed(line))
          queue_snoop(line, snoop_count % 2);
        snoop_count++;
      end
      fork cycles(1); join
    end
    fork stop_stream(); join
  endtask

  // Random traffic

  task automatic test_random();
    int seed_shape;
    int drawn_ready_pct;
    seed_shape = int'(seed % 4);
    load_pct = 50 + pick(20);
    store_pct = 25 + pick(10);
    atomic_pct = 2 + pick(8);
    odd_op_pct = 3;
    snoop_generator = 1;
    snoop_pct = 2 + pick(10);
    flush_per_mille = pick(6);
    reorder_pct = 10 + pick(20);
    late_store_pct = 5 + pick(20);
    req_ready_pct = 60 + pick(40);
    drawn_ready_pct = req_ready_pct;
    wb_ready_pct = 60 + pick(40);
    resp_ready_pct = 60 + pick(40);
    fill_ready_gap_pct = pick(30);
    fill_latency_min = 2 + pick(6);
    fill_latency_max = fill_latency_min + pick(60);
    retire_stall_pct = pick(30);
    setup_pool(1 + seed_shape, 6 + pick(8), pick(60));
    generate_ops = 1;
    for (int round = 0; round < 16; round++) begin
      bit [31:0] value;
      // Seeds 2, 5, 8 and so on let the L2 take one request in ten for half of the rounds, so that miss requests
      // queue up and evictions are reported long before their set's request
      if (seed % 3 == 2)
        req_ready_pct = round % 4 >= 2 ? 10 : drawn_ready_pct;
      fork cycles(500); join
      case (pick(6))
        0: cfg_write(12'h004, 32'(16 + pick(300)));
        1: cfg_write(12'h008, 32'(8 + pick(100)));
        2: cfg_write(12'h00C, 32'(pick(40)));
        3: cfg_write(12'h000, 32'(pick(4)));
        default: cfg_read(12'h100 + 12'(4 * pick(8)), value);
      endcase
    end
    generate_ops = 0;
    req_ready_pct = drawn_ready_pct;
    fork wait_quiet(6000); join
    fork cfg_write(12'h000, 32'h0); join
    case_done("random");
  endtask

  initial begin
    bit [31:0] unused;
    init_bench();
    trace = $test$plusargs("trace");
    read_faults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Both resets from power-up. The reset test keeps the core reset low until the control domain is up, so that
    // PARITY_LOG would catch a parity error raised anywhere in the first tag walk over the macros' power-up contents.
    core_reset_left = test_name == "resets" ? 30 : 6;
    ctrl_reset_left = 10;
    cycles(2);
    wait_up();
    wait_ctrl_up();

    case (test_name)
      "directed": fork test_directed(); join
      "atomics": fork test_atomics(); join
      "snoops": fork test_snoops(); join
      "resets": fork test_resets(); join
      "workload": fork test_workload(); join
      "power_virus": fork test_power_virus(); join
      default: fork test_random(); join
    endcase

    finish_run();
  end

  task automatic finish_run();
    generate_ops = 0;
    load_stream = 0;
    snoop_generator = 0;
    hold_retire_all = 0;
    wait_quiet(6000);
    sweep();
    check_final_counters();
    cycles(4);
    if (evictions_to_judge.size() > 0)
      fail($sformatf("%0d load reports still wait for their set's miss request at the end", evictions_to_judge.size()));
    finished = 1;
    $display("loads %0d done %0d stores %0d atomics %0d ord %0d flushes %0d replays %0d/%0d/%0d/%0d/%0d/%0d",
             loads_taken, loads_done, stores_taken, atomics_done, ord_reports, flush_count, replay_count[1],
             replay_count[2], replay_count[3], replay_count[4], replay_count[5], replay_count[6]);
    $display("eviction reports %0d, %0d of them ahead of their set's miss request", eviction_reports,
             eviction_reports_early);
    if (hit_latency_max > 0)
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic check_final_counters();
    bit [31:0] value;
    cfg_expect(12'h010, 32'd0);
    for (int k = 0; k < 8; k++) begin
      cfg_read(12'h100 + 12'(4 * k), value);
      if (k == 3 && longint'(value) != stores_retired_total - counter_base_lo[3] && counter_base_lo[3] == counter_base_hi[3])
        fail($sformatf("stores drained counter reads %0d after %0d stores retired", value,
                       stores_retired_total - counter_base_lo[3]));
    end
  endtask

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit))
      limit = 100000;
    #(limit * 1.25);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", now, test_name);
    $finish;
  end

endmodule
