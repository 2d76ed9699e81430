// Directed cases on queue age order, the fill hold, victim choice and tag scrubs, included in latina_lsu_tb

  localparam int HOLD_SNOOP_CYCLES = 40;
  localparam int HOLD_STORE_CYCLES = 24;

  // Two loads to one doubleword sit in the given load-queue entries, the one in the higher entry older when asked.
  // A late older store flags both in one cycle, and only the older may be reported.
  task automatic case_age_pair(int low_entry, int high_entry, bit high_older);
    bit [29:0] line;
    bit [29:0] target_line;
    lsu_op first;
    lsu_op store;
    lsu_op late_older;
    lsu_op low_load;
    lsu_op high_load;
    lsu_op last_filler;
    lsu_op older_load;
    lsu_op younger_load;
    longint start;
    line = make_line(64, 29);
    target_line = make_line(65, 30);
    warm(line, 2);
    warm(target_line, 2);
    wait_quiet(400);
    first = add_load(dword_address(line, 0), 8'hFF);
    first.hold_issue = 1;
    store = add_store(dword_address(target_line, 5), 8'hFF, {$urandom(), $urandom()});
    store.hold_issue = 1;
    late_older = null;
    if (high_older) begin
      late_older = add_load(dword_address(target_line, 5), 8'hFF);
      late_older.hold_issue = 1;
    end
    last_filler = null;
    for (int i = 0; i < low_entry; i++)
      last_filler = add_load(dword_address(line, i % 8), 8'hFF);
    low_load = add_load(dword_address(target_line, 5), 8'hFF);
    for (int i = low_entry + 1; i < high_entry; i++)
      last_filler = add_load(dword_address(line, i % 8), 8'hFF);
    if (high_older) begin
      wait_for(last_filler, "taken", 400);
      late_older.hold_issue = 0;
      high_load = late_older;
    end else begin
      high_load = add_load(dword_address(target_line, 5), 8'hFF);
    end
    wait_for(high_load, "done", 400);

    // One more load after the pair, so that every order bit sees a later allocation
    if (high_entry < LQ_DEPTH - 1)
      wait_for(add_load(dword_address(line, 7), 8'hFF), "done", 200);
    cycles(4);
    older_load = high_older ? high_load : low_load;
    younger_load = high_older ? low_load : high_load;

    start = now;
    store.hold_issue = 0;
    while (older_load.last_flagged_at < 0 && now < start + 100)
      cycles(1);
    if (older_load.last_flagged_at < 0)
      fail($sformatf("the older of two loads in load-queue entries %0d and %0d was not reported", low_entry, high_entry));
    first.hold_issue = 0;
    wait_quiet(2000);
    if (younger_load.last_flagged_at >= 0)
      fail($sformatf("entries %0d and %0d: the younger flagged load was reported, not the older", low_entry,
                     high_entry));
    case_done($sformatf("oldest_of_entries_%0d_and_%0d%s", low_entry, high_entry, high_older ? "_reversed" : ""));
  endtask

  // A full load queue whose two youngest loads sit in entries 4 and 5, with ages that differ in bit 0, flags
  // exactly the youngest age after FULL_TIMEOUT
  task automatic case_full_queue_youngest_entry();
    bit [29:0] line;
    bit [29:0] other_line;
    lsu_op first;
    lsu_op fillers[$];
    lsu_op backs[$];
    lsu_op second;
    lsu_op youngest;
    longint start;
    line = make_line(66, 31);
    other_line = make_line(67, 32);
    warm(line, 2);
    wait_quiet(400);
    first = add_load(dword_address(line, 0), 8'hFF);
    first.hold_issue = 1;
    for (int i = 0; i < 4; i++)
      fillers.push_back(add_load(dword_address(line, i), 8'hFF));
    for (int i = 6; i < LQ_DEPTH; i++) begin
      backs.push_back(add_load(dword_address(line, i % 8), 8'hFF));
      backs[backs.size() - 1].hold_issue = 1;
    end
    if (next_age[0] == 1'b0)
      void'(add_store(dword_address(other_line, 0), 8'hFF, {$urandom(), $urandom()}));
    second = add_load(dword_address(line, 5), 8'hFF);
    second.hold_issue = 1;
    youngest = add_load(dword_address(line, 4), 8'hFF);
    wait_for(youngest, "taken", 400);
    second.hold_issue = 0;
    wait_for(second, "taken", 100);
    foreach (backs[i])
      backs[i].hold_issue = 0;
    wait_for(backs[backs.size() - 1], "taken", 200);
    start = now;
    while (youngest.last_flagged_at < 0 && now < start + 200)
      cycles(1);
    if (youngest.last_flagged_at < 0)
      fail($sformatf("a full load queue whose youngest load (age %0d) sits in entry 4 did not report it",
                     youngest.age));
    if (second.last_flagged_at >= 0)
      fail("a full load queue reported its second youngest load");
    first.hold_issue = 0;
    wait_quiet(2000);
    case_done("full_load_queue_youngest_in_entry_4");
  endtask

  // After the scrubs of a set with a tag parity error in every way, further reads of the set find no error
  task automatic case_parity_set_cleaned();
    int slot;
    bit [29:0] line;
    bit [29:0] other_line;
    lsu_op load;
    slot = fault_slot(0);
    if (slot < 0) begin
      note("no tag fault is given, so the scrub case is left out");
      return;
    end
    cycles(SCRUB_CYCLES);
    cfg_expect(12'h010, 32'd0);
    line = make_line(400, fault_row[slot]);
    other_line = make_line(401, fault_row[slot]);
    load = add_load(dword_address(line, 1), 8'hFF);
    wait_for(load, "retired", 400);
    warm(other_line, 2);
    cycles(20);
    reg_parity_log = 0;
    cfg_expect(12'h010, 32'd0);
    if (load.replays != 0)
      fail($sformatf("a load to the scrubbed set %0d replayed with cause %0d", fault_row[slot], load.first_cause));
    case_done("tag_parity_set_cleaned");
  endtask

  // Invalidates every line that the reference holds in the set, so that fills take ways 0 to 7 in order
  task automatic empty_set(int set);
    bit [29:0] lines[$];
    foreach (reference.state[line])
      if (set_of(line) == set && reference.state[line] != LINE_I)
        lines.push_back(line);
    foreach (lines[i])
      if (snoop_allowed(lines[i]))
        queue_snoop(lines[i], 1);
    wait_quiet(1000);
    cycles(OTHER_WRITE_DELAY + 4);
  endtask

  function automatic bit [29:0] spare_line(int tag, int set);
    return make_line(24'h3C_0000 + tag, set);
  endfunction

  // A line used last in its set is not the next victim there, whatever other sets of its pseudo-LRU group use
  // in between. Ways 1, 2 and 4 of a neighbouring set are used after it, which would point a tree updated by
  // another set's use at way 0.
  task automatic case_used_line_kept_beside(int set, int neighbour);
    bit [29:0] lines[8];
    bit [29:0] others[8];
    bit [29:0] newcomer;
    lsu_op load;
    empty_set(set);
    empty_set(neighbour);
    for (int w = 0; w < 8; w++) begin
      lines[w] = spare_line(w, set);
      warm(lines[w], 2);
    end
    for (int w = 0; w < 8; w++) begin
      others[w] = spare_line(16 + w, neighbour);
      warm(others[w], 2);
    end
    wait_quiet(400);
    load = add_load(dword_address(lines[0], 1), 8'hFF);
    wait_for(load, "retired", 200);
    foreach (others[w])
      if (w == 1 || w == 2 || w == 4) begin
        load = add_load(dword_address(others[w], 2), 8'hFF);
        wait_for(load, "retired", 200);
      end
    newcomer = spare_line(32, set);
    warm(newcomer, 2);
    wait_quiet(400);
    load = add_load(dword_address(lines[0], 3), 8'hFF);
    wait_for(load, "retired", 400);
    if (load.replays > 0 && load.first_cause == CAUSE_MISS)
      fail($sformatf("set %0d: line %h was evicted by the next miss right after it was used", set, lines[0]));
    case_done($sformatf("used_line_kept_set_%0d_beside_set_%0d", set, neighbour));
  endtask

  // A load's miss request in the given miss-table entry waits behind another entry's request, which l2_req_ready
  // keeps on the port, when a store to the line retires. The load, issued again, finds the store, so the request,
  // not offered yet, must go out exclusive. The fill is then held for the store, and an invalidating snoop right after the fill finds the store's data. Under a load
  // stream the store gets the array slot only through the fill hold.
  task automatic case_store_joins_waiting_miss(int entry, bit stream);
    bit [29:0] line;
    bit [29:0] busy_lines[$];
    lsu_op store;
    lsu_op load;
    snoop_record record;
    bit seen;
    bit excl;
    longint start;
    longint filled;
    int saved_hold;
    line = spare_line(40 + entry + 4 * stream, 33 + entry);
    saved_hold = int'(reg_fill_hold);
    cfg_write(12'h00C, 32'd255);
    if (stream)
      stream_over(24'h3C_0100, 48);

    // The store is older than every load below, so that it can retire while they wait
    store = add_store(dword_address(line, 1), 8'hFF, {$urandom(), $urandom()});
    store.hold_issue = 1;

    // Entries below the given one wait for slow fills, the last of them with its request held on the port
    for (int i = 0; i < entry; i++) begin
      busy_lines.push_back(spare_line(128 + i + 4 * stream, 37 + i));
      fill_latency_override[busy_lines[i]] = 100;
      if (i == entry - 1)
        req_ready_pct = 0;
      void'(add_load(dword_address(busy_lines[i], 0), 8'hFF));
      start = now;
      while (!(i < entry - 1 ? line_request_edge.exists(busy_lines[i]) : l2_req_valid && l2_req_addr == busy_lines[i])
             && now < start + 100)
        cycles(1);
    end
    load = add_load(dword_address(line, 2), 8'hFF);
    wait_for(load, "taken", 100);
    cycles(6);
    store.hold_issue = 0;
    wait_for(store, "retired", 100);
    cycles(20);
    fill_latency_override[line] = 12;
    req_ready_pct = 100;
    seen = 0;
    excl = 0;
    start = now;
    while (!seen && now < start + 40) begin
      cycles(1);
      if (l2_req_valid && l2_req_ready && l2_req_addr == line) begin
        seen = 1;
        excl = l2_req_excl;
      end
    end
    if (!seen)
      fail($sformatf("entry %0d: no miss request for line %h", entry, line));
    else if (!excl)
      fail($sformatf("entry %0d: a load's request, not yet offered while a retired store waited to own its line, went out shared",
                     entry));

    // Snoop at the install
    while (line_requested(line) && now < start + 200)
      cycles(1);
    filled = now;
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    record.expect_set = 1;
    record.expect_hit = 1;
    record.expect_dirty = 1;
    while (!record.responded && now < filled + 400)
      cycles(1);
    if (!record.responded)
      fail($sformatf("entry %0d: the snoop after the fill was not answered", entry));
    else if (record.resp_edge > filled + HOLD_STORE_CYCLES + HOLD_SNOOP_CYCLES)
      fail($sformatf("entry %0d: the snoop was answered %0d cycles after the install, although the held store had drained",
                     entry, record.resp_edge - filled));
    note($sformatf("entry %0d: snoop answered %0d cycles after the install", entry, record.resp_edge - filled));
    if (stream)
      stop_stream();
    wait_quiet(1000);
    fill_latency_override.delete(line);
    foreach (busy_lines[i])
      fill_latency_override.delete(busy_lines[i]);
    cfg_write(12'h00C, 32'(saved_hold));
    case_done($sformatf("store_joins_waiting_miss_entry_%0d%s", entry, stream ? "_under_loads" : ""));
  endtask

  // The load that a fill is held for is flushed before it uses the line, which ends the hold, so a snoop waiting
  // for the line goes on
  task automatic case_hold_of_flushed_load(int entry);
    bit [29:0] line;
    bit [29:0] busy_lines[$];
    lsu_op load;
    snoop_record record;
    longint start;
    longint flushed;
    int saved_hold;
    line = spare_line(56 + entry, 41 + entry);
    saved_hold = int'(reg_fill_hold);
    cfg_write(12'h00C, 32'd255);
    for (int i = 0; i < entry; i++) begin
      busy_lines.push_back(spare_line(60 + i, 45 + i));
      fill_latency_override[busy_lines[i]] = 150;
      void'(add_load(dword_address(busy_lines[i], 0), 8'hFF));
    end
    start = now;
    foreach (busy_lines[i])
      while (!line_request_edge.exists(busy_lines[i]) && now < start + 200)
        cycles(1);
    fill_latency_override[line] = 16;
    load = add_load(dword_address(line, 3), 8'hFF);
    wait_for(load, "taken", 100);
    load.hold_issue = 1;
    while (!line_request_edge.exists(line) && now < start + 300)
      cycles(1);
    while (line_requested(line) && now < start + 400)
      cycles(1);
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    cycles(8);
    if (record.responded)
      fail($sformatf("entry %0d: a snoop right after the fill did not wait for the load that missed", entry));
    flush_pending = 1;
    flush_pending_age = load.age;
    flush_at = now;
    cycles(1);
    flushed = now;
    while (!record.responded && now < flushed + 400)
      cycles(1);
    if (!record.responded)
      fail($sformatf("entry %0d: the snoop was not answered after the flush", entry));
    else if (record.resp_edge > flushed + HOLD_SNOOP_CYCLES)
      fail($sformatf("entry %0d: the snoop was answered %0d cycles after the flush of the load it waited for", entry,
                     record.resp_edge - flushed));
    note($sformatf("entry %0d: snoop answered %0d cycles after the flush", entry, record.resp_edge - flushed));
    load.hold_issue = 0;
    wait_quiet(1000);
    fill_latency_override.delete(line);
    foreach (busy_lines[i])
      fill_latency_override.delete(busy_lines[i]);
    cfg_write(12'h00C, 32'(saved_hold));
    case_done($sformatf("hold_of_flushed_load_entry_%0d", entry));
  endtask

  // A store retires while a load's miss request for its line waits behind another entry's request on the port,
  // and the load is kept from issuing again. The interface sends a load miss to a line that a store in the store
  // queue waits to own with l2_req_excl 1.
  task automatic case_waiting_miss_beside_retired_store();
    bit [29:0] line;
    bit [29:0] busy_lines[$];
    lsu_op store;
    lsu_op load;
    bit seen;
    bit excl;
    longint start;
    line = spare_line(200, 34);
    store = add_store(dword_address(line, 1), 8'hFF, {$urandom(), $urandom()});
    store.hold_issue = 1;
    for (int i = 0; i < 2; i++) begin
      busy_lines.push_back(spare_line(208 + i, 37 + i));
      fill_latency_override[busy_lines[i]] = 100;
      if (i == 1)
        req_ready_pct = 0;
      void'(add_load(dword_address(busy_lines[i], 0), 8'hFF));
      start = now;
      while (!(i == 0 ? line_request_edge.exists(busy_lines[i]) : l2_req_valid && l2_req_addr == busy_lines[i])
             && now < start + 100)
        cycles(1);
    end
    load = add_load(dword_address(line, 2), 8'hFF);
    wait_for(load, "taken", 100);
    load.hold_issue = 1;
    cycles(6);
    store.hold_issue = 0;
    wait_for(store, "retired", 100);
    cycles(20);
    req_ready_pct = 100;
    seen = 0;
    excl = 0;
    start = now;
    while (!seen && now < start + 40) begin
      cycles(1);
      if (l2_req_valid && l2_req_ready && l2_req_addr == line) begin
        seen = 1;
        excl = l2_req_excl;
      end
    end
    if (!seen)
      fail($sformatf("no miss request for line %h", line));
    else if (!excl)
      fail("a load's request, not yet offered while a retired store waited to own its line, went out shared");
    load.hold_issue = 0;
    wait_quiet(1000);
    foreach (busy_lines[i])
      fill_latency_override.delete(busy_lines[i]);
    case_done("waiting_miss_beside_retired_store");
  endtask

  // A load's miss request waits unsent while every request ahead of it is kept on the port by l2_req_ready, and an
  // atomic to the same line, older or younger than the load, comes to wait for the line. The load is kept from
  // issuing again, so only the waiting atomic can raise the request to exclusive. The fill is then held for the
  // atomic, which must lock the line ahead of a snoop taken right after the fill and run without a second request.
  // With FILL_HOLD at its reset value the older atomic can lose its first array slot to a tag write and come back
  // after its backoff, once the hold has ended, which the interface does not allow.
  task automatic case_atomic_joins_waiting_miss(int entry, bit atomic_older, int fill_hold, int busy_lag = -1);
    bit [29:0] line;
    bit [29:0] busy_lines[$];
    lsu_op atomic;
    lsu_op load;
    lsu_op busy;
    snoop_record record;
    bit seen;
    bit excl;
    longint start;
    longint sent;
    longint filled;
    int saved_hold;
    int tag_base;
    string name;
    name = $sformatf("atomic_%0s_joins_waiting_miss_entry_%0d_hold_%0d", atomic_older ? "older" : "younger", entry,
                     fill_hold);
    if (busy_lag >= 0)
      name = $sformatf("%0s_lag_%0d", name, busy_lag);
    // Lines of their own for each variant, so that a variant never finds the lines of one run before it
    tag_base = (fill_hold == 255) ? 0 : 16 + 8 * (busy_lag + 1);
    line = spare_line(216 + tag_base + entry + 4 * atomic_older, 50 + entry);
    grant_override[line] = 2;

    saved_hold = int'(reg_fill_hold);
    cfg_write(12'h00C, 32'(fill_hold));
    atomic = null;
    if (atomic_older) begin
      atomic = add_atomic(dword_address(line, 5), 4'd2, 8'hFF, {$urandom(), $urandom()});
      atomic.hold_issue = 1;
    end

    // Requests ahead of the load's stay on the port
    req_ready_pct = 0;
    for (int i = 0; i < entry; i++) begin
      busy_lines.push_back(spare_line(224 + tag_base + i + 4 * atomic_older, 54 + i));
      busy = add_load(dword_address(busy_lines[i], 0), 8'hFF);
      start = now;
      while (!(i == 0 ? l2_req_valid && l2_req_addr == busy_lines[0] : busy.replays > 0) && now < start + 100)
        cycles(1);
      if (i == 0 && !(l2_req_valid && l2_req_addr == busy_lines[0]))
        fail($sformatf("%s: the first request ahead is not waiting on the port", name));
      else if (i > 0 && (busy.replays == 0 || busy.first_cause != CAUSE_MISS))
        fail($sformatf("%s: the load to line %h did not miss", name, busy_lines[i]));
    end
    load = add_load(dword_address(line, 2), 8'hFF);
    wait_for(load, "taken", 100);
    load.hold_issue = 1;
    start = now;
    while (load.replays == 0 && now < start + 100)
      cycles(1);
    if (load.replays == 0 || load.first_cause != CAUSE_MISS)
      fail($sformatf("%s: the load to line %h did not miss", name, line));

    // The atomic comes to wait for the line while the request is unsent
    if (atomic_older)
      atomic.hold_issue = 0;
    else
      atomic = add_atomic(dword_address(line, 5), 4'd2, 8'hFF, {$urandom(), $urandom()});
    wait_for(atomic, "taken", 100);
    cycles(20);
    if (line_requested(line))
      fail($sformatf("%s: the load's request went out while every request ahead waited", name));
    // With a lag, the line's fill and the last busy line's fill are timed so that the busy line's install comes
    // BUSY_LAG cycles after the line's: the held atomic's first try then meets another line's install
    if (busy_lag >= 0) begin
      fill_latency_override[line] = 20;
      fill_latency_override[busy_lines[entry - 1]] = 20 + busy_lag;
    end
    req_ready_pct = 100;
    seen = 0;
    excl = 0;
    sent = 0;
    start = now;
    while (!seen && now < start + 60) begin
      cycles(1);
      if (l2_req_valid && l2_req_ready && l2_req_addr == line) begin
        seen = 1;
        excl = l2_req_excl;
      end
    end
    if (!seen)
      fail($sformatf("%s: no miss request for line %h", name, line));
    else
      sent = line_request_edge[line];
    if (seen && !excl)
      fail($sformatf("%s: a load's request, not yet offered while an atomic waited for its line, went out shared", name));

    // Snoop right after the last beat, while the fill is held
    while (line_requested(line) && now < start + 300)
      cycles(1);
    filled = now;
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    record.expect_set = 1;
    record.expect_hit = 1;
    record.expect_dirty = 1;
    load.hold_issue = 0;
    wait_for(atomic, "done", 600);
    if (seen && line_request_edge[line] != sent)
      fail($sformatf("%s: the atomic asked for its line again although the fill was held for it", name));
    while (!record.responded && now < filled + 800)
      cycles(1);
    if (!record.responded)
      fail($sformatf("%s: the snoop after the fill was not answered", name));
    note($sformatf("%s: atomic result %0d cycles and snoop answer %0d cycles after the install", name,
                   atomic.done_at - filled, record.resp_edge - filled));
    wait_quiet(1000);
    grant_override.delete(line);
    fill_latency_override.delete(line);
    foreach (busy_lines[i])
      fill_latency_override.delete(busy_lines[i]);
    cfg_write(12'h00C, 32'(saved_hold));
    case_done(name);
  endtask
