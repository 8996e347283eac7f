// --------------------------------------------------------------------
// slvt_bad.v
// Netlist with one SLVT cell in three
// --------------------------------------------------------------------

module schio (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
