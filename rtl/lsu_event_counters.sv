// Event counters and parity error capture in the core domain
module lsu_event_counters
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Events
  input  logic [COUNTERS-1:0] event_pulse,
  input  logic [COUNTERS-1:0] counter_clear,
  output logic [COUNTERS-1:0][31:0] counter_value,

  // Parity errors
  input  logic parity_error_valid,
  input  logic [SET_W-1:0] parity_error_set,
  input  logic [2:0] parity_error_way,
  output logic parity_capture_valid,
  output logic [SET_W-1:0] parity_capture_set,
  output logic [2:0] parity_capture_way
);

  // Events are registered first, because they come at the end of pipeline logic
  logic [COUNTERS-1:0] event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_pulse;
    end
  end

  // Increment with carry lookahead over groups of four bits. Written out, because synthesis maps a plain +1
  // as a ripple chain that misses the cycle.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [7:0] group_ones;
    logic [7:0] group_carry;
    logic [31:0] carry;
    for (int g = 0; g < 8; g++) begin
      group_ones[g] = &value[g*4 +: 4];
    end
    group_carry[0] = 1'b1;
    for (int g = 1; g < 8; g++) begin
      group_carry[g] = &(group_ones | ~8'((1 << g) - 1));
    end
    for (int g = 0; g < 8; g++) begin
      carry[g*4] = group_carry[g];
      carry[g*4+1] = group_carry[g] && value[g*4];
      carry[g*4+2] = group_carry[g] && (&value[g*4 +: 2]);
      carry[g*4+3] = group_carry[g] && (&value[g*4 +: 3]);
    end
    return value ^ carry;
  endfunction

  // A clear from the control domain lasts one control cycle, which is two core cycles. Only its first core
  // cycle clears, so that the event counted at the edge after the clear is kept.
  logic [COUNTERS-1:0] clear_second_q;
  logic [COUNTERS-1:0] clear_now;

  assign clear_now = counter_clear & ~clear_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_second_q <= '0;
    end else begin
      clear_second_q <= clear_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!rst_n || clear_now[k]) begin
        counter_value[k] <= '0;
      end else if (event_q[k]) begin
        counter_value[k] <= increment(counter_value[k]);
      end
    end
  end

  // Parity error, registered first because it comes at the end of a long tag read, then held for two core
  // cycles so that exactly one control clock edge samples it
  logic parity_error_q;
  logic [SET_W-1:0] parity_error_set_q;
  logic [2:0] parity_error_way_q;
  logic parity_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error_q <= 1'b0;
    end else begin
      parity_error_q <= parity_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    parity_error_set_q <= parity_error_set;
    parity_error_way_q <= parity_error_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_capture_valid <= 1'b0;
      parity_second_q <= 1'b0;
      parity_capture_set <= '0;
      parity_capture_way <= '0;
    end else if (parity_error_q && (!parity_capture_valid || parity_second_q)) begin
      parity_capture_valid <= 1'b1;
      parity_second_q <= 1'b0;
      parity_capture_set <= parity_error_set_q;
      parity_capture_way <= parity_error_way_q;
    end else if (parity_capture_valid && !parity_second_q) begin
      parity_second_q <= 1'b1;
    end else begin
      parity_capture_valid <= 1'b0;
      parity_second_q <= 1'b0;
    end
  end

endmodule
