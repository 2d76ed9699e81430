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

  localparam int SLOT_LATE_REISSUE = 300;
  localparam int SLOT_HOLDOFF = 300;
  localparam int SLOT_HELD_STREAM_LOADS = 16;

  // Keeps the first replay of each load from issue for SLOT_LATE_REISSUE cycles, so that its fill stays held for it
  function automatic void delay_reissue(lsu_op loads[$]);
    foreach (loads[i])
      if (loads[i].replays == 1 && !loads[i].taken && loads[i].issue_after < loads[i].replayed_at + SLOT_LATE_REISSUE)
        loads[i].issue_after = loads[i].replayed_at + SLOT_LATE_REISSUE;
  endfunction

  // The L2 offers the kept-back fills of these lines from the given cycle on
  function automatic void offer_fills(bit [29:0] lines[$], longint from_cycle);
    foreach (misses[i])
      if (misses[i] != null)
        foreach (lines[k])
          if (misses[i].line == lines[k] && misses[i].ready_at > from_cycle)
            misses[i].ready_at = from_cycle;
    foreach (lines[k])
      fill_latency_override.delete(lines[k]);
  endfunction

  // Loads of Z1, Z2 and Z3, older than the NOP, are taken at edges t to t+2 and miss, and the core keeps them from
  // issue for SLOT_LATE_REISSUE cycles after their replays. An atomic on Y, younger than the NOP, is taken at t+6 and
  // misses, and Y is granted E `grant` cycles after its request. An invalidating snoop of Y is taken at b+1, after the
  // last beat at b, and the L2 offers the twelve beats of Z1 to Z3 from edge b+1+lag. With `dirty_snoop` an M line of
  // another set is snooped at b, so its data read falls in the hold too. The fill is held for the atomic, which must
  // get the array slot and lock Y within FILL_HOLD cycles whatever the other lines do (L2 channels, Atomics), and its
  // lock then holds the snoop off. Past the hold and the time in which a snoop that waits only for the hold is
  // answered, the loads and the NOP are let go, so the atomic reaches the pointer and returns its result.
  task automatic held_atomic_beside_other_fills_trial(int trial, int lag, int grant, bit dirty_snoop);
    bit [29:0] other_lines[$];
    bit [29:0] atomic_line;
    bit [29:0] dirty_line;
    lsu_op loads[$];
    lsu_op nop;
    lsu_op atomic;
    snoop_record record;
    snoop_record dirty_record;
    longint start;
    longint requested;
    longint filled;
    longint first_offer;
    int beats_in_hold;
    bit reached;
    bit released;
    string name;
    string also;
    name = $sformatf("held_atomic_beside_other_fills_%0d", trial);
    also = "";
    if (dirty_snoop)
      also = ", after a dirty snoop of another line";
    for (int i = 0; i < 3; i++)
      other_lines.push_back(slot_line(192 + 4 * trial + i, 1 + 16 * i + trial));
    atomic_line = slot_line(195 + 4 * trial, 49 + trial);
    dirty_line = slot_line(232 + trial, 59);
    dirty_record = null;
    if (dirty_snoop)
      warm(dirty_line, 3);
    wait_quiet(400);
    wait_drained();

    // Program order
    foreach (other_lines[i]) begin
      loads.push_back(add_load(dword_address(other_lines[i], 0), 8'hFF));
      loads[i].hold_issue = 1;
      grant_override[other_lines[i]] = 2;
      fill_latency_override[other_lines[i]] = 1000;
    end
    nop = add_nop(other_lines[0]);
    atomic = add_atomic(dword_address(atomic_line, 0), 4'(1 + trial), 8'hFF, {$urandom(), $urandom()});
    atomic.hold_issue = 1;
    grant_override[atomic_line] = 2;
    fill_latency_override[atomic_line] = grant;

    // Loads at t to t+2, atomic at t+6
    start = now + 4;
    foreach (loads[i]) begin
      loads[i].issue_after = start - 1;
      loads[i].hold_issue = 0;
    end
    atomic.issue_after = start + 5;
    atomic.hold_issue = 0;

    // Fill of Y, with the dirty line's snoop at its last beat
    while (!line_fill_edge.exists(atomic_line) && now < start + 200) begin
      cycles(1);
      delay_reissue(loads);
      if (dirty_snoop && dirty_record == null && fill_current != null && fill_current.line == atomic_line &&
          fill_beat == 3) begin
        queue_snoop(dirty_line, 1);
        dirty_record = snoop_queue[snoop_queue.size() - 1];
      end
    end
    reached = line_fill_edge.exists(atomic_line);
    filled = reached ? line_fill_edge[atomic_line] : now;
    requested = line_request_edge.exists(atomic_line) ? line_request_edge[atomic_line] : -1;

    // Snoop of Y at b+1, the other fills from b+1+lag
    record = null;
    first_offer = -1;
    beats_in_hold = 0;
    released = 0;
    if (reached) begin
      queue_snoop(atomic_line, 1);
      record = snoop_queue[snoop_queue.size() - 1];
      offer_fills(other_lines, filled + lag);
      while (!record.responded && now < filled + SLOT_HOLDOFF + 200) begin
        cycles(1);
        if (!released)
          delay_reissue(loads);
        if (l2_fill_valid && first_offer < 0)
          first_offer = now + 1;
        if (l2_fill_valid && l2_fill_ready && now + 1 <= filled + longint'(reg_fill_hold))
          beats_in_hold++;
        if (!released && now >= filled + longint'(reg_fill_hold) + HOLD_SNOOP_CYCLES + 8) begin
          foreach (loads[i])
            if (!loads[i].taken && !loads[i].done)
              loads[i].issue_after = now;
          release_nop(nop);
          released = 1;
        end
      end
    end
    release_nop(nop);
    offer_fills(other_lines, now);

    // Set-up reached
    if (loads[0].first_taken_edge != start || loads[1].first_taken_edge != start + 1 ||
        loads[2].first_taken_edge != start + 2 || atomic.first_taken_edge != start + 6)
      fail($sformatf("%s: set-up, the loads were first taken at edges %0d, %0d and %0d and the atomic at %0d; edges %0d to %0d and %0d were planned",
                     name, loads[0].first_taken_edge, loads[1].first_taken_edge, loads[2].first_taken_edge,
                     atomic.first_taken_edge, start, start + 2, start + 6));
    else if (loads[0].first_cause != CAUSE_MISS || loads[1].first_cause != CAUSE_MISS ||
             loads[2].first_cause != CAUSE_MISS)
      fail($sformatf("%s: set-up, the loads replayed first with causes %0d, %0d and %0d, not as misses", name,
                     loads[0].first_cause, loads[1].first_cause, loads[2].first_cause));
    else if (!reached || requested < atomic.first_taken_edge)
      fail($sformatf("%s: set-up, line %h of %s was not requested and filled in time", name, atomic_line,
                     atomic.describe()));
    else if (record.taken_edge != filled + 1 || first_offer != filled + 1 + lag)
      fail($sformatf("%s: set-up, last beat of line %h at %0d, its snoop taken at %0d and the first other beat offered for %0d; edges %0d and %0d were planned",
                     name, atomic_line, filled, record.taken_edge, first_offer, filled + 1, filled + 1 + lag));
    else if (dirty_snoop && (dirty_record == null || dirty_record.taken_edge > filled || !dirty_record.resp_dirty))
      fail($sformatf("%s: set-up, the snoop of M line %h was not taken by edge %0d with its data read out", name,
                     dirty_line, filled));

    // Lock within the hold
    else if (!record.responded)
      fail($sformatf("%s: the snoop of line %h was never answered", name, atomic_line));
    else if (!(atomic.last_flagged_at >= 0 && atomic.last_flagged_at < record.resp_edge) &&
             !(atomic.done && atomic.done_at <= record.resp_edge))
      fail($sformatf("%s: the invalidating snoop of line %h, taken in the cycle after its last beat at %0d, was answered %0d cycles after that beat (hit %0d), before %s returned its result or was reported on ord_; the fill is held for the atomic, which must get the array slot and lock the line within FILL_HOLD (%0d) cycles although %0d beats of other lines were taken from edge %0d in that time%s",
                     name, atomic_line, filled, record.resp_edge - filled, record.resp_hit, atomic.describe(),
                     reg_fill_hold, beats_in_hold, filled + 1 + lag, also));
    else if (line_request_edge[atomic_line] != requested && line_request_edge[atomic_line] < record.resp_edge)
      fail($sformatf("%s: %s asked for line %h again at %0d, before the snoop was answered at %0d", name,
                     atomic.describe(), atomic_line, line_request_edge[atomic_line], record.resp_edge));
    note($sformatf("%s: loads %0d, atomic %0d, request %0d, last beat %0d, other beats from %0d, %0d in the hold, report %0d, snoop answered %0d",
                   name, start, atomic.first_taken_edge, requested, filled, first_offer, beats_in_hold,
                   atomic.last_flagged_at, record != null && record.responded ? record.resp_edge : -1));

    wait_quiet(2000);
    fill_latency_override.delete(atomic_line);
    grant_override.delete(atomic_line);
    foreach (other_lines[i])
      grant_override.delete(other_lines[i]);
  endtask

  task automatic case_held_atomic_beside_other_fills();
    int saved_hold;
    int saved_holdoff;
    int errors;
    saved_hold = int'(reg_fill_hold);
    saved_holdoff = int'(reg_holdoff);
    cfg_write(12'h00C, 32'd16);
    cfg_write(12'h004, 32'(SLOT_HOLDOFF));
    for (int trial = 0; trial < 8; trial++) begin
      errors = error_count;
      if (trial < 7)
        held_atomic_beside_other_fills_trial(trial, trial, 2 + 2 * trial, 0);
      else
        held_atomic_beside_other_fills_trial(trial, 0, 16, 1);
      if (error_count != errors)
        break;
    end
    cfg_write(12'h004, 32'(saved_holdoff));
    cfg_write(12'h00C, 32'(saved_hold));
    case_done("held_atomic_beside_other_fills");
  endtask

  // A store to line S, older than loads of Z1, Z2 and Z3, is taken at t+6 after those loads missed at t to t+2. It
  // retires and misses, and S is granted E `grant` cycles after its request. An invalidating snoop of S is taken at
  // b+1, after the last beat at b, and the L2 offers the twelve beats of Z1 to Z3 from edge b+1+lag. S and Z1 to Z3
  // are each the first line of an empty set, so all of them sit in way 0. With `stream` a load of another held line
  // is offered at every edge from b+1, and with `dirty_snoops` two M lines, also in way 0, are snooped at b-1 and b so
  // that their data reads fall in the hold. The fill is held for the retired store, which must get the array slot
  // within FILL_HOLD cycles and drains ahead of loads (L2 channels, Stores and the drain): the snoop then finds S in
  // M with the store's bytes, and the store never asks for S again.
  task automatic held_store_beside_other_fills_trial(int trial, int lag, int grant, bit stream, bit dirty_snoops);
    bit [29:0] store_line;
    bit [29:0] stream_line;
    bit [29:0] other_lines[$];
    bit [29:0] dirty_lines[$];
    lsu_op loads[$];
    lsu_op stream_loads[$];
    lsu_op store;
    snoop_record record;
    snoop_record dirty_records[$];
    longint start;
    longint requested;
    longint filled;
    longint first_offer;
    int beats_in_hold;
    bit reached;
    bit dirty_in_time;
    string name;
    string also;
    name = $sformatf("held_store_beside_other_fills_%0d", trial);
    also = "";
    if (stream)
      also = {also, ", with a load offered at every edge"};
    if (dirty_snoops)
      also = {also, ", and two M lines were snooped out just before"};
    store_line = slot_line(240 + 8 * trial, 2 + trial);
    stream_line = slot_line(243 + 8 * trial, 26 + trial);
    for (int i = 0; i < 3; i++)
      other_lines.push_back(slot_line(244 + 8 * trial + i, 6 + 4 * i + trial));
    if (dirty_snoops)
      for (int i = 0; i < 2; i++)
        dirty_lines.push_back(slot_line(241 + 8 * trial + i, 18 + 4 * i + trial));

    // Empty sets, then the M lines in way 0
    clear_set_for_installs(set_of(store_line));
    foreach (other_lines[i])
      clear_set_for_installs(set_of(other_lines[i]));
    foreach (dirty_lines[i]) begin
      clear_set_for_installs(set_of(dirty_lines[i]));
      warm(dirty_lines[i], 3);
    end
    if (stream)
      warm(stream_line, 2);
    wait_quiet(400);
    wait_drained();

    // Program order
    store = add_store(dword_address(store_line, 1), 8'hFF, {$urandom(), $urandom()});
    store.hold_issue = 1;
    foreach (other_lines[i]) begin
      loads.push_back(add_load(dword_address(other_lines[i], 0), 8'hFF));
      loads[i].hold_issue = 1;
      grant_override[other_lines[i]] = 2;
      fill_latency_override[other_lines[i]] = 1000;
    end
    if (stream)
      for (int i = 0; i < SLOT_HELD_STREAM_LOADS; i++) begin
        stream_loads.push_back(add_load(dword_address(stream_line, i % 8), 8'hFF));
        stream_loads[i].hold_issue = 1;
      end
    grant_override[store_line] = 2;
    fill_latency_override[store_line] = grant;

    // Loads at t to t+2, store at t+6
    start = now + 4;
    foreach (loads[i]) begin
      loads[i].issue_after = start - 1;
      loads[i].hold_issue = 0;
    end
    store.issue_after = start + 5;
    store.hold_issue = 0;

    // Fill of S, with the M lines' snoops at its last two beats
    while (!line_fill_edge.exists(store_line) && now < start + 200) begin
      cycles(1);
      delay_reissue(loads);
      if (dirty_snoops && dirty_records.size() == 0 && fill_current != null && fill_current.line == store_line &&
          fill_beat == 2)
        foreach (dirty_lines[i]) begin
          queue_snoop(dirty_lines[i], 1);
          dirty_records.push_back(snoop_queue[snoop_queue.size() - 1]);
        end
    end
    reached = line_fill_edge.exists(store_line);
    filled = reached ? line_fill_edge[store_line] : now;
    requested = line_request_edge.exists(store_line) ? line_request_edge[store_line] : -1;

    // Snoop of S at b+1, the other fills from b+1+lag, the stream from b+1
    record = null;
    first_offer = -1;
    beats_in_hold = 0;
    foreach (stream_loads[i]) begin
      stream_loads[i].issue_after = filled;
      stream_loads[i].hold_issue = 0;
    end
    if (reached) begin
      queue_snoop(store_line, 1);
      record = snoop_queue[snoop_queue.size() - 1];
      offer_fills(other_lines, filled + lag);
      while (!record.responded && now < filled + 400) begin
        cycles(1);
        delay_reissue(loads);
        if (l2_fill_valid && first_offer < 0)
          first_offer = now + 1;
        if (l2_fill_valid && l2_fill_ready && now + 1 <= filled + longint'(reg_fill_hold))
          beats_in_hold++;
      end
    end
    offer_fills(other_lines, now);
    foreach (loads[i])
      if (!loads[i].taken && !loads[i].done)
        loads[i].issue_after = now;
    dirty_in_time = dirty_records.size() == dirty_lines.size();
    foreach (dirty_records[i])
      if (!dirty_records[i].responded || dirty_records[i].taken_edge != filled - 1 + i || !dirty_records[i].resp_dirty)
        dirty_in_time = 0;

    // Set-up reached
    if (store.first_taken_edge != start + 6 || loads[0].first_taken_edge != start ||
        loads[1].first_taken_edge != start + 1 || loads[2].first_taken_edge != start + 2)
      fail($sformatf("%s: set-up, %s was first taken at edge %0d and the loads at %0d, %0d and %0d; edges %0d and %0d to %0d were planned",
                     name, store.describe(), store.first_taken_edge, loads[0].first_taken_edge,
                     loads[1].first_taken_edge, loads[2].first_taken_edge, start + 6, start, start + 2));
    else if (loads[0].first_cause != CAUSE_MISS || loads[1].first_cause != CAUSE_MISS ||
             loads[2].first_cause != CAUSE_MISS)
      fail($sformatf("%s: set-up, the loads replayed first with causes %0d, %0d and %0d, not as misses", name,
                     loads[0].first_cause, loads[1].first_cause, loads[2].first_cause));
    else if (!reached || requested < store.first_taken_edge || !store.retired || store.retired_edge >= filled)
      fail($sformatf("%s: set-up, line %h of %s was not requested and filled after the store retired (request %0d, retirement %0d, last beat %0d)",
                     name, store_line, store.describe(), requested, store.retired_edge, filled));
    else if (record.taken_edge != filled + 1 || first_offer != filled + 1 + lag)
      fail($sformatf("%s: set-up, last beat of line %h at %0d, its snoop taken at %0d and the first other beat offered for %0d; edges %0d and %0d were planned",
                     name, store_line, filled, record.taken_edge, first_offer, filled + 1, filled + 1 + lag));
    else if (stream && stream_loads[0].first_taken_edge != filled + 1)
      fail($sformatf("%s: set-up, the load stream began at edge %0d, edge %0d was planned", name,
                     stream_loads[0].first_taken_edge, filled + 1));
    else if (!dirty_in_time)
      fail($sformatf("%s: set-up, the snoops of the M lines were not taken at edges %0d and %0d with their data read out",
                     name, filled - 1, filled));

    // Drain within the hold
    else if (!record.responded)
      fail($sformatf("%s: the snoop of line %h was never answered", name, store_line));
    else if (!record.resp_dirty || !store.visible)
      fail($sformatf("%s: the invalidating snoop of line %h, taken in the cycle after its last beat at %0d, was answered %0d cycles after that beat with hit %0d dirty %0d and without the bytes of %s; the fill is held for the retired store, which must get the array slot within FILL_HOLD (%0d) cycles and drain ahead of loads although %0d beats of other lines were taken into its way from edge %0d%s",
                     name, store_line, filled, record.resp_edge - filled, record.resp_hit, record.resp_dirty,
                     store.describe(), reg_fill_hold, beats_in_hold, filled + 1 + lag, also));
    else if (line_request_edge[store_line] != requested && line_request_edge[store_line] < record.resp_edge)
      fail($sformatf("%s: %s asked for line %h again at %0d, before the snoop was answered at %0d", name,
                     store.describe(), store_line, line_request_edge[store_line], record.resp_edge));
    note($sformatf("%s: store %0d retired %0d, request %0d, last beat %0d, other beats from %0d, %0d in the hold, snoop answered %0d dirty %0d",
                   name, store.first_taken_edge, store.retired_edge, requested, filled, first_offer, beats_in_hold,
                   record != null && record.responded ? record.resp_edge : -1,
                   record != null && record.responded ? record.resp_dirty : 0));

    wait_quiet(2000);
    fill_latency_override.delete(store_line);
    grant_override.delete(store_line);
    foreach (other_lines[i])
      grant_override.delete(other_lines[i]);
  endtask

  task automatic case_held_store_beside_other_fills();
    int saved_hold;
    int errors;
    saved_hold = int'(reg_fill_hold);
    cfg_write(12'h00C, 32'd16);
    for (int trial = 0; trial < 4; trial++) begin
      errors = error_count;
      case (trial)
        0: held_store_beside_other_fills_trial(trial, 4, 4, 1, 0);
        1: held_store_beside_other_fills_trial(trial, 6, 10, 1, 0);
        2: held_store_beside_other_fills_trial(trial, 3, 7, 1, 1);
        default: held_store_beside_other_fills_trial(trial, 0, 16, 0, 1);
      endcase
      if (error_count != errors)
        break;
    end
    cfg_write(12'h00C, 32'(saved_hold));
    case_done("held_store_beside_other_fills");
  endtask

  task automatic slot_atomic_cases();
    fork case_unfavoured_atomic_under_loads(); join
    fork case_held_atomic_beside_drain(); join
    fork case_late_store_under_loads(); join
    fork case_held_atomic_beside_other_fills(); join
    fork case_held_store_beside_other_fills(); join
  endtask
