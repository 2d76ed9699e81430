// Reset synchronizer, two flops with synchronous reset output
module lsu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  // The first stage samples the raw pin, because the kit's scan flops have no asynchronous reset
  logic stage_q;

  always_ff @(posedge clk) begin
    stage_q <= rst_n_pin;
    rst_n <= stage_q;
  end

endmodule
