  // Directed cases on victim choice, the miss table, the fill hold, snoop timing and load-queue flags

  localparam int SNOOP_CHANGE_CYCLES = 8;
  localparam int FILL_HOLD_ANSWER_CYCLES = 16;

  // Invalidates every line of a set that may be held, so that its next installs fill ways 0 to 7 in order
  task automatic clear_set_for_installs(int set);
    bit [29:0] lines[$];
    wait_quiet(600);
    foreach (reference.state[line])
      if (set_of(line) == set && reference.state[line] != LINE_I)
        lines.push_back(line);
    foreach (lines[i])
      if (snoop_allowed(lines[i]))
        queue_snoop(lines[i], 1);
    wait_quiet(1000);
    cycles(8);
  endtask

  // A load of a line that the case expects present must hit, one expected absent must miss
  task automatic check_line_held(bit [29:0] line, bit present, string name);
    lsu_op load;
    load = add_load(dword_address(line, 3), 8'hFF);
    wait_for(load, "retired", 400);
    if (present && load.replays > 0)
      fail($sformatf("%s: line %h was evicted, its load replayed with cause %0d", name, line, load.first_cause));
    if (!present && (load.replays == 0 || load.first_cause != CAUSE_MISS))
      fail($sformatf("%s: line %h should have been the victim, but its load replayed %0d times (cause %0d)", name,
                     line, load.replays, load.first_cause));
  endtask

  // Victim order of the pseudo-LRU tree. After ways 0 to 7 of an empty set are filled in order, every tree bit
  // is 0. Uses of ways 0, 2 and 4 then leave way 1 as the victim, and after its replacement way 6 goes next.
  task automatic case_victim_order(int set);
    bit [29:0] lines[$];
    bit [29:0] first;
    bit [29:0] second;
    clear_set_for_installs(set);
    for (int way = 0; way < 8; way++) begin
      lines.push_back(make_line(420 + way, set));
      warm(lines[way], 2);
    end
    foreach (lines[way]) begin
      if (way == 0 || way == 2 || way == 4) begin
        lsu_op load;
        load = add_load(dword_address(lines[way], 1), 8'hFF);
        wait_for(load, "retired", 200);
      end
    end
    first = make_line(430, set);
    second = make_line(431, set);
    warm(first, 2);
    warm(second, 2);
    wait_quiet(400);

    // Present lines first, since each miss below chooses a victim again
    foreach (lines[way])
      if (way != 1 && way != 6)
        check_line_held(lines[way], 1, "victim order");
    check_line_held(first, 1, "victim order");
    check_line_held(second, 1, "victim order");
    check_line_held(lines[1], 0, "victim order");
    check_line_held(lines[6], 0, "victim order");
    wait_quiet(600);
    case_done($sformatf("victim_order_set_%0d", set));
  endtask

  // Victim order in the upper pair. After ways 0 to 7 are filled in order, a use of way 6 points its pair at
  // way 7. The next miss takes way 0, and uses of ways 4 and 0 turn the tree to the upper pair, so the following
  // miss must take way 7. Neither the install in way 0 nor the uses of other pairs may touch the pair's own bit.
  task automatic case_victim_order_upper_pair(int set);
    bit [29:0] lines[$];
    bit [29:0] first;
    bit [29:0] second;
    lsu_op load;
    clear_set_for_installs(set);
    for (int way = 0; way < 8; way++) begin
      lines.push_back(make_line(450 + way, set));
      warm(lines[way], 2);
    end
    load = add_load(dword_address(lines[6], 1), 8'hFF);
    wait_for(load, "retired", 200);
    first = make_line(458, set);
    warm(first, 2);
    wait_quiet(400);
    load = add_load(dword_address(lines[4], 1), 8'hFF);
    wait_for(load, "retired", 200);
    load = add_load(dword_address(first, 1), 8'hFF);
    wait_for(load, "retired", 200);
    second = make_line(459, set);
    warm(second, 2);
    wait_quiet(400);

    // Present lines first, since each miss below chooses a victim again
    for (int way = 1; way < 7; way++)
      check_line_held(lines[way], 1, "victim order in the upper pair");
    check_line_held(first, 1, "victim order in the upper pair");
    check_line_held(second, 1, "victim order in the upper pair");
    check_line_held(lines[7], 0, "victim order in the upper pair");
    check_line_held(lines[0], 0, "victim order in the upper pair");
    wait_quiet(600);
    case_done($sformatf("victim_order_upper_pair_set_%0d", set));
  endtask

  // The install into the last empty way counts as its use without a hit after it. Uses of ways 4 and 0 after
  // ways 0 to 6 are filled point the tree at way 7, so only the install turns the next victim to way 2.
  task automatic case_install_into_empty_way(int set);
    bit [29:0] lines[$];
    bit [29:0] installed;
    bit [29:0] next_line;
    lsu_op load;
    lsu_op next;
    clear_set_for_installs(set);
    for (int way = 0; way < 7; way++) begin
      lines.push_back(make_line(440 + way, set));
      warm(lines[way], 2);
    end
    load = add_load(dword_address(lines[4], 1), 8'hFF);
    wait_for(load, "retired", 200);
    load = add_load(dword_address(lines[0], 1), 8'hFF);
    wait_for(load, "retired", 200);

    // The load that installs the line is held back, so only the install marks its way
    installed = make_line(447, set);
    load = add_load(dword_address(installed, 0), 8'hFF);
    wait_for(load, "taken", 100);
    load.hold_issue = 1;
    cycles(60);
    next_line = make_line(448, set);
    next = add_load(dword_address(next_line, 0), 8'hFF);
    wait_for(next, "done", 400);
    cycles(10);
    load.hold_issue = 0;
    wait_for(load, "retired", 400);
    if (load.replays > 1)
      fail($sformatf("set %0d: line %h, installed into an empty way, was the next victim", set, installed));
    wait_quiet(400);
    check_line_held(lines[2], 0, "install into an empty way");
    wait_quiet(600);
    case_done($sformatf("install_into_empty_way_set_%0d", set));
  endtask

  // With all four miss table entries waiting for fills of other lines, a load to an absent line replays with
  // cause 5
  task automatic case_miss_table_full();
    bit [29:0] lines[$];
    lsu_op waiting[$];
    lsu_op load;
    longint start;
    for (int i = 0; i < 4; i++) begin
      lines.push_back(make_line(460 + i, 50 + i));
      fill_latency_override[lines[i]] = 150;
      waiting.push_back(add_load(dword_address(lines[i], 0), 8'hFF));
    end
    start = now;
    while (now < start + 100 && !(line_requested(lines[0]) && line_requested(lines[1]) &&
                                  line_requested(lines[2]) && line_requested(lines[3])))
      cycles(1);
    load = add_load(dword_address(make_line(464, 54), 0), 8'hFF);
    wait_for(load, "taken", 100);
    cycles(6);
    if (load.replays == 0 || load.first_cause != CAUSE_MISS_FULL)
      fail($sformatf("a miss while four other lines wait for fills replayed %0d times, first with cause %0d, not 5",
                     load.replays, load.first_cause));
    foreach (lines[i])
      fill_latency_override.delete(lines[i]);
    wait_quiet(1000);
    case_done("miss_table_full");
  endtask

  // A retired store waits for its line while a load arrives every cycle. Once the line is filled and held for
  // it, the store drains ahead of the loads within the fill hold, so a snoop queued behind the fill finds the
  // store's data. The store's request goes out before the stream starts, because under the stream nothing
  // bounds when the drain looks its line up. Two younger loads miss first, while the store is kept from
  // retiring, so that its line takes a miss table entry above theirs.
  task automatic case_held_fill_drains_under_loads();
    bit [29:0] line;
    bit [29:0] others[$];
    bit [29:0] slow[$];
    lsu_op store;
    snoop_record record;
    longint start;
    wait_quiet(1000);
    for (int i = 0; i < 4; i++) begin
      others.push_back(make_line(474 + i, 32 + i));
      warm(others[i], 2);
    end
    line = make_line(470, 57);
    fill_latency_override[line] = 12;
    store = add_store(dword_address(line, 2), 8'hFF, 64'h0123_4567_89AB_CDEF);
    store.hold_retire = 1;
    wait_for(store, "taken", 100);
    for (int i = 0; i < 2; i++) begin
      slow.push_back(make_line(478 + i, 58 + i));
      fill_latency_override[slow[i]] = 150;
      void'(add_load(dword_address(slow[i], 0), 8'hFF));
    end
    start = now;
    while (now < start + 100 && !(line_requested(slow[0]) && line_requested(slow[1])))
      cycles(1);
    store.hold_retire = 0;
    start = now;
    while (!line_requested(line) && now < start + 200)
      cycles(1);
    foreach (misses[i])
      if (misses[i] != null && misses[i].line == line)
        note($sformatf("held fill under loads: line %h in miss table entry %0d", line, misses[i].id));
    start_stream(others);
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    while (!record.responded && now < start + 400)
      cycles(1);
    if (!record.responded || !line_fill_edge.exists(line))
      fail("held fill under loads: the snoop behind the fill was never answered");
    else if (!record.resp_dirty || !store.visible)
      fail($sformatf("held fill under loads: the store did not drain within the hold (answer %0d cycles after the fill, dirty %0d)",
                     record.resp_edge - line_fill_edge[line], record.resp_dirty));
    fill_latency_override.delete(line);
    foreach (slow[i])
      fill_latency_override.delete(slow[i]);
    stop_stream();
    case_done("held_fill_drains_under_loads");
  endtask

  // The fill hold of a line whose load is kept from issuing again ends FILL_HOLD cycles after the install, so a
  // snoop queued behind the fill is answered in a fixed window after the last beat. Two other lines wait for
  // their fills meanwhile, so that the line takes a miss table entry above them. Each round ends by the timer,
  // so the next round starts from the same state.
  task automatic case_fill_hold_ends(int round);
    bit [29:0] line;
    bit [29:0] others[$];
    lsu_op load;
    lsu_op blockers[$];
    snoop_record record;
    longint start;
    longint answer;
    wait_quiet(1000);
    for (int i = 0; i < 2; i++) begin
      others.push_back(make_line(480 + 2 * round + i, 36 + i));
      fill_latency_override[others[i]] = 120;
      blockers.push_back(add_load(dword_address(others[i], 0), 8'hFF));
    end
    start = now;
    while (now < start + 100 && !(line_requested(others[0]) && line_requested(others[1])))
      cycles(1);
    line = make_line(490 + round, 38);
    load = add_load(dword_address(line, 0), 8'hFF);
    wait_for(load, "taken", 100);
    load.hold_issue = 1;
    start = now;
    while (!line_requested(line) && now < start + 100)
      cycles(1);
    foreach (misses[i])
      if (misses[i] != null && misses[i].line == line)
        note($sformatf("fill hold round %0d: line %h in miss table entry %0d", round, line, misses[i].id));
    queue_snoop(line, 1);
    record = snoop_queue[snoop_queue.size() - 1];
    while (!record.responded && now < start + 200)
      cycles(1);
    if (!record.responded || !line_fill_edge.exists(line)) begin
      fail($sformatf("fill hold round %0d: the snoop behind the fill was not answered", round));
    end else begin
      answer = record.resp_edge - line_fill_edge[line];
      if (answer < longint'(reg_fill_hold) || answer > longint'(reg_fill_hold) + FILL_HOLD_ANSWER_CYCLES)
        fail($sformatf("fill hold round %0d: snoop answered %0d cycles after the last beat, FILL_HOLD is %0d",
                       round, answer, reg_fill_hold));
    end
    load.hold_issue = 0;
    foreach (others[i])
      fill_latency_override.delete(others[i]);
    wait_quiet(1000);
    case_done($sformatf("fill_hold_ends_round_%0d", round));
  endtask

  // A snoop that changes the state of a clean line, with the tag engine free, answers after a fixed time
  task automatic case_snoop_state_change_time();
    int kinds[3] = '{0, 1, 1};
    int grants[3] = '{2, 2, 1};
    for (int i = 0; i < 3; i++) begin
      bit [29:0] line;
      snoop_record record;
      longint start;
      line = make_line(500 + i, 44 + i);
      warm(line, grants[i]);
      wait_quiet(400);
      cycles(8);
      queue_snoop(line, kinds[i]);
      record = snoop_queue[snoop_queue.size() - 1];
      start = now;
      while (!record.responded && now < start + 100)
        cycles(1);
      if (!record.responded || !record.resp_hit)
        fail($sformatf("snoop type %0d of a line granted %0d was not answered with a hit", kinds[i], grants[i]));
      else if (record.resp_edge - record.taken_edge != SNOOP_CHANGE_CYCLES)
        fail($sformatf("snoop type %0d of a line granted %0d answered %0d cycles after its transfer, not %0d",
                       kinds[i], grants[i], record.resp_edge - record.taken_edge, SNOOP_CHANGE_CYCLES));
    end
    wait_quiet(400);
    case_done("snoop_state_change_time");
  endtask

  // Loads in the given load-queue entries read one doubleword of the line, and an older store to it is taken
  // late. The older load is reported and the younger, flagged in the same cycle, is covered by that report.
  // With a late load, a load older than both is taken after them into the next entry before the store comes.
  task automatic case_flag_entries(int older_entry, int younger_entry, int tag, bit late_load = 0);
    bit [29:0] line;
    bit [29:0] target_line;
    lsu_op first;
    lsu_op store;
    lsu_op target;
    lsu_op second;
    lsu_op late;
    longint start;
    line = make_line(56, 25);
    target_line = make_line(tag, 27);
    warm(line, 2);
    warm(target_line, 2);
    wait_quiet(400);
    first = add_load(dword_address(line, 0), 8'hFF);
    first.hold_issue = 1;
    late = add_load(dword_address(line, 7), 8'hFF);
    late.hold_issue = 1;
    store = add_store(dword_address(target_line, 5), 8'h0F, {$urandom(), $urandom()});
    store.hold_issue = 1;
    second = null;
    for (int entry = 0; entry <= younger_entry; entry++) begin
      if (entry == older_entry)
        target = add_load(dword_address(target_line, 5), 8'h01);
      else if (entry == younger_entry)
        second = add_load(dword_address(target_line, 5), 8'h0C);
      else
        void'(add_load(dword_address(line, entry % 8), 8'hFF));
    end
    if (second == null)
      second = target;
    wait_for(second, "done", 400);
    if (late_load) begin
      late.hold_issue = 0;
      wait_for(late, "done", 400);
    end
    cycles(4);
    start = now;
    store.hold_issue = 0;
    while (target.last_flagged_at < 0 && now < start + 100)
      cycles(1);
    if (target.last_flagged_at < 0)
      fail($sformatf("the load in load-queue entry %0d was not flagged by the late store", older_entry));
    first.hold_issue = 0;
    late.hold_issue = 0;
    wait_quiet(2000);
    if (second != target && second.last_flagged_at >= 0)
      fail($sformatf("the load in load-queue entry %0d was reported, though the older one in entry %0d was flagged with it",
                     younger_entry, older_entry));
    case_done($sformatf("flag_entries_%0d_%0d_tag_%h%s", older_entry, younger_entry, tag, late_load ? "_late_load" : ""));
  endtask

  task automatic draw3_cases();
    fork case_victim_order(5); join
    fork case_victim_order(6); join
    fork case_victim_order(36); join
    fork case_victim_order_upper_pair(36); join
    fork case_install_into_empty_way(13); join
    fork case_miss_table_full(); join
    fork case_held_fill_drains_under_loads(); join
    for (int round = 0; round < 2; round++)
      fork case_fill_hold_ends(round); join
    fork case_snoop_state_change_time(); join
    fork case_flag_entries(9, 9, 24'h80_0058); join
    fork case_flag_entries(33, 36, 59); join
    fork case_flag_entries(20, 29, 61, 1); join
  endtask
