// ============================================================================
// slvt_heavy.v
// Netlist with 40% SLVT cells, two in a repeated submodule
// ============================================================================

module slvt_pair (a, b, y);
  input  a;
  input  b;
  output y;

  wire   n;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_SL    u_inv  (.A(n), .Y(y));
endmodule

module slvt_heavy (clk, a, b, y);
  input        clk;
  input  [1:0] a;
  input  [1:0] b;
  output [1:0] y;

  wire   [1:0] p;
  wire   [1:0] q;

  slvt_pair u_pair0 (.a(a[0]), .b(b[0]), .y(p[0]));
  slvt_pair u_pair1 (.a(a[1]), .b(b[1]), .y(p[1]));

  BUFx2_ASAP7_75t_R    u_buf0 (.A(p[0]), .Y(q[0]));
  BUFx2_ASAP7_75t_R    u_buf1 (.A(p[1]), .Y(q[1]));
  DFFHQNx1_ASAP7_75t_L u_reg0 (.CLK(clk), .D(q[0]), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_L u_reg1 (.CLK(clk), .D(q[1]), .QN(y[1]));
  TIELOx1_ASAP7_75t_R  u_tie  ();
  INVx1_ASAP7_75t_L    u_spare (.A(clk), .Y());

  TAPCELL_ASAP7_75t_SL   u_tap0 ();
  TAPCELL_ASAP7_75t_SL   u_tap1 ();
  FILLERxp5_ASAP7_75t_R  u_fill0 ();
  FILLERxp5_ASAP7_75t_R  u_fill1 ();
  DECAPx1_ASAP7_75t_R    u_decap0 ();
  DECAPx1_ASAP7_75t_R    u_decap1 ();
  DECAPx1_ASAP7_75t_R    u_decap2 ();
  DECAPx1_ASAP7_75t_R    u_decap3 ();
  DECAPx1_ASAP7_75t_R    u_decap4 ();
  DECAPx1_ASAP7_75t_R    u_decap5 ();
endmodule
