// Full-queue escape: the youngest entry of a queue that stays full
module lsu_queue_escape
  import lsu_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic clk,
  input  logic rst_n,

  // Queue state
  input  logic [15:0] full_timeout,
  input  logic [DEPTH-1:0] valid,
  input  logic hold,
  input  logic [DEPTH-1:0][DEPTH-1:0] older,
  input  logic [DEPTH-1:0][AGE_W-1:0] age,

  // Report, one cycle
  output logic escape_valid,
  output logic [AGE_W-1:0] escape_age
);

  logic [DEPTH-1:0] youngest;
  logic [AGE_W-1:0] youngest_age;
  logic full;
  logic expired;
  logic [15:0] count_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_youngest
    assign youngest[i] = valid[i] && !(|(valid & older[i]));
  end

  always_comb begin
    youngest_age = '0;
    for (int i = 0; i < DEPTH; i++) begin
      youngest_age = youngest_age | (age[i] & {AGE_W{youngest[i]}});
    end
  end

  // A timeout of 0 acts as 1
  assign full = &valid;
  assign expired = count_q + 16'd1 >= full_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      escape_valid <= 1'b0;
      escape_age <= '0;
    end else begin
      escape_valid <= 1'b0;
      if (!full || hold) begin
        count_q <= '0;
      end else if (expired) begin
        count_q <= '0;
        escape_valid <= 1'b1;
        escape_age <= youngest_age;
      end else begin
        count_q <= count_q + 16'd1;
      end
    end
  end

endmodule
