  // Directed cases on full-queue reports, victim choice, counter clears, report hold-back, snoops and held fills

  function automatic bit [29:0] port_line(int tag, int set);
    return make_line(24'h3E_0000 + tag, set);
  endfunction

  // Asks for a flush from the given age, sampled at the edge after next
  function automatic void request_flush(bit [7:0] age);
    flush_pending = 1;
    flush_pending_age = age;
    flush_at = now;
  endfunction

  // The access at the retirement pointer waits outside a queue full of younger accesses of its own kind, so
  // nothing can retire. The core flushes younger work that holds no entry of that queue every FULL_TIMEOUT/2
  // cycles from the cycle in which the queue's ready falls. The youngest entry must still be reported no later
  // than FULL_TIMEOUT + 3 cycles after the queue filled (Ordering replay).
  task automatic case_full_queue_under_flushes(bit store_queue);
    bit [29:0] line;
    bit [29:0] other;
    lsu_op oldest;
    lsu_op entries[$];
    lsu_op youngest;
    bit [7:0] flush_age;
    longint timeout;
    longint period;
    longint filled;
    longint deadline;
    int depth;
    int flushes;
    string queue_name;
    queue_name = store_queue ? "store" : "load";
    line = port_line(store_queue ? 0 : 1, 44);
    other = port_line(store_queue ? 2 : 3, 45);
    warm(line, 2);
    warm(other, 2);
    wait_quiet(400);
    timeout = reg_full_timeout[15:0] == 0 ? 1 : longint'(reg_full_timeout[15:0]);
    period = timeout / 2 > 0 ? timeout / 2 : 1;
    depth = store_queue ? sq_depth : LQ_DEPTH;

    // Oldest access held back, the queue filled behind it
    if (store_queue)
      oldest = add_store(dword_address(line, 0), 8'hFF, {$urandom(), $urandom()});
    else
      oldest = add_load(dword_address(line, 0), 8'hFF);
    oldest.hold_issue = 1;
    for (int i = 0; i < depth; i++)
      if (store_queue)
        entries.push_back(add_store(dword_address(line, 1 + i % 7), 8'(1 << (i % 8)), {$urandom(), $urandom()}));
      else
        entries.push_back(add_load(dword_address(line, i % 8), 8'hFF));
    youngest = entries[depth - 1];

    // Younger work of the other kind, which the flushes remove
    flush_age = next_age;
    if (store_queue) begin
      next_age = next_age + 8'd1;
      for (int i = 0; i < 3; i++)
        void'(add_load(dword_address(other, i), 8'hFF));
    end else begin
      void'(add_store(dword_address(other, 0), 8'hFF, {$urandom(), $urandom()}));
    end

    wait_for(youngest, "taken", 400);
    filled = youngest.taken_edge;
    deadline = filled + timeout + ORD_WINDOW;
    oldest.hold_issue = 0;
    flushes = 0;
    while (youngest.last_flagged_at < 0 && now < filled + 3 * timeout + 8) begin
      if (now + 1 >= filled && (now + 1 - filled) % period == 0 && !flush_pending) begin
        request_flush(flush_age);
        flushes++;
      end
      cycles(1);
    end
    if (youngest.last_flagged_at < 0)
      fail($sformatf("full %s queue under %0d flushes of younger work every %0d cycles: its youngest entry (age %0d) was not reported within %0d cycles of the queue filling, FULL_TIMEOUT + 3 is %0d",
                     queue_name, flushes, period, youngest.age, now - filled, timeout + ORD_WINDOW));
    else if (youngest.last_flagged_at > deadline)
      fail($sformatf("full %s queue under %0d flushes of younger work every %0d cycles: its youngest entry (age %0d) was reported %0d cycles after the queue filled, FULL_TIMEOUT + 3 is %0d",
                     queue_name, flushes, period, youngest.age, youngest.last_flagged_at - filled,
                     timeout + ORD_WINDOW));
    else
      note($sformatf("full %s queue under flushes: youngest reported %0d cycles after the queue filled", queue_name,
                     youngest.last_flagged_at - filled));
    wait_quiet(3000);
    case_done($sformatf("full_%s_queue_under_younger_flushes", queue_name));
  endtask

  // Victim choice beside a pinned line whose stale tag sits in an invalid way. Lines A0 to A7 fill ways 0 to 7
  // of an empty set, snoops invalidate A0 and A1, and A1 comes back into way 0, which leaves its old tag in the
  // invalid way 1. A store to A1 retires, and while its drain pins A1 a load of a new line misses in the set.
  // Way 1 is the lowest invalid way, so every valid line must stay (L2 channels). The load is issued `lag` cycles
  // after the store retires.
  task automatic victim_beside_stale_tag(int set, int lag, int tag, output bit evicted);
    bit [29:0] lines[8];
    bit [29:0] newcomer;
    lsu_op store;
    lsu_op load;
    lsu_op probe;
    longint released;
    string name;
    name = $sformatf("victim_beside_stale_pinned_tag_lag_%0d", lag);
    evicted = 0;
    clear_set_for_installs(set);
    for (int way = 0; way < 8; way++) begin
      lines[way] = port_line(tag + way, set);
      warm(lines[way], 2);
    end
    newcomer = port_line(tag + 8, set);
    wait_quiet(400);

    // Ways 0 and 1 invalid, A1 back in way 0
    queue_snoop(lines[0], 1);
    queue_snoop(lines[1], 1);
    wait_quiet(400);
    cycles(OTHER_WRITE_DELAY + 4);
    warm(lines[1], 2);
    wait_quiet(400);

    // The drain of a store to A1 and a miss in the set
    store = add_store(dword_address(lines[1], 2), 8'hFF, {$urandom(), $urandom()});
    store.hold_retire = 1;
    load = add_load(dword_address(newcomer, 0), 8'hFF);
    load.hold_issue = 1;
    wait_for(store, "taken", 100);
    cycles(8);
    released = now;
    store.hold_retire = 0;
    load.issue_after = released + 1 + lag;
    load.hold_issue = 0;
    wait_for(load, "retired", 400);
    wait_quiet(600);

    // Valid lines first, since each miss below chooses a victim again
    for (int way = 1; way < 8; way++) begin
      probe = add_load(dword_address(lines[way], 3), 8'hFF);
      wait_for(probe, "retired", 400);
      if (probe.replays > 0 && probe.first_cause == CAUSE_MISS) begin
        evicted = 1;
        fail($sformatf("%s: line %h, valid in set %0d, was evicted by the miss of line %h although way 1 was invalid (it held only the stale tag of the pinned line %h)",
                       name, lines[way], set, newcomer, lines[1]));
        break;
      end
    end
    wait_quiet(600);
  endtask

  task automatic case_victim_beside_stale_pinned_tag();
    bit evicted;
    for (int lag = 0; lag < 6; lag++) begin
      victim_beside_stale_tag(9 + lag, lag, 16 + 16 * lag, evicted);
      if (evicted)
        break;
    end
    case_done("victim_beside_stale_pinned_tag");
  endtask

  // A counter cleared while a load arrives at every edge. The clear takes effect no later than the control clock
  // edge at which cfg_bvalid rises, and only the event in the clear's own cycle may be missed, so every event
  // after that edge must be counted (Configuration registers). The write's address and data go in the given order.
  task automatic counter_clear_beside_events(int counter, int order);
    axi_txn txn;
    bit [11:0] address;
    bit [31:0] value;
    longint response_edge;
    longint after;
    longint upper;
    string name;
    address = 12'h100 + 12'(4 * counter);
    name = $sformatf("counter_%0d_clear_order_%0d", counter, order);
    stream_over(24'h3E_0100 + 4 * counter + 16 * order, 8);
    cycles(20);
    txn = new();
    txn.write = 1;
    txn.addr = address;
    txn.data = 32'd0;
    txn.strb = 4'hF;
    txn.order = order;
    txn.check = 1;
    txn.expect_value = 32'hFFFF_FFFF;
    txn.addr_edge = 0;
    axi_queue.push_back(txn);
    response_edge = -1;
    for (int guard = 0; guard < 200 && !txn.done; guard++) begin
      cycles(1);
      if (response_edge < 0 && cfg_bvalid)
        response_edge = now;
    end
    cycles(8);
    stop_stream();
    if (response_edge < 0) begin
      fail($sformatf("%s: no write response", name));
      return;
    end
    if (counter_at(counter, response_edge + 1) - counter_at(counter, response_edge - 1) != 2)
      fail($sformatf("%s: set-up, no event at both edges %0d and %0d", name, response_edge, response_edge + 1));
    after = counter_total[counter] - counter_at(counter, response_edge);
    upper = counter_total[counter] - counter_at(counter, txn.addr_edge - 1);
    cfg_read(address, value);
    if (longint'(value) < after)
      fail($sformatf("%s: counter %h read %0d after its clear, but %0d events came after edge %0d, at which cfg_bvalid rose",
                     name, address, value, after, response_edge));
    else if (longint'(value) > upper)
      fail($sformatf("%s: counter %h read %0d after its clear, but only %0d events came from the write's first transfer on",
                     name, address, value, upper));
    note($sformatf("%s: read %0d, %0d events after the response edge", name, value, after));
  endtask

  task automatic case_counter_clear_beside_events();
    int errors;
    errors = error_count;
    for (int order = 0; order < 3 && error_count == errors; order++) begin
      counter_clear_beside_events(0, order);
      if (error_count == errors)
        counter_clear_beside_events(1, order);
    end
    case_done("counter_clear_drops_only_its_own_cycle");
  endtask

  // A reported age holds back every later flag at or younger than it until the core flushes from that age or
  // the age retires (Ordering replay). Load A (or an atomic A) is reported for a late older store to its bytes,
  // and the core waits before it flushes. An invalidating snoop then flags an older load B, which retires `lag`
  // cycles after the snoop's transfer, so that B may be reported as an age retired in the last two cycles. For a
  // load A another older store to its bytes follows. No report at or younger than A may come before the flush.
  // Returns whether B was reported after its retirement.
  task automatic report_hold_back(bit atomic, int lag, int tag, output bit reached);
    bit [29:0] line;
    bit [29:0] other;
    lsu_op older_load;
    lsu_op second;
    lsu_op first;
    lsu_op target;
    snoop_record record;
    longint queued;
    longint reported;
    longint older_report;
    longint start;
    string name;
    name = $sformatf("report_hold_back_%0s_lag_%0d", atomic ? "atomic" : "load", lag);
    reached = 0;
    line = port_line(tag, 46);
    other = port_line(tag + 1, 47);
    warm(line, 2);
    warm(other, 2);
    wait_quiet(400);
    flush_wait = 60;

    older_load = add_load(dword_address(other, 0), 8'hFF);
    older_load.hold_retire = 1;
    second = add_store(dword_address(line, 3), 8'h0F, {$urandom(), $urandom()});
    second.hold_issue = 1;
    first = add_store(dword_address(line, 3), 8'hF0, {$urandom(), $urandom()});
    first.hold_issue = 1;
    if (atomic)
      target = add_atomic(dword_address(line, 3), 4'd2, 8'hFF, 64'd5);
    else
      target = add_load(dword_address(line, 3), 8'hFF);
    wait_for(older_load, "done", 100);
    wait_for(target, "taken", 100);
    if (!atomic)
      wait_for(target, "done", 100);
    cycles(30);

    // First report
    first.hold_issue = 0;
    wait_for(first, "taken", 100);
    start = now;
    while (target.last_flagged_at < 0 && now < start + 10)
      cycles(1);
    if (target.last_flagged_at < 0) begin
      fail($sformatf("%s: %s was not reported after an older store to its bytes", name, target.describe()));
      first.hold_issue = 0;
      second.hold_issue = 0;
      older_load.hold_retire = 0;
      wait_quiet(1000);
      flush_wait = 0;
      return;
    end
    reported = target.last_flagged_at;

    // Snoop of the older load's line, and its retirement
    queue_snoop(other, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    queued = now;
    while (now < queued + lag)
      cycles(1);
    older_load.hold_retire = 0;
    while (!record.responded && now < queued + 60)
      cycles(1);
    cycles(4);
    older_report = -1;
    foreach (ord_log_age[i])
      if (ord_log_age[i] == older_load.age && ord_log_edge[i] > record.taken_edge && older_load.retired &&
          ord_log_edge[i] >= older_load.retired_edge) begin
        reached = 1;
        older_report = ord_log_edge[i];
      end

    // A second late store to the load's bytes
    if (reached && !atomic) begin
      second.hold_issue = 0;
      wait_for(second, "taken", 40);
      cycles(6);
    end
    while (target.flushes == 0 && now < reported + 200)
      cycles(1);
    if (reached)
      foreach (ord_log_age[i])
        if (ord_log_edge[i] > reported && ord_log_edge[i] < last_flush_edge &&
            older_or_same(target.age, ord_log_age[i]))
          fail($sformatf("%s: age %0d was reported at %0d, after age %0d was reported at %0d and before the flush at %0d; the report of the retired older age %0d at %0d must not end the hold-back",
                         name, ord_log_age[i], ord_log_edge[i], target.age, reported, last_flush_edge,
                         older_load.age, older_report));
    second.hold_issue = 0;
    wait_quiet(1000);
    flush_wait = 0;
    note($sformatf("%s: older load reported after its retirement %0d", name, reached));
  endtask

  // B is reported as a retired age only when its retirement falls between the snoop's flag and the report, so the
  // retirement steps through the cycles around the snoop's tag write
  task automatic case_report_hold_back(bit atomic);
    bit reached;
    int count;
    int errors;
    count = 0;
    for (int lag = 6; lag < 12; lag++) begin
      errors = error_count;
      report_hold_back(atomic, lag, 64 + 32 * atomic + 2 * lag, reached);
      count += reached;
      if (error_count != errors)
        break;
    end
    if (count == 0)
      fail($sformatf("report hold-back (%s): the older load was never reported after its retirement, so the case did not run",
                     atomic ? "atomic" : "load"));
    case_done($sformatf("report_hold_back_%0s_beside_retired_report", atomic ? "atomic" : "load"));
  endtask

  // A stream of snoops that miss, one offered at every edge, while one store drains. Only a tag write takes the
  // duplicate tag from the stream, one cycle each (Snoops). A store into a line already in M changes no state, so the
  // stream loses no cycle. A line in E goes to M with one tag write, and a store that misses and is granted M
  // writes the tag once, at the install. The snoops go to absent lines of the store's own set or of another set.
  // The stores-drained counter, read while the stream runs, shows that the write landed inside it.
  task automatic snoop_stream_beside_drain(string name, int grant, bit store_miss, bit same_set, bit dirty_first,
                                           int allowed, int tag);
    bit [29:0] line;
    int set;
    int snoop_set;
    int count;
    int lost_takes;
    int lost_answers;
    lsu_op store;
    snoop_record records[$];
    axi_txn txn;
    bit [31:0] drained_before;
    longint drained;
    longint stop_at;
    set = 20 + tag % 8;
    snoop_set = same_set ? set : set + 8;
    line = port_line(tag, set);
    if (store_miss) begin
      grant_override[line] = grant;
    end else begin
      warm(line, grant);
      if (dirty_first) begin
        store = add_store(dword_address(line, 5), 8'hFF, {$urandom(), $urandom()});
        wait_for(store, "retired", 100);
      end
    end
    wait_quiet(600);
    wait_drained();
    cycles(20);
    cfg_read(12'h10C, drained_before);

    // Stream, with the store taken a few snoops in
    count = 0;
    drained = -1;
    stop_at = -1;
    txn = null;
    store = null;
    for (int guard = 0; guard < 600; guard++) begin
      if (stop_at < 0 || now < stop_at)
        while (snoop_queue.size() < 8) begin
          records.push_back(queue_expected(port_line(tag + 64 + count, snoop_set), count % 2, 0, 0, 0));
          count++;
        end
      if (guard == 8)
        store = add_store(dword_address(line, 1), 8'h3C, {$urandom(), $urandom()});
      if (store != null && store.retired && drained < 0 && txn == null) begin
        txn = new();
        txn.write = 0;
        txn.addr = 12'h10C;
        txn.check = 1;
        txn.expect_value = 32'hFFFF_FFFF;
        txn.addr_edge = 0;
        axi_queue.push_back(txn);
      end
      if (txn != null && txn.done) begin
        if (txn.rdata != drained_before) begin
          drained = now;
          stop_at = now + 8;
        end
        txn = null;
      end
      if (stop_at >= 0 && now >= stop_at && snoop_queue.size() == 0 && snoop_present == null)
        break;
      cycles(1);
    end
    wait_answered(records, 200);
    if (drained < 0 || snoop_waiting()) begin
      fail($sformatf("%s: set-up, the store's write was not seen inside the snoop stream", name));
    end else if (records[records.size() - 1].responded) begin
      lost_takes = int'(records[records.size() - 1].taken_edge - records[0].taken_edge + 1) - records.size();
      lost_answers = int'(records[records.size() - 1].resp_edge - records[0].resp_edge + 1) - records.size();
      if (lost_takes > allowed || lost_answers > allowed)
        fail($sformatf("%s: a stream of %0d snoops that miss lost %0d take and %0d answer cycles while one store drained, %0d allowed",
                       name, records.size(), lost_takes, lost_answers, allowed));
      note($sformatf("%s: %0d snoops, %0d take and %0d answer cycles lost, write seen by %0d", name, records.size(),
                     lost_takes, lost_answers, drained));
    end
    grant_override.delete(line);
    wait_quiet(600);
    case_done(name);
  endtask

  task automatic port_snoop_cases();
    fork snoop_stream_beside_drain("snoop_stream_beside_drain_into_m_line", 3, 0, 0, 0, 0, 0); join
    fork snoop_stream_beside_drain("snoop_stream_beside_drain_into_m_line_same_set", 3, 0, 1, 0, 0, 1); join
    fork snoop_stream_beside_drain("snoop_stream_beside_drain_into_line_made_m", 2, 0, 0, 1, 0, 2); join
    fork snoop_stream_beside_drain("snoop_stream_beside_drain_into_e_line", 2, 0, 0, 0, 1, 3); join
    fork snoop_stream_beside_drain("snoop_stream_beside_store_miss_granted_m", 3, 1, 0, 0, 1, 4); join
  endtask

  function automatic void release_slow_fill(bit [29:0] line);
    foreach (misses[i])
      if (misses[i] != null && misses[i].line == line)
        misses[i].ready_at = now;
    fill_latency_override.delete(line);
  endfunction

  // Atomic A2 misses on line Y, and the older atomic A1 misses on line X, whose fill the L2 keeps back. A1 is taken
  // 12 cycles after A2, or once A2's request for Y has gone out. The retirement pointer stays at an older load, so
  // neither atomic can return its result. A2 waits only for events on its own line, so it asks for Y while A1
  // waits. Y is granted E and held for A2, and an invalidating snoop of Y comes in the cycle after its last beat.
  // A2 is favoured and must execute within FILL_HOLD cycles of that beat (Atomics, L2 channels), and its lock then
  // holds the snoop off until its result. A snoop answered while A2 has neither returned its result nor been
  // reported shows that A2 did not lock Y within the hold.
  task automatic younger_atomic_held_fill(bit after_request, int tag);
    bit [29:0] held_line;
    bit [29:0] slow_line;
    bit [29:0] blocker_line;
    lsu_op blocker;
    lsu_op older;
    lsu_op younger;
    snoop_record record;
    longint requested;
    longint filled;
    longint start;
    int saved_hold;
    int saved_holdoff;
    bit released;
    string name;
    name = after_request ? "younger_atomic_held_fill_older_after_request" : "younger_atomic_held_fill_older_12_later";
    held_line = port_line(tag, 40);
    slow_line = port_line(tag + 1, 41);
    blocker_line = port_line(tag + 2, 42);
    saved_hold = int'(reg_fill_hold);
    saved_holdoff = int'(reg_holdoff);
    cfg_write(12'h00C, 32'd16);
    cfg_write(12'h004, 32'd300);
    warm(blocker_line, 2);
    wait_quiet(400);

    // Stores retired by earlier cases are drained first, so that the hold meets only the two atomics
    wait_drained();

    blocker = add_load(dword_address(blocker_line, 0), 8'hFF);
    blocker.hold_retire = 1;
    older = add_atomic(dword_address(slow_line, 0), 4'd2, 8'hFF, 64'd1);
    older.hold_issue = 1;
    younger = add_atomic(dword_address(held_line, 0), 4'd2, 8'hFF, 64'd2);
    grant_override[held_line] = 2;
    grant_override[slow_line] = 2;
    fill_latency_override[slow_line] = 400;
    fill_latency_override[held_line] = 60;
    wait_for(blocker, "done", 100);
    wait_for(younger, "taken", 100);
    start = now;
    if (after_request)
      while (!line_request_edge.exists(held_line) && now < start + 100)
        cycles(1);
    else
      cycles(11);
    older.hold_issue = 0;
    wait_for(older, "taken", 40);

    // A2 asks for Y while A1 waits for X
    while (!line_request_edge.exists(held_line) && !line_fill_edge.exists(slow_line) && now < start + 600)
      cycles(1);
    requested = line_request_edge.exists(held_line) ? line_request_edge[held_line] : -1;
    if (requested < 0 || (line_fill_edge.exists(slow_line) && line_fill_edge[slow_line] <= requested)) begin
      fail($sformatf("%s: %s did not ask for its line while the older %s waited for another line (%0d cycles after its transfer)",
                     name, younger.describe(), older.describe(), now - younger.taken_edge));
    end else begin
      while (!line_fill_edge.exists(held_line) && now < requested + 200)
        cycles(1);
      if (!line_fill_edge.exists(held_line)) begin
        fail($sformatf("%s: set-up, line %h was not filled", name, held_line));
      end else begin
        filled = line_fill_edge[held_line];
        if (!line_requested(slow_line) || older.done)
          fail($sformatf("%s: set-up, the older atomic was not waiting for its line at the fill", name));
        queue_snoop(held_line, 1);
        record = snoop_queue[snoop_queue.size() - 1];

        // Past the hold and the 40 cycles in which a snoop that waits only for the hold is answered, the older
        // line's fill and the retirement are let go, and the snoop must still wait for A2's result
        released = 0;
        while (!record.responded && now < filled + 1000) begin
          if (!released && now >= filled + longint'(reg_fill_hold) + HOLD_SNOOP_CYCLES + 8) begin
            release_slow_fill(slow_line);
            blocker.hold_retire = 0;
            released = 1;
          end
          cycles(1);
        end
        if (!record.responded)
          fail($sformatf("%s: the snoop of line %h was never answered", name, held_line));
        else if (younger.last_flagged_at < 0 && (!younger.done || younger.done_at > record.resp_edge))
          fail($sformatf("%s: the snoop of line %h, taken after its last beat at %0d, was answered %0d cycles after that beat, before %s returned its result, so the atomic did not execute within FILL_HOLD (%0d) cycles while the older %s waited for its line",
                         name, held_line, filled, record.resp_edge - filled, younger.describe(), reg_fill_hold,
                         older.describe()));
        else if (line_request_edge[held_line] != requested && line_request_edge[held_line] < record.resp_edge)
          fail($sformatf("%s: %s asked for line %h again before the snoop was answered", name, younger.describe(),
                         held_line));
        note($sformatf("%s: request %0d, last beat %0d, snoop answered %0d, younger result %0d", name, requested,
                       filled, record.responded ? record.resp_edge : -1, younger.done ? younger.done_at : -1));
      end
    end

    release_slow_fill(slow_line);
    fill_latency_override.delete(held_line);
    blocker.hold_retire = 0;
    wait_quiet(2000);
    grant_override.delete(held_line);
    grant_override.delete(slow_line);
    cfg_write(12'h004, 32'(saved_holdoff));
    cfg_write(12'h00C, 32'(saved_hold));
    case_done(name);
  endtask

  task automatic port_atomic_cases();
    fork younger_atomic_held_fill(0, 160); join
    fork younger_atomic_held_fill(1, 164); join
  endtask

  task automatic port_directed_cases();
    fork case_full_queue_under_flushes(1); join
    fork case_full_queue_under_flushes(0); join
    fork case_victim_beside_stale_pinned_tag(); join
    fork case_counter_clear_beside_events(); join
    fork case_report_hold_back(0); join
    fork case_report_hold_back(1); join
  endtask
