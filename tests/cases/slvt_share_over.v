module slvt_share_over (input a, input b, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand_0 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_L u_inv_1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf_0 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap_0 ();
endmodule
