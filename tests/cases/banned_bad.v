// --------------------------------------------------------------------
// banned_bad.v
// Netlist with two masters that the kit update bans
// --------------------------------------------------------------------

module schio (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;

  BUFx24_ASAP7_75t_L u_driver (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_SL u_register (.CLK(clk), .D(n1), .QN(n2));
  INVx2_ASAP7_75t_L u_output (.A(n2), .Y(y));
endmodule
