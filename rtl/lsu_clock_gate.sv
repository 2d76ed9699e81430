// Integrated clock gate, a kit cell so that synthesis and the tree builder keep it whole
module lsu_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  ICGx2_ASAP7_75t_R u_gate (
    .CLK(clk_in),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_out)
  );

endmodule
