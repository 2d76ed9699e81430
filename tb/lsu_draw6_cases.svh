  // Directed cases on the load queue's entry release

  // A load that returns a replay gives its entry back and is no longer performed. Forty loads that hit fill the
  // queue and are kept from retiring, then retire one at a time, so the free entry visits every entry whatever
  // the allocation order. Into each free entry goes a load that replays on an older partial store, and while it
  // waits to be issued again an invalidating snoop to its line must not flag it. A load that hits then takes the
  // entry back before the next one retires.
  task automatic case_replayed_load_in_every_entry();
    bit [29:0] held_line;
    bit [29:0] store_line;
    lsu_op held[$];
    lsu_op partial;
    lsu_op replayed[$];
    snoop_record snoop;
    longint since;
    longint start;
    held_line = make_line(700, 52);
    store_line = make_line(701, 53);
    warm(held_line, 2);
    wait_quiet(400);
    start = now;

    for (int i = 0; i < LQ_DEPTH; i++) begin
      held.push_back(add_load(dword_address(held_line, i % 8), 8'hFF));
      held[i].hold_retire = 1;
    end
    partial = add_store(dword_address(store_line, 5), 8'h0F, {$urandom(), $urandom()});
    partial.hold_retire = 1;
    wait_for(held[LQ_DEPTH - 1], "done", 200);
    wait_for(partial, "taken", 20);
    foreach (held[i])
      if (!held[i].done)
        fail($sformatf("%s did not return its data while the queue filled", held[i].describe()));

    for (int step = 0; step < LQ_DEPTH; step++) begin
      lsu_op load;
      lsu_op refill;
      load = add_load(dword_address(store_line, 5), 8'hFF);
      refill = add_load(dword_address(held_line, step % 8), 8'hFF);
      refill.hold_issue = 1;
      replayed.push_back(load);
      held[step].hold_retire = 0;
      wait_for(load, "taken", 20);
      load.hold_issue = 1;
      since = now;
      while (load.replays == 0 && !load.done && now < since + 8)
        cycles(1);
      if (load.replays == 0) begin
        fail($sformatf("%s did not replay on the older partial store", load.describe()));
        break;
      end
      refill.hold_issue = 0;

      // Snoop while the replayed load waits to be issued again
      since = now;
      while (!snoop_allowed(store_line) && now < since + 20)
        cycles(1);
      queue_snoop(store_line, 1);
      snoop = snoop_queue[$];
      while (!snoop.responded && now < since + 60)
        cycles(1);
      cycles(4);
      if (!snoop.responded)
        fail($sformatf("snoop of line %h not answered within 60 cycles", store_line));
      foreach (ord_log_age[i])
        if (ord_log_edge[i] >= load.replayed_at && ord_log_age[i] == load.age)
          fail($sformatf("%s reported on ord_ at %0d after the snoop, but it replayed at %0d and was not issued again",
                         load.describe(), ord_log_edge[i], load.replayed_at));
      wait_for(refill, "done", 40);
      note($sformatf("replayed load %0d: replay at %0d, snoop taken %0d and answered %0d, refill taken %0d", step,
                     load.replayed_at, snoop.taken_edge, snoop.resp_edge, refill.taken_edge));
    end

    foreach (held[i])
      held[i].hold_retire = 0;
    partial.hold_retire = 0;
    foreach (replayed[i])
      replayed[i].hold_issue = 0;
    wait_quiet(4000);
    note($sformatf("replayed loads in every entry: %0d cycles", now - start));
    case_done("replayed_load_not_flagged_in_every_entry");
  endtask

  task automatic draw6_cases();
    fork case_replayed_load_in_every_entry(); join
  endtask
