  // Directed cases on the ways that the miss table keeps out of the victim choice

  function automatic bit [29:0] reserve_line(int tag, int set);
    return make_line(24'h3D_0000 + tag, set);
  endfunction

  // Loads to two lines of other sets whose fills the L2 keeps back, so that the next miss takes the third
  // miss-table entry
  task automatic occupy_two_entries(int tag, output bit [29:0] slow[$]);
    longint start;
    slow.delete();
    for (int i = 0; i < 2; i++) begin
      slow.push_back(reserve_line(tag + i, 48 + i));
      fill_latency_override[slow[i]] = 120;
      void'(add_load(dword_address(slow[i], 0), 8'hFF));
    end
    start = now;
    while (!(line_requested(slow[0]) && line_requested(slow[1])) && now < start + 100)
      cycles(1);
    if (!(line_requested(slow[0]) && line_requested(slow[1])))
      fail("the two misses ahead of the reserved-way case sent no request");
  endtask

  // Loads a line that is expected to miss and notes the miss-table entry that its request names
  task automatic install_noting_entry(bit [29:0] line, string name);
    lsu_op load;
    longint start;
    load = add_load(dword_address(line, 0), 8'hFF);
    start = now;
    while (!line_requested(line) && now < start + 100)
      cycles(1);
    foreach (misses[i])
      if (misses[i] != null && misses[i].line == line)
        note($sformatf("%s: line %h in miss table entry %0d", name, line, misses[i].id));
    wait_for(load, "retired", 400);
  endtask

  // The way that a miss-table entry took for its previous line is not pending while the entry looks up its next
  // line. The third entry first installs the first line of an empty set in way 0. Ways 1 to 7 are then filled in
  // order, which leaves the tree at way 0, and the entry's next miss in the set must take way 0 again.
  task automatic case_victim_after_own_way(int set);
    bit [29:0] lines[$];
    bit [29:0] slow[$];
    bit [29:0] newcomer;
    string name;
    name = $sformatf("victim_after_own_way_set_%0d", set);
    clear_set_for_installs(set);
    for (int way = 0; way < 8; way++)
      lines.push_back(reserve_line(way, set));
    newcomer = reserve_line(8, set);

    occupy_two_entries(16, slow);
    install_noting_entry(lines[0], name);
    wait_quiet(600);
    foreach (slow[i])
      fill_latency_override.delete(slow[i]);
    for (int way = 1; way < 8; way++)
      warm(lines[way], 2);

    occupy_two_entries(18, slow);
    install_noting_entry(newcomer, name);
    wait_quiet(600);
    foreach (slow[i])
      fill_latency_override.delete(slow[i]);

    // Present lines first, since the last miss chooses a victim again
    for (int way = 1; way < 8; way++)
      check_line_held(lines[way], 1, name);
    check_line_held(newcomer, 1, name);
    check_line_held(lines[0], 0, name);
    wait_quiet(600);
    case_done(name);
  endtask

  // A way that the third miss-table entry has chosen stays pending while the entry invalidates the clean line in
  // it. The first entry holds a filled line for a load that is kept from issuing, and the second waits for a slow
  // fill, so the first new line of the full set takes the third entry. The held load then issues and frees the
  // first entry, and the load of the second new line, issued LAG cycles after it, takes that entry and looks the
  // set up while the third entry may still wait to invalidate. In either order the two misses take ways 0 and 1.
  task automatic case_victim_beside_invalidation(int set, int lag);
    bit [29:0] lines[$];
    bit [29:0] held_line;
    bit [29:0] slow_line;
    bit [29:0] first;
    bit [29:0] second;
    lsu_op holder;
    lsu_op first_load;
    lsu_op second_load;
    longint start;
    int saved_hold;
    int base;
    string name;
    name = $sformatf("victim_beside_invalidation_set_%0d_lag_%0d", set, lag);
    base = 32 + 16 * lag;
    saved_hold = int'(reg_fill_hold);
    cfg_write(12'h00C, 32'd255);
    clear_set_for_installs(set);
    for (int way = 0; way < 8; way++) begin
      lines.push_back(reserve_line(base + way, set));
      warm(lines[way], 2);
    end
    first = reserve_line(base + 8, set);
    second = reserve_line(base + 9, set);

    // First entry held, second entry waiting
    held_line = reserve_line(base + 10, 50);
    slow_line = reserve_line(base + 11, 51);
    fill_latency_override[held_line] = 8;
    fill_latency_override[slow_line] = 80;
    holder = add_load(dword_address(held_line, 0), 8'hFF);
    wait_for(holder, "taken", 100);
    holder.hold_issue = 1;
    void'(add_load(dword_address(slow_line, 0), 8'hFF));
    start = now;
    while (!(line_fill_edge.exists(held_line) && line_requested(slow_line)) && now < start + 100)
      cycles(1);
    if (!line_fill_edge.exists(held_line))
      fail($sformatf("%s: the held line was not filled", name));
    cycles(6);

    // Third entry, then the held load, then the first entry again
    first_load = add_load(dword_address(first, 0), 8'hFF);
    second_load = add_load(dword_address(second, 0), 8'hFF);
    first_load.issue_after = now + 1;
    holder.issue_after = now + 2;
    holder.hold_issue = 0;
    second_load.issue_after = now + 2 + lag;
    wait_for(first_load, "retired", 400);
    wait_for(second_load, "retired", 400);
    wait_quiet(600);
    fill_latency_override.delete(held_line);
    fill_latency_override.delete(slow_line);

    // Present lines first, since each miss below chooses a victim again
    for (int way = 2; way < 8; way++)
      check_line_held(lines[way], 1, name);
    check_line_held(first, 1, name);
    check_line_held(second, 1, name);
    check_line_held(lines[0], 0, name);
    check_line_held(lines[1], 0, name);
    wait_quiet(600);
    cfg_write(12'h00C, 32'(saved_hold));
    case_done(name);
  endtask

  task automatic draw5_cases();
    fork case_victim_after_own_way(19); join
    for (int lag = 0; lag < 3; lag++)
      fork case_victim_beside_invalidation(23, lag); join
  endtask
