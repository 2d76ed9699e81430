// Netlist with half of its cells in SLVT, over the 35% share
module vt_mix_slvt_heavy (input a, input b, output y, output z);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  INVx1_ASAP7_75t_L u_out (.A(b), .Y(z));
endmodule
