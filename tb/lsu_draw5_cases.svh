  // Directed cases on the miss table's reserved ways and on the fill hold passed to the store drain

  task automatic draw5_cases();
  endtask
