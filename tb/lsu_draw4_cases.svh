  // Directed cases on flushes beside an atomic in flight and on the load queue's result check

  localparam int OLDEST_ATOMIC_RESULT_CYCLES = 24;

  // Flushes of younger ages leave an older atomic alone. The atomic at the retirement pointer, its line in E, is
  // taken with a younger load beside it, and that load's age is flushed every 4 cycles from FIRST cycles after the
  // atomic's transfer, so that every pass of the atomic through the load pipeline meets a flush.
  task automatic case_younger_flushes_beside_atomic(int first);
    bit [29:0] line;
    bit [29:0] other;
    lsu_op atomic;
    lsu_op younger;
    longint taken;
    line = make_line(600 + first, 24);
    other = make_line(620 + first, 25);
    warm(line, 2);
    warm(other, 2);
    wait_quiet(400);
    atomic = add_atomic(dword_address(line, 1), 4'd2, 8'hFF, {$urandom(), $urandom()});
    atomic.hold_issue = 1;
    younger = add_load(dword_address(other, 0), 8'hFF);
    wait_for(younger, "done", 40);
    younger.hold_issue = 1;
    atomic.hold_issue = 0;
    wait_for(atomic, "taken", 20);
    taken = atomic.taken_edge;
    while (!atomic.done && now <= taken + OLDEST_ATOMIC_RESULT_CYCLES) begin
      if (now >= taken + first && (now - taken - first) % 4 == 0 && !flush_pending) begin
        flush_pending = 1;
        flush_pending_age = younger.age;
        flush_at = now;
      end
      cycles(1);
    end
    if (!atomic.done || atomic.done_at - taken > OLDEST_ATOMIC_RESULT_CYCLES)
      fail($sformatf("younger flushes every 4 cycles from %0d cycles after the atomic: no result within %0d cycles",
                     first, OLDEST_ATOMIC_RESULT_CYCLES));
    else
      note($sformatf("younger flushes from %0d cycles after the atomic: result %0d cycles after its transfer", first,
                     atomic.done_at - taken));
    younger.hold_issue = 0;
    wait_quiet(600);
    case_done($sformatf("younger_flushes_beside_atomic_from_%0d", first));
  endtask

  // The result check compares the whole doubleword address. Two lines of one set whose addresses differ only in
  // bit 32 take an atomic and a younger performed load, and the load must not be flagged. The load is kept from
  // retiring, since a report may name an age retired in the last two cycles.
  task automatic case_result_check_high_bit(bit atomic_high);
    bit [29:0] low;
    bit [29:0] high;
    lsu_op atomic;
    lsu_op load;
    longint start;
    string side;
    low = make_line(640, 26);
    high = low | (30'd1 << 26);
    warm(low, 2);
    warm(high, 2);
    wait_quiet(400);
    atomic = add_atomic(dword_address(atomic_high ? high : low, 2), 4'd4, 8'hFF, {$urandom(), $urandom()});
    atomic.hold_issue = 1;
    load = add_load(dword_address(atomic_high ? low : high, 2), 8'hFF);
    wait_for(load, "done", 40);
    load.hold_retire = 1;
    start = now;
    atomic.hold_issue = 0;
    wait_for(atomic, "done", 60);
    cycles(8);

    // A report clears the load's flag at its flush, so the reports themselves are searched
    foreach (ord_log_age[i])
      if (ord_log_edge[i] >= start && ord_log_age[i] == load.age)
        fail($sformatf("%s reported on ord_ at %0d after the atomic of age %0d in another doubleword", load.describe(),
                       ord_log_edge[i], atomic.age));
    load.hold_retire = 0;
    wait_quiet(600);
    side = atomic_high ? "high" : "low";
    case_done({"result_check_bit_32_atomic_", side});
  endtask

  task automatic draw4_cases();
    for (int first = 0; first < 4; first++)
      fork case_younger_flushes_beside_atomic(first); join
    fork case_result_check_high_bit(0); join
    fork case_result_check_high_bit(1); join
  endtask
