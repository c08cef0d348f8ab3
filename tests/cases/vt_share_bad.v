// SLVT share above the limit: three of five logic cells
module vt_share_bad (
  input  wire a,
  input  wire b,
  output wire y
);

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_SL u5 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L tap1 ();
  TAPCELL_ASAP7_75t_L tap2 ();

endmodule
