// ============================================================================
// vt_share_slvt_heavy.v  Netlist with half its cells SLVT
// ============================================================================

module dpc_unit (a, b, y);
  input a;
  input b;
  output y;
  wire n0;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n0));
  INVx2_ASAP7_75t_SL u_inv (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_out (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
