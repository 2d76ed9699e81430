// Root clock select, scan_clk in shift only
module lsu_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic select_scan;
  logic select_func;

  // Select from kit cells, so that case analysis on test_mode finds fixed pins
  AND2x2_ASAP7_75t_R u_select (
    .A(test_mode),
    .B(scan_en),
    .Y(select_scan)
  );

  NAND2xp5_ASAP7_75t_R u_select_n (
    .A(test_mode),
    .B(scan_en),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_scan),
    .B2(select_scan),
    .Y(clk_out)
  );

endmodule
