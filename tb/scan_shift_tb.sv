// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int FLUSH_MARGIN = 8;
  localparam int RANDOM_MARGIN = 128;
  localparam int SEARCH_WINDOW = 64;
  localparam real SHIFT_PERIOD = 10.0;
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay open, because every flop takes SI while scan_en is high
  latina_lsu dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .ctrl_rst_n(1'b1),
    .ctrl_clk_phase(1'b0),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected depth and polarity per chain, as pairs of words
  logic [15:0] expectation [0:2*CHAINS-1];
  int depth [CHAINS];
  bit inverted [CHAINS];

  bit stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];
  int flush_cycles;
  int cycles;

  string expect_file;
  string report_file;
  int report;

  task automatic read_expectations();
    int probe;
    if (!$value$plusargs("expect=%s", expect_file) || !$value$plusargs("report=%s", report_file)) begin
      $fatal(1, "scan shift: +expect=FILE and +report=FILE are required");
    end
    probe = $fopen(expect_file, "r");
    if (probe == 0) begin
      $fatal(1, "scan shift: cannot read %s", expect_file);
    end
    $fclose(probe);
    for (int word = 0; word < 2 * CHAINS; word++) begin
      expectation[word] = 'x;
    end
    $readmemh(expect_file, expectation);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expectation[2*chain]) || $isunknown(expectation[2*chain+1]) || expectation[2*chain] == 0) begin
        $fatal(1, "scan shift: %s gives no depth for chain %0d", expect_file, chain);
      end
      depth[chain] = expectation[2*chain];
      inverted[chain] = expectation[2*chain+1][0];
    end
  endtask

  // Alternating flush, then a pseudo-random stream of its own in each chain
  task automatic build_stimulus();
    int longest = 0;
    logic [31:0] lfsr;
    foreach (depth[chain]) begin
      longest = (depth[chain] > longest) ? depth[chain] : longest;
    end
    flush_cycles = longest + FLUSH_MARGIN;
    cycles = flush_cycles + longest + RANDOM_MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hACE1_2468 ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < flush_cycles) begin
          stimulus[chain][cycle] = (cycle + chain) % 2;
        end else begin
          stimulus[chain][cycle] = lfsr[0];
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'h0);
        end
      end
    end
  endtask

  // scan_in changes a quarter period before the rising edge, scan_out is sampled with it
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(SHIFT_PERIOD / 4);
      scan_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      scan_clk = 1'b0;
    end
  endtask

  // Shortest delay and polarity at which scan_out repeats the stimulus to the end, or -1
  function automatic int seen_depth(int chain, output bit seen_inverted);
    for (int delay = 0; delay <= cycles - SEARCH_WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = response[chain][cycle] === logic'(stimulus[chain][cycle-delay] ^ polarity[0]);
        end
        if (match) begin
          seen_inverted = polarity[0];
          return delay;
        end
      end
    end
    seen_inverted = 1'b0;
    return -1;
  endfunction

  function automatic string polarity_name(bit value);
    return value ? "inverted" : "direct";
  endfunction

  // Every sample after the chain has filled must equal the stimulus one depth earlier
  task automatic check_chains();
    int failures = 0;

    report = $fopen(report_file, "w");
    if (report == 0) begin
      $fatal(1, "scan shift: cannot write %s", report_file);
    end
    $fdisplay(report, "Scan shift, %0d cycles at %.1f ns: alternating flush of %0d, pseudo-random %0d",
      cycles, SHIFT_PERIOD, flush_cycles, cycles - flush_cycles);
    $fdisplay(report, "%5s %9s %9s %9s %9s %8s %8s %8s  %s", "chain", "expected", "polarity", "seen",
      "polarity", "flush", "random", "unknown", "result");

    for (int chain = 0; chain < CHAINS; chain++) begin
      int flush_errors = 0;
      int random_errors = 0;
      int unknown = 0;
      int seen;
      bit seen_inverted;
      bit pass;
      for (int cycle = depth[chain]; cycle < cycles; cycle++) begin
        logic expected = stimulus[chain][cycle-depth[chain]] ^ inverted[chain];
        if ($isunknown(response[chain][cycle])) begin
          unknown++;
        end else if (response[chain][cycle] !== expected) begin
          if (cycle - depth[chain] < flush_cycles) begin
            flush_errors++;
          end else begin
            random_errors++;
          end
        end
      end
      seen = seen_depth(chain, seen_inverted);
      pass = unknown == 0 && flush_errors == 0 && random_errors == 0;
      $fdisplay(report, "%5d %9d %9s %9s %9s %8d %8d %8d  %s", chain, depth[chain], polarity_name(inverted[chain]),
        seen < 0 ? "none" : $sformatf("%0d", seen), seen < 0 ? "-" : polarity_name(seen_inverted), flush_errors,
        random_errors, unknown, pass ? "pass" : "FAIL");
      if (!pass) begin
        failures++;
        $error("chain %0d: expected %0d shifts %s, seen %s (%0d mismatches, %0d unknown)", chain, depth[chain],
          polarity_name(inverted[chain]), seen < 0 ? "no alignment" : $sformatf("%0d shifts %s", seen,
          polarity_name(seen_inverted)), flush_errors + random_errors, unknown);
      end
    end

    $fdisplay(report, "SCAN SHIFT %s: %0d of %0d chains pass", failures == 0 ? "PASS" : "FAIL", CHAINS - failures,
      CHAINS);
    $fclose(report);
  endtask

  initial begin
    read_expectations();
    build_stimulus();
    shift();
    check_chains();
    $finish;
  end

endmodule
