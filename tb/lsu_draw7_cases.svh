  // Directed cases on the store drain's read wait

  // A retired store to line A drains ahead of loads, raised by a partly covered load, and a snoop of A waits on the
  // drain's pin. The four beats of another line's fill are released beat_at cycles after the store retires (a
  // negative value: after the answer). Both lines are the first of an empty set, so both sit in way 0, and the beats
  // take the array slot from the drain's read. Returns the cycles from the retirement to the snoop's answer.
  task automatic drain_read_beside_fill(int phase, int beat_at, output longint answer);
    bit [29:0] line;
    bit [29:0] other;
    lsu_op store;
    lsu_op load;
    snoop_record record;
    longint start;
    string name;
    int slot;
    slot = beat_at < 0 ? 0 : 4 * beat_at - 15 + phase;
    name = beat_at < 0 ? "drain_read_alone" : $sformatf("drain_read_beside_fill_%0d_%0d", beat_at, phase);
    answer = -1;
    wait_quiet(1000);
    line = make_line(490 + 2 * slot, 20 + 2 * slot);
    other = make_line(491 + 2 * slot, 21 + 2 * slot);

    // Line A in M
    store = add_store(dword_address(line, 1), 8'hFF, 64'h0F0F_5A5A);
    start = now;
    while (!(line_fill_edge.exists(line) && now > line_fill_edge[line] + 20) && now < start + 200)
      cycles(1);
    wait_quiet(1000);

    store = add_store(dword_address(line, 0), 8'h0F, 64'h5A5A_0F0F);
    store.hold_retire = 1;
    wait_for(store, "taken", 100);
    load = add_load(dword_address(line, 0), 8'hFF);
    wait_for(load, "taken", 100);
    fill_latency_override[other] = 1000;
    void'(add_load(dword_address(other, 0), 8'hFF));
    start = now;
    while (!line_requested(other) && now < start + 100)
      cycles(1);
    cycles(8);

    // The retirement is tried at each phase of a four-cycle count, so a wait that depends on the count shows too
    while (now % 4 != phase)
      cycles(1);
    start = now;
    store.hold_retire = 0;
    for (int t = 0; t < 8; t++) begin
      if (t == beat_at)
        foreach (misses[i])
          if (misses[i] != null && misses[i].line == other)
            misses[i].ready_at = now;
      if (t == 5) begin
        queue_snoop(line, 1);
        record = snoop_queue[snoop_queue.size() - 1];
      end
      cycles(1);
    end
    while (!record.responded && now < start + 300)
      cycles(1);
    fill_latency_override.delete(other);
    foreach (misses[i])
      if (misses[i] != null && misses[i].line == other)
        misses[i].ready_at = now;

    if (!record.responded)
      fail($sformatf("%s: the snoop of line %h was never answered", name, line));
    else if (!record.resp_dirty || !store.visible)
      fail($sformatf("%s: the snoop took line %h before the drain's write", name, line));
    else
      answer = record.resp_edge - start;
    note($sformatf("%s: snoop of line %h answered %0d cycles after the retirement", name, line, answer));
    wait_quiet(1000);
    case_done(name);
  endtask

  // Fill beats that take the slot for fewer than four cycles delay the drain's write by those cycles only. Beats
  // released 4 or 5 cycles after the retirement take the slot in one or two of the drain's first requests for it.
  task automatic draw7_cases();
    longint alone;
    longint beside;

    // The tag walk empties every set, so each new line goes to way 0
    fork core_reset(4); join
    fork drain_read_beside_fill(0, -1, alone); join
    for (int beat_at = 4; beat_at <= 5; beat_at++)
      for (int phase = 0; phase < 4; phase++) begin
        fork drain_read_beside_fill(phase, beat_at, beside); join
        if (alone >= 0 && beside >= 0 && beside > alone + 3)
          fail($sformatf("drain_read_beside_fill_%0d_%0d: the snoop was answered %0d cycles after the retirement, %0d without the fill",
                         beat_at, phase, beside, alone));
        case_done($sformatf("drain_read_wait_%0d_%0d", beat_at, phase));
      end
  endtask
