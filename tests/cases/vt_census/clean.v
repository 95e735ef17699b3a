// Netlist of RVT and LVT cells only, for the census test
module census_good (input a, output y);
  wire n1;
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
