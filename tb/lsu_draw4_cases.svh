  // Directed cases on flushes beside an atomic in flight and on the load queue's result check

  task automatic draw4_cases();
  endtask
