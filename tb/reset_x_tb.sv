// Four-state reset check: every valid and ready output known from reset on
`timescale 1ns/1ps

module reset_x_tb;

  localparam int IDLE_CYCLES = 4;
  localparam int CORE_RESET_EDGES = 4;
  localparam int CTRL_RESET_EDGES = 4;
  // Outputs must be known from the third edge of their own clock after the reset pin falls
  localparam int APPLIED_EDGES = 3;
  localparam int WALK_CYCLES = 100;
  localparam int RESULT_CYCLES = 12;
  localparam int TAIL_CYCLES = 40;
  localparam logic [11:0] ID_ADDRESS = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4C53_0001;

  // Inputs that the bench drives
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic ctrl_clk_phase = 1'b0;
  logic ld_valid = 1'b0;
  logic [35:0] ld_addr = '0;
  logic [7:0] ld_age = '0;
  logic [7:0] ld_mask = '0;
  logic cfg_arvalid = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic cfg_rready = 1'b0;

  // Outputs. The scan outputs carry the last flop of each chain in a stitched netlist, so they are not checked.
  wire ld_ready;
  wire st_ready;
  wire ldr_valid;
  wire [7:0] ldr_age;
  wire [63:0] ldr_data;
  wire ldr_replay;
  wire [2:0] ldr_cause;
  wire ord_valid;
  wire [7:0] ord_age;
  wire l2_req_valid;
  wire [29:0] l2_req_addr;
  wire [1:0] l2_req_id;
  wire l2_req_excl;
  wire l2_fill_ready;
  wire l2_wb_valid;
  wire [29:0] l2_wb_addr;
  wire [1:0] l2_wb_beat;
  wire [127:0] l2_wb_data;
  wire l2_wb_snoop;
  wire snp_req_ready;
  wire snp_resp_valid;
  wire snp_resp_hit;
  wire snp_resp_dirty;
  wire cfg_awready;
  wire cfg_wready;
  wire cfg_bvalid;
  wire [1:0] cfg_bresp;
  wire cfg_arready;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;

  // Every other input is tied quiet. Ready inputs are tied low too, so that a valid register left without reset
  // keeps its X instead of being cleared by a handshake.
  latina_lsu dut (
    .clk,
    .rst_n,
    .ctrl_rst_n,
    .ctrl_clk_phase,
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(),
    .ld_valid,
    .ld_ready,
    .ld_addr,
    .ld_age,
    .ld_mask,
    .st_valid(1'b0),
    .st_ready,
    .st_addr(36'h0),
    .st_age(8'h00),
    .st_mask(8'h00),
    .st_data(64'h0),
    .st_op(4'h0),
    .rob_retire_age(8'h00),
    .rob_flush_valid(1'b0),
    .rob_flush_age(8'h00),
    .ldr_valid,
    .ldr_age,
    .ldr_data,
    .ldr_replay,
    .ldr_cause,
    .ord_valid,
    .ord_age,
    .l2_req_valid,
    .l2_req_ready(1'b0),
    .l2_req_addr,
    .l2_req_id,
    .l2_req_excl,
    .l2_fill_valid(1'b0),
    .l2_fill_ready,
    .l2_fill_id(2'h0),
    .l2_fill_beat(2'h0),
    .l2_fill_data(128'h0),
    .l2_fill_state(2'h0),
    .l2_wb_valid,
    .l2_wb_ready(1'b0),
    .l2_wb_addr,
    .l2_wb_beat,
    .l2_wb_data,
    .l2_wb_snoop,
    .snp_req_valid(1'b0),
    .snp_req_ready,
    .snp_req_addr(30'h0),
    .snp_req_type(2'h0),
    .snp_resp_valid,
    .snp_resp_ready(1'b0),
    .snp_resp_hit,
    .snp_resp_dirty,
    .cfg_awvalid(1'b0),
    .cfg_awready,
    .cfg_awaddr(12'h000),
    .cfg_wvalid(1'b0),
    .cfg_wready,
    .cfg_wdata(32'h0),
    .cfg_wstrb(4'h0),
    .cfg_bvalid,
    .cfg_bready(1'b0),
    .cfg_bresp,
    .cfg_arvalid,
    .cfg_arready,
    .cfg_araddr,
    .cfg_rvalid,
    .cfg_rready,
    .cfg_rdata,
    .cfg_rresp
  );

  always #0.625 clk = !clk;

  // Reset progress, counted in each domain's own clock edges
  int cycle;
  int release_cycle = -1;
  int ready_cycle = -1;
  bit core_reset_seen;
  bit ctrl_reset_seen;
  int core_reset_edges;
  int ctrl_reset_edges;
  bit phase_seen;
  bit ctrl_edge;

  // ctrl_clk rises at an edge when ctrl_clk_phase was high in the cycle before the previous edge
  always @(posedge clk) begin
    ctrl_edge = phase_seen;
    phase_seen = ctrl_clk_phase;
    if (core_reset_seen) begin
      core_reset_edges++;
    end
    if (ctrl_reset_seen && ctrl_edge) begin
      ctrl_reset_edges++;
    end
  end

  wire core_armed = core_reset_edges >= APPLIED_EDGES;
  wire ctrl_armed = ctrl_reset_edges >= APPLIED_EDGES;

  // Output records
  string names[$];
  string qualifier[string];
  int checked[string];
  int unknown[string];

  function automatic void observe(string name, string valid_name, bit active, logic [127:0] value);
    if (!checked.exists(name)) begin
      names.push_back(name);
      qualifier[name] = valid_name;
      checked[name] = 0;
      unknown[name] = 0;
    end
    if (!active) begin
      return;
    end
    checked[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        $error("%s is unknown in cycle %0d at %0t: %0b", name, cycle, $time, value);
      end
      unknown[name]++;
    end
  endfunction

  // Valid and ready outputs every cycle, data outputs only with their valid
  task automatic check_outputs();
    observe("ld_ready", "", core_armed, ld_ready);
    observe("st_ready", "", core_armed, st_ready);
    observe("ldr_valid", "", core_armed, ldr_valid);
    observe("ord_valid", "", core_armed, ord_valid);
    observe("l2_req_valid", "", core_armed, l2_req_valid);
    observe("l2_fill_ready", "", core_armed, l2_fill_ready);
    observe("l2_wb_valid", "", core_armed, l2_wb_valid);
    observe("snp_req_ready", "", core_armed, snp_req_ready);
    observe("snp_resp_valid", "", core_armed, snp_resp_valid);
    observe("cfg_awready", "", ctrl_armed, cfg_awready);
    observe("cfg_wready", "", ctrl_armed, cfg_wready);
    observe("cfg_bvalid", "", ctrl_armed, cfg_bvalid);
    observe("cfg_arready", "", ctrl_armed, cfg_arready);
    observe("cfg_rvalid", "", ctrl_armed, cfg_rvalid);

    observe("ldr_age", "ldr_valid", core_armed && ldr_valid === 1'b1, ldr_age);
    observe("ldr_data", "ldr_valid", core_armed && ldr_valid === 1'b1, ldr_data);
    observe("ldr_replay", "ldr_valid", core_armed && ldr_valid === 1'b1, ldr_replay);
    observe("ldr_cause", "ldr_valid", core_armed && ldr_valid === 1'b1, ldr_cause);
    observe("ord_age", "ord_valid", core_armed && ord_valid === 1'b1, ord_age);
    observe("l2_req_addr", "l2_req_valid", core_armed && l2_req_valid === 1'b1, l2_req_addr);
    observe("l2_req_id", "l2_req_valid", core_armed && l2_req_valid === 1'b1, l2_req_id);
    observe("l2_req_excl", "l2_req_valid", core_armed && l2_req_valid === 1'b1, l2_req_excl);
    observe("l2_wb_addr", "l2_wb_valid", core_armed && l2_wb_valid === 1'b1, l2_wb_addr);
    observe("l2_wb_beat", "l2_wb_valid", core_armed && l2_wb_valid === 1'b1, l2_wb_beat);
    observe("l2_wb_data", "l2_wb_valid", core_armed && l2_wb_valid === 1'b1, l2_wb_data);
    observe("l2_wb_snoop", "l2_wb_valid", core_armed && l2_wb_valid === 1'b1, l2_wb_snoop);
    observe("snp_resp_hit", "snp_resp_valid", core_armed && snp_resp_valid === 1'b1, snp_resp_hit);
    observe("snp_resp_dirty", "snp_resp_valid", core_armed && snp_resp_valid === 1'b1, snp_resp_dirty);
    observe("cfg_bresp", "cfg_bvalid", ctrl_armed && cfg_bvalid === 1'b1, cfg_bresp);
    observe("cfg_rdata", "cfg_rvalid", ctrl_armed && cfg_rvalid === 1'b1, cfg_rdata);
    observe("cfg_rresp", "cfg_rvalid", ctrl_armed && cfg_rvalid === 1'b1, cfg_rresp);

    if (ready_cycle < 0 && release_cycle >= 0 && ld_ready === 1'b1) begin
      ready_cycle = cycle;
    end
  endtask

  // Inputs change at the falling edge, after the outputs of the cycle are checked
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    ctrl_clk_phase = !ctrl_clk_phase;
  endtask

  // Report
  int report_file;
  int unknown_outputs;
  int load_results;
  int read_responses;

  task automatic write_line(string line);
    $display("%s", line);
    if (report_file != 0) begin
      $fdisplay(report_file, "%s", line);
    end
  endtask

  function automatic string column(string text);
    string padded = text;
    while (padded.len() < 17) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic report();
    string report_path;
    string when;
    if ($value$plusargs("report=%s", report_path)) begin
      report_file = $fopen(report_path, "w");
    end
    write_line({column("Output"), column("Checked"), "  Cycles  Unknown"});
    foreach (names[i]) begin
      when = qualifier[names[i]] == "" ? "every cycle" : qualifier[names[i]];
      write_line($sformatf("%s%s%8d %8d", column(names[i]), column(when), checked[names[i]], unknown[names[i]]));
      if (unknown[names[i]] != 0) begin
        unknown_outputs++;
      end
    end
    write_line($sformatf("ld_ready rose %0d cycles after rst_n rose", ready_cycle - release_cycle));
    write_line($sformatf("load results %0d, configuration reads %0d, cycles %0d", load_results, read_responses,
      cycle));
    if (unknown_outputs != 0) begin
      write_line($sformatf("RESET X CHECK FAIL: %0d of %0d outputs unknown after reset", unknown_outputs,
        names.size()));
    end else begin
      write_line($sformatf("RESET X CHECK PASS: %0d outputs known after reset", names.size()));
    end
    if (report_file != 0) begin
      $fclose(report_file);
    end
  endtask

  initial begin
    bit address_taken;
    bit load_taken;

    $timeformat(-9, 3, " ns", 0);

    // Both resets together, each for its minimum length, on registers that are still unknown
    repeat (IDLE_CYCLES) next_cycle();
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_reset_seen = 1'b1;
    ctrl_reset_seen = 1'b1;
    while (rst_n === 1'b0 || ctrl_rst_n === 1'b0) begin
      next_cycle();
      if (core_reset_edges == CORE_RESET_EDGES && rst_n === 1'b0) begin
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      if (ctrl_reset_edges == CTRL_RESET_EDGES) begin
        ctrl_rst_n = 1'b1;
      end
    end

    // Through the tag walk
    while (cycle - release_cycle < WALK_CYCLES) begin
      next_cycle();
    end

    // One configuration read, then one load, a miss since every line was invalidated. A valid is dropped at
    // the falling edge after its transfer.
    cfg_arvalid = 1'b1;
    cfg_araddr = ID_ADDRESS;
    cfg_rready = 1'b1;
    repeat (2 * RESULT_CYCLES) begin
      address_taken = phase_seen && cfg_arready === 1'b1;
      next_cycle();
      if (address_taken) begin
        cfg_arvalid = 1'b0;
      end
      if (phase_seen && cfg_rvalid === 1'b1) begin
        read_responses++;
        if (cfg_rdata !== ID_VALUE) begin
          $error("ID read returned %h", cfg_rdata);
        end
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;

    ld_valid = 1'b1;
    ld_addr = 36'h0_0000_1040;
    ld_age = 8'd1;
    ld_mask = 8'hFF;
    repeat (RESULT_CYCLES) begin
      load_taken = ld_ready === 1'b1;
      next_cycle();
      if (load_taken) begin
        ld_valid = 1'b0;
      end
      if (ldr_valid === 1'b1) begin
        load_results++;
      end
    end
    ld_valid = 1'b0;

    repeat (TAIL_CYCLES) next_cycle();

    if (load_results != 1 || read_responses != 1) begin
      $error("expected one load result and one read response, saw %0d and %0d", load_results, read_responses);
    end
    report();
    $finish;
  end

endmodule
