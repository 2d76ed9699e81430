  // Directed cases on the upgrade request of a retired store

  localparam int UPGRADE_QUIET_CYCLES = 100;
  localparam int UPGRADE_REQUEST_CYCLES = 14;

  // A retired store upgrades its line in S while `busy` load misses in other sets wait for fills that the L2 holds
  // back, the last of them in the set that differs from the store's in bit 5 only. After the tag walk every set is
  // empty, so the store's line and that last miss's victim are both way 0 of their sets. The misses take entries 0
  // to busy-1 and the upgrade entry `busy` only with lowest-free-first allocation, which the interface does not
  // give, so the entries are checked on l2_req_id.
  task automatic upgrade_beside_other_sets(int set, int busy);
    bit [29:0] line;
    bit [29:0] busy_lines[$];
    lsu_op store;
    lsu_op load;
    lsu_op loads[$];
    longint start;
    longint offered;
    int entry;
    string name;
    name = $sformatf("upgrade_of_set_%0d_beside_%0d_misses", set, busy);
    line = make_line(900 + 4 * busy, set);
    for (int i = 0; i < busy; i++)
      busy_lines.push_front(make_line(901 + 4 * busy + i, (set ^ 32) ^ i));
    wait_quiet(1000);

    // The store's line in S
    warm(line, 1);
    wait_quiet(1000);
    if (!reference.state.exists(line) || reference.state[line] != LINE_S)
      fail($sformatf("%s: line %h was not installed in S", name, line));
    store = add_store(dword_address(line, 1), 8'hFF, {$urandom(), $urandom()});
    store.hold_retire = 1;
    wait_for(store, "taken", 100);

    // Misses in other sets, their fills held back
    foreach (busy_lines[i]) begin
      fill_latency_override[busy_lines[i]] = 400;
      load = add_load(dword_address(busy_lines[i], 0), 8'hFF);
      wait_for(load, "taken", 100);
      load.hold_issue = 1;
      loads.push_back(load);
      start = now;
      while (!line_requested(busy_lines[i]) && now < start + 100)
        cycles(1);
      entry = -1;
      foreach (misses[m])
        if (misses[m] != null && misses[m].line == busy_lines[i])
          entry = m;
      if (entry != i)
        fail($sformatf("%s: the miss of line %h took miss table entry %0d, not %0d", name, busy_lines[i], entry, i));
    end

    // Retirement after a quiet stretch
    cycles(UPGRADE_QUIET_CYCLES);
    store.hold_retire = 0;
    wait_for(store, "retired", 20);
    offered = -1;
    while (offered < 0 && now < store.retired_edge + 60) begin
      cycles(1);
      if (l2_req_valid && l2_req_addr == line) begin
        offered = now - store.retired_edge;
        if (!l2_req_excl)
          fail($sformatf("%s: the upgrade of line %h went out shared", name, line));
        if (l2_req_id != 2'(busy))
          fail($sformatf("%s: the upgrade of line %h took miss table entry %0d, not %0d", name, line, l2_req_id, busy));
      end
    end
    if (offered < 0)
      fail($sformatf("%s: no upgrade request for line %h within 60 cycles of the store's retirement", name, line));
    else if (offered > UPGRADE_REQUEST_CYCLES)
      fail($sformatf("%s: the upgrade request for line %h was offered %0d cycles after the store retired, more than %0d",
                     name, line, offered, UPGRADE_REQUEST_CYCLES));
    note($sformatf("%s: upgrade request offered %0d cycles after the retirement", name, offered));

    // Fills let go
    foreach (busy_lines[i]) begin
      fill_latency_override.delete(busy_lines[i]);
      foreach (misses[m])
        if (misses[m] != null && misses[m].line == busy_lines[i])
          misses[m].ready_at = now;
    end
    foreach (loads[i])
      loads[i].hold_issue = 0;
    wait_quiet(2000);
    case_done(name);
  endtask

  task automatic draw8_cases();
    fork core_reset(4); join
    fork upgrade_beside_other_sets(12, 3); join
  endtask
