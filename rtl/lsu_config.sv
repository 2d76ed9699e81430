// Configuration registers behind an AXI4-Lite slave on the control clock
// The slave takes one write and one read at a time, and the write address and data in either order. Registers
// are written at the edge at which the write response is raised. Counters live in the core domain and are read
// and cleared across the synchronous crossing.
module lsu_config
  import lsu_pkg::*;
(
  input  logic ctrl_clk,
  input  logic ctrl_rst_n,

  // AXI4-Lite write
  input  logic cfg_awvalid,
  output logic cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic cfg_wvalid,
  output logic cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  output logic cfg_bvalid,
  input  logic cfg_bready,
  output logic [1:0] cfg_bresp,

  // AXI4-Lite read
  input  logic cfg_arvalid,
  output logic cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic cfg_rvalid,
  input  logic cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,

  // Register fields
  output logic forward_off,
  output logic atomic_oldest_only,
  output logic [15:0] holdoff_limit,
  output logic [15:0] full_timeout,
  output logic [7:0] fill_hold,

  // Core domain counters and parity capture
  input  logic [COUNTERS-1:0][31:0] counter_value,
  output logic [COUNTERS-1:0] counter_clear,
  input  logic parity_capture_valid,
  input  logic [SET_W-1:0] parity_capture_set,
  input  logic [2:0] parity_capture_way
);

  localparam logic [31:0] ID_VALUE = 32'h4C53_0001;

  // Write address and data, held until both are there
  logic aw_held_q;
  logic w_held_q;
  logic [11:0] awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0] wstrb_q;
  logic aw_take;
  logic w_take;
  logic aw_have;
  logic w_have;
  logic write;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strobe;

  assign aw_take = cfg_awvalid && cfg_awready;
  assign w_take = cfg_wvalid && cfg_wready;
  assign aw_have = aw_held_q || aw_take;
  assign w_have = w_held_q || w_take;
  assign write = aw_have && w_have && !cfg_bvalid;
  assign aw_held_next = aw_have && !write;
  assign w_held_next = w_have && !write;
  assign bvalid_next = write || (cfg_bvalid && !cfg_bready);
  assign write_addr = aw_held_q ? awaddr_q : cfg_awaddr;
  assign write_data = w_held_q ? wdata_q : cfg_wdata;
  assign write_strobe = w_held_q ? wstrb_q : cfg_wstrb;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      cfg_awready <= !aw_held_next && !bvalid_next;
      cfg_wready <= !w_held_next && !bvalid_next;
      cfg_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_take) begin
      awaddr_q <= cfg_awaddr;
    end
    if (w_take) begin
      wdata_q <= cfg_wdata;
      wstrb_q <= cfg_wstrb;
    end
  end

  assign cfg_bresp = 2'b00;

  // Register writes
  logic write_any;
  logic write_ctrl;
  logic write_holdoff;
  logic write_timeout;
  logic write_fill_hold;
  logic write_parity;
  logic [COUNTERS-1:0] write_counter;
  logic parity_clear;

  assign write_any = write && (|write_strobe);
  assign write_ctrl = write_any && write_addr[11:2] == 10'h000;
  assign write_holdoff = write_any && write_addr[11:2] == 10'h001;
  assign write_timeout = write_any && write_addr[11:2] == 10'h002;
  assign write_fill_hold = write_any && write_addr[11:2] == 10'h003;
  assign write_parity = write_any && write_addr[11:2] == 10'h004;
  assign parity_clear = write_parity && write_strobe[3] && write_data[31];

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter_write
    assign write_counter[k] = write_any && write_addr[11:2] == 10'h040 + 10'(k);
  end

  logic parity_valid_q;
  logic [SET_W-1:0] parity_set_q;
  logic [2:0] parity_way_q;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      forward_off <= 1'b0;
      atomic_oldest_only <= 1'b0;
      holdoff_limit <= 16'd256;
      full_timeout <= 16'd64;
      fill_hold <= 8'd16;
      parity_valid_q <= 1'b0;
      parity_set_q <= '0;
      parity_way_q <= '0;
      counter_clear <= '0;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        forward_off <= write_data[0];
        atomic_oldest_only <= write_data[1];
      end
      for (int b = 0; b < 2; b++) begin
        if (write_holdoff && write_strobe[b]) begin
          holdoff_limit[8*b +: 8] <= write_data[8*b +: 8];
        end
        if (write_timeout && write_strobe[b]) begin
          full_timeout[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
      if (write_fill_hold && write_strobe[0]) begin
        fill_hold <= write_data[7:0];
      end

      // A new error wins over a clear in the same cycle
      if (parity_capture_valid && (!parity_valid_q || parity_clear)) begin
        parity_valid_q <= 1'b1;
        parity_set_q <= parity_capture_set;
        parity_way_q <= parity_capture_way;
      end else if (parity_clear) begin
        parity_valid_q <= 1'b0;
        parity_set_q <= '0;
        parity_way_q <= '0;
      end

      counter_clear <= write_counter;
    end
  end

  // Reads
  logic ar_take;
  logic rvalid_next;
  logic [31:0] read_value;

  assign ar_take = cfg_arvalid && cfg_arready;
  assign rvalid_next = ar_take || (cfg_rvalid && !cfg_rready);

  always_comb begin
    read_value = '0;
    case (cfg_araddr[11:2])
      10'h000: read_value = {30'd0, atomic_oldest_only, forward_off};
      10'h001: read_value = {16'd0, holdoff_limit};
      10'h002: read_value = {16'd0, full_timeout};
      10'h003: read_value = {24'd0, fill_hold};
      10'h004: read_value = {parity_valid_q, 22'd0, parity_set_q, parity_way_q};
      10'h005: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
    for (int k = 0; k < COUNTERS; k++) begin
      if (cfg_araddr[11:2] == 10'h040 + 10'(k)) begin
        read_value = counter_value[k];
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_arready <= !rvalid_next;
      cfg_rvalid <= rvalid_next;
      if (ar_take) begin
        cfg_rdata <= read_value;
      end
    end
  end

  assign cfg_rresp = 2'b00;

endmodule
