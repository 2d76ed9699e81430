  // Directed cases on atomics against loads and drains for the array slot

  localparam int SLOT_STREAM_LOADS = 30;
  localparam int SLOT_DRAIN_STORES = 12;

  function automatic bit [29:0] slot_line(int tag, int set);
    return make_line(24'h3F_0000 + tag, set);
  endfunction

  // A load kept from issue stands for a NOP at the retirement pointer. The unit never sees it, and nothing
  // younger retires until it is let go.
  function automatic lsu_op add_nop(bit [29:0] line);
    lsu_op nop;
    nop = add_load(dword_address(line, 0), 8'hFF);
    nop.hold_issue = 1;
    nop.hold_retire = 1;
    return nop;
  endfunction

  function automatic void release_nop(lsu_op nop);
    nop.hold_issue = 0;
    nop.hold_retire = 0;
  endfunction

  // Load L misses and is issued again only 120 cycles after its replay, so its fill stays held for it. A store
  // to L, older than the NOP, is taken at edge s, and an atomic on another held line, younger than the NOP,
  // `lag` edges later. From edge s-4 a load is offered at every edge. The atomic is neither at the retirement
  // pointer nor held for by a fill, so it may execute only in cycles that no load wants, and no case of the
  // ready table lets ld_ready fall while the stream lasts (Atomics, Handshakes).
  task automatic unfavoured_atomic_trial(int lag);
    bit [29:0] load_line;
    bit [29:0] atomic_line;
    bit [29:0] stream_line;
    lsu_op store;
    lsu_op nop;
    lsu_op load;
    lsu_op atomic;
    lsu_op stream[$];
    longint store_edge;
    longint first_offer;
    longint first_low;
    int low_cycles;
    int entries;
    bit flushed;
    string name;
    name = $sformatf("unfavoured_atomic_under_loads_lag_%0d", lag);
    load_line = slot_line(lag, 8 + lag);
    atomic_line = slot_line(16 + lag, 16 + lag);
    stream_line = slot_line(32 + lag, 24 + lag);
    warm(atomic_line, 2);
    warm(stream_line, 2);
    wait_quiet(400);
    wait_drained();

    // Program order
    store = add_store(dword_address(load_line, 1), 8'h0F, {$urandom(), $urandom()});
    store.hold_issue = 1;
    nop = add_nop(stream_line);
    load = add_load(dword_address(load_line, 0), 8'hFF);
    atomic = add_atomic(dword_address(atomic_line, 0), 4'd2, 8'hFF, 64'(lag));
    atomic.hold_issue = 1;
    for (int i = 0; i < SLOT_STREAM_LOADS; i++) begin
      stream.push_back(add_load(dword_address(stream_line, i % 8), 8'hFF));
      stream[i].hold_issue = 1;
    end
    grant_override[load_line] = 2;

    // Miss of L and its late reissue
    wait_for(load, "taken", 100);
    load.hold_issue = 1;
    store_edge = load.taken_edge + 45;
    while (load.replays == 0 && now < store_edge - 20)
      cycles(1);
    load.issue_after = load.replayed_at + 120;
    load.hold_issue = 0;

    // Store at s, atomic at s+lag, loads from s-4
    store.issue_after = store_edge - 1;
    store.hold_issue = 0;
    atomic.issue_after = store_edge + lag - 1;
    atomic.hold_issue = 0;
    foreach (stream[i]) begin
      stream[i].issue_after = store_edge - 5;
      stream[i].hold_issue = 0;
    end

    // Readies while the stream lasts
    first_offer = -1;
    first_low = -1;
    low_cycles = 0;
    entries = 0;
    flushed = 0;
    while (stream[SLOT_STREAM_LOADS - 1].first_taken_edge < 0 && now < store_edge + 200) begin
      cycles(1);
      if (rob_flush_valid)
        flushed = 1;
      if (!ld_valid || ld_present == null || ld_present == load)
        continue;
      if (first_offer < 0)
        first_offer = now + 1;
      if (!ld_ready) begin
        if (first_low < 0) begin
          first_low = now + 1;
          entries = lq_in_use;
        end
        low_cycles++;
      end
    end

    // Set-up reached
    if (load.first_cause != CAUSE_MISS || !line_fill_edge.exists(load_line) || line_fill_edge[load_line] >= store_edge)
      fail($sformatf("%s: set-up, %s did not miss and have its line installed before edge %0d (first cause %0d)",
                     name, load.describe(), store_edge, load.first_cause));
    else if (store.taken_edge != store_edge || store.retired_edge != store_edge + 5 ||
             atomic.first_taken_edge != store_edge + lag)
      fail($sformatf("%s: set-up, the store was taken at edge %0d and retired at %0d and the atomic was taken at %0d, edges %0d, %0d and %0d were planned",
                     name, store.taken_edge, store.retired_edge, atomic.first_taken_edge, store_edge, store_edge + 5,
                     store_edge + lag));
    else if (first_offer != store_edge - 4 || stream[SLOT_STREAM_LOADS - 1].first_taken_edge < 0)
      fail($sformatf("%s: set-up, the load stream was first offered for edge %0d (edge %0d was planned) or did not end in time",
                     name, first_offer, store_edge - 4));
    else if (flushed || load.taken || load.done || atomic.done || atomic.last_flagged_at >= 0)
      fail($sformatf("%s: set-up, a flush, a result of the atomic or the reissue of %s came inside the load stream",
                     name, load.describe()));
    else if (low_cycles > 0)
      fail($sformatf("%s: ld_ready was low with a load offered in the cycle before edge %0d (store taken at %0d, atomic at %0d, ld_ready low in %0d of the stream's cycles), with %0d of 40 load-queue entries in use and no flush or atomic result; %s is neither at the retirement pointer (age %0d) nor held for by a fill, so it may execute only in cycles that no load wants, and ld_ready must stay high",
                     name, first_low, store_edge, store_edge + lag, low_cycles, entries, atomic.describe(), nop.age));
    note($sformatf("%s: store %0d, atomic %0d, stream %0d to %0d, ld_ready low %0d cycles", name, store_edge,
                   store_edge + lag, first_offer, stream[SLOT_STREAM_LOADS - 1].first_taken_edge, low_cycles));

    release_nop(nop);
    wait_for(atomic, "retired", 600);
    wait_quiet(1000);
    grant_override.delete(load_line);
  endtask

  task automatic case_unfavoured_atomic_under_loads();
    int saved_hold;
    int errors;
    saved_hold = int'(reg_fill_hold);
    cfg_write(12'h00C, 32'd255);
    for (int lag = 1; lag <= 5; lag++) begin
      errors = error_count;
      unfavoured_atomic_trial(lag);
      if (error_count != errors)
        break;
    end
    cfg_write(12'h00C, 32'(saved_hold));
    case_done("unfavoured_atomic_waits_for_free_slot");
  endtask

  // Twelve stores to a held line X, older than the NOP, retire and drain one after another. An atomic on the
  // absent line Y, younger than the NOP, is taken at the next edge and misses, and the L2 grants Y in E after
  // `delay` cycles. An invalidating snoop of Y is offered in the cycle after the last beat, while stores are
  // still draining. The fill is held for the atomic, so it must get the array slot and lock Y within FILL_HOLD
  // cycles of the last beat (L2 channels, Atomics), and its lock then holds the snoop off until its result.
  task automatic held_atomic_beside_drain_trial(int delay);
    bit [29:0] store_line;
    bit [29:0] atomic_line;
    lsu_op stores[SLOT_DRAIN_STORES];
    lsu_op nop;
    lsu_op atomic;
    snoop_record record;
    bit [31:0] drained_before;
    bit [31:0] drained_at_fill;
    longint first_store;
    longint requested;
    longint filled;
    bit in_order;
    bit released;
    string name;
    name = $sformatf("held_atomic_beside_drain_grant_%0d", delay);
    store_line = slot_line(64 + delay, 40 + delay / 2);
    atomic_line = slot_line(96 + delay, 50 + delay / 2);
    warm(store_line, 2);
    wait_quiet(400);
    wait_drained();
    cfg_read(12'h10C, drained_before);

    // Program order
    foreach (stores[i]) begin
      stores[i] = add_store(dword_address(store_line, i % 8), 8'hFF, {$urandom(), $urandom()});
      stores[i].hold_issue = 1;
    end
    nop = add_nop(store_line);
    atomic = add_atomic(dword_address(atomic_line, 0), 4'd2, 8'hFF, 64'(delay));
    atomic.hold_issue = 1;
    grant_override[atomic_line] = 2;
    fill_latency_override[atomic_line] = delay;
    foreach (stores[i])
      stores[i].hold_issue = 0;
    atomic.hold_issue = 0;
    wait_for(atomic, "taken", 100);

    // Snoop in the cycle after the last beat
    while (!line_fill_edge.exists(atomic_line) && now < atomic.taken_edge + 200)
      cycles(1);
    if (!line_fill_edge.exists(atomic_line)) begin
      fail($sformatf("%s: set-up, line %h of %s was not filled", name, atomic_line, atomic.describe()));
      release_nop(nop);
      wait_quiet(2000);
      fill_latency_override.delete(atomic_line);
      grant_override.delete(atomic_line);
      return;
    end
    filled = line_fill_edge[atomic_line];
    requested = line_request_edge[atomic_line];
    queue_snoop(atomic_line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    cfg_read(12'h10C, drained_at_fill);

    // Past the hold and the time in which a snoop that waits only for the hold is answered, the NOP is let go,
    // so the atomic reaches the pointer and returns its result
    released = 0;
    while (!record.responded && now < filled + 1000) begin
      if (!released && now >= filled + longint'(reg_fill_hold) + HOLD_SNOOP_CYCLES + 8) begin
        release_nop(nop);
        released = 1;
      end
      cycles(1);
    end
    release_nop(nop);

    first_store = stores[0].taken_edge;
    in_order = 1;
    foreach (stores[i])
      if (stores[i].taken_edge != first_store + i)
        in_order = 0;
    if (!in_order || atomic.first_taken_edge != first_store + SLOT_DRAIN_STORES)
      fail($sformatf("%s: set-up, the stores were not taken on consecutive edges from %0d with the atomic at the next (atomic at %0d)",
                     name, first_store, atomic.first_taken_edge));
    else if (requested < atomic.first_taken_edge || record.taken_edge != filled + 1)
      fail($sformatf("%s: set-up, request for line %h at %0d, last beat at %0d, snoop taken at %0d; the snoop was planned for edge %0d",
                     name, atomic_line, requested, filled, record.taken_edge, filled + 1));
    else if (drained_at_fill - drained_before >= SLOT_DRAIN_STORES)
      fail($sformatf("%s: set-up, every store had drained by the last beat at %0d", name, filled));
    else if (!record.responded)
      fail($sformatf("%s: the snoop of line %h was never answered", name, atomic_line));
    else if (atomic.last_flagged_at < 0 && (!atomic.done || atomic.done_at > record.resp_edge))
      fail($sformatf("%s: the invalidating snoop of line %h, taken in the cycle after its last beat at %0d, was answered %0d cycles after that beat (hit %0d), before %s returned its result or was reported on ord_; the fill is held for the atomic, which must get the array slot within FILL_HOLD (%0d) cycles although at least %0d older stores were still to drain, and its lock must then hold the snoop off",
                     name, atomic_line, filled, record.resp_edge - filled, record.resp_hit, atomic.describe(),
                     reg_fill_hold, SLOT_DRAIN_STORES - int'(drained_at_fill - drained_before)));
    else if (line_request_edge[atomic_line] != requested && line_request_edge[atomic_line] < record.resp_edge)
      fail($sformatf("%s: %s asked for line %h again before the snoop was answered", name, atomic.describe(),
                     atomic_line));
    note($sformatf("%s: stores from %0d, request %0d, last beat %0d, %0d stores drained by then, snoop answered %0d, result %0d",
                   name, first_store, requested, filled, drained_at_fill - drained_before,
                   record.responded ? record.resp_edge : -1, atomic.done ? atomic.done_at : -1));

    wait_quiet(2000);
    fill_latency_override.delete(atomic_line);
    grant_override.delete(atomic_line);
  endtask

  task automatic case_held_atomic_beside_drain();
    int saved_hold;
    int saved_holdoff;
    int errors;
    saved_hold = int'(reg_fill_hold);
    saved_holdoff = int'(reg_holdoff);
    cfg_write(12'h00C, 32'd16);
    cfg_write(12'h004, 32'd300);
    for (int delay = 2; delay <= 16; delay += 2) begin
      errors = error_count;
      held_atomic_beside_drain_trial(delay);
      if (error_count != errors)
        break;
    end
    cfg_write(12'h004, 32'(saved_holdoff));
    cfg_write(12'h00C, 32'(saved_hold));
    case_done("held_atomic_ahead_of_drains");
  endtask

  // Load L misses and is issued again only 120 cycles after its replay, so its fill stays held for it. A store
  // to L, older than the NOP, is taken at edge s, `gap` edges after the load, and retires at once. It asked for
  // nothing by the last beat, so the hold is not its own and none of the conditions that raise the drain holds:
  // under a load at every edge from s-4 the drain may only take free array slots, and no load of the stream may
  // replay with cause 6 (Stores and the drain, L2 channels).
  task automatic late_store_trial(int trial);
    bit [29:0] load_line;
    bit [29:0] stream_line;
    lsu_op store;
    lsu_op nop;
    lsu_op load;
    lsu_op last;
    lsu_op stream[$];
    longint store_edge;
    longint first_offer;
    longint conflict_edge;
    int conflict_age;
    int conflicts;
    int gaps;
    int gap;
    bit disturbed;
    string name;
    gap = 40 + 4 * trial;
    name = $sformatf("late_store_under_loads_gap_%0d", gap);
    load_line = slot_line(128 + trial, 32 + trial);
    stream_line = slot_line(144 + trial, 36 + trial);
    warm(stream_line, 2);
    wait_quiet(400);
    wait_drained();

    // Program order
    store = add_store(dword_address(load_line, 1 + trial), 8'h0F, {$urandom(), $urandom()});
    store.hold_issue = 1;
    nop = add_nop(stream_line);
    load = add_load(dword_address(load_line, 0), 8'hFF);
    for (int i = 0; i < SLOT_STREAM_LOADS; i++) begin
      stream.push_back(add_load(dword_address(stream_line, i % 8), 8'hFF));
      stream[i].hold_issue = 1;
    end
    last = stream[SLOT_STREAM_LOADS - 1];
    grant_override[load_line] = 2;

    // Miss of L and its late reissue
    wait_for(load, "taken", 100);
    load.hold_issue = 1;
    store_edge = load.taken_edge + gap;
    while (load.replays == 0 && now < store_edge - 20)
      cycles(1);
    load.issue_after = load.replayed_at + 120;
    load.hold_issue = 0;

    // Store at s, loads from s-4
    store.issue_after = store_edge - 1;
    store.hold_issue = 0;
    foreach (stream[i]) begin
      stream[i].issue_after = store_edge - 5;
      stream[i].hold_issue = 0;
    end

    // Replays until the stream's last result
    first_offer = -1;
    conflict_edge = -1;
    conflict_age = 0;
    conflicts = 0;
    gaps = 0;
    disturbed = 0;
    while ((last.first_taken_edge < 0 || now < last.first_taken_edge + 4) && now < store_edge + 200) begin
      cycles(1);
      if (first_offer >= 0 && (rob_flush_valid || snp_req_valid && snp_req_ready || l2_fill_valid && l2_fill_ready))
        disturbed = 1;
      if (first_offer >= 0 && ldr_valid && ldr_replay && ldr_cause == 3'(CAUSE_CONFLICT)) begin
        if (conflicts == 0) begin
          conflict_edge = now - 4;
          conflict_age = int'(ldr_age);
        end
        conflicts++;
      end
      if (last.first_taken_edge >= 0 && last.first_taken_edge <= now)
        continue;
      if (ld_valid && ld_present != null && ld_present != load) begin
        if (first_offer < 0)
          first_offer = now + 1;
      end else if (first_offer >= 0) begin
        gaps++;
      end
    end

    // Set-up reached
    if (load.first_cause != CAUSE_MISS || !line_fill_edge.exists(load_line) || line_fill_edge[load_line] >= store_edge)
      fail($sformatf("%s: set-up, %s did not miss and have its line installed before edge %0d (first cause %0d)",
                     name, load.describe(), store_edge, load.first_cause));
    else if (store.taken_edge != store_edge || store.retired_edge != store_edge + 5)
      fail($sformatf("%s: set-up, the store was taken at edge %0d and retired at %0d, edges %0d and %0d were planned",
                     name, store.taken_edge, store.retired_edge, store_edge, store_edge + 5));
    else if (first_offer != store_edge - 4 || last.first_taken_edge < 0 || gaps > 0)
      fail($sformatf("%s: set-up, the load stream was first offered for edge %0d (edge %0d was planned), left %0d cycles without a load or did not end in time",
                     name, first_offer, store_edge - 4, gaps));
    else if (disturbed || load.taken || load.done)
      fail($sformatf("%s: set-up, a flush, a snoop, a fill beat or the reissue of %s came inside the load stream",
                     name, load.describe()));
    else if (conflicts > 0)
      fail($sformatf("%s: load age %0d, taken at edge %0d, replayed with cause 6 (%0d such replays in the stream); the store to line %h, taken at %0d and retired at %0d, asked for nothing by the last beat at %0d, so the fill is held for %s and not for the store, no condition raises the drain, and under a load at every edge no load may replay with cause 6",
                     name, conflict_age, conflict_edge, conflicts, load_line, store_edge, store.retired_edge,
                     line_fill_edge[load_line], load.describe()));
    note($sformatf("%s: fill %0d, store %0d, stream %0d to %0d, cause 6 replays %0d", name, line_fill_edge[load_line],
                   store_edge, first_offer, last.first_taken_edge, conflicts));

    release_nop(nop);
    wait_quiet(1000);
    grant_override.delete(load_line);
  endtask

  task automatic case_late_store_under_loads();
    int saved_hold;
    int errors;
    saved_hold = int'(reg_fill_hold);
    cfg_write(12'h00C, 32'd255);
    for (int trial = 0; trial < 4; trial++) begin
      errors = error_count;
      late_store_trial(trial);
      if (error_count != errors)
        break;
    end
    cfg_write(12'h00C, 32'(saved_hold));
    case_done("late_store_drains_in_free_slots");
  endtask

  task automatic slot_atomic_cases();
    fork case_unfavoured_atomic_under_loads(); join
    fork case_held_atomic_beside_drain(); join
    fork case_late_store_under_loads(); join
  endtask
