// ====================================================================
// vt_share_over.v   Netlist with 30% SLVT among its logic cells
// ====================================================================

// The SLVT check must fail on this. Counted with its fill, tap and
// decap cells the share would be 15% and pass.
module vt_share_over (a, b, y);
 input a;
 input b;
 output y;
 wire [8:0] n;

 INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n[0]));
 NAND2x1_ASAP7_75t_SL u1 (.A(n[0]), .B(b), .Y(n[1]));
 BUFx2_ASAP7_75t_SL u2 (.A(n[1]), .Y(n[2]));
 INVx1_ASAP7_75t_L u3 (.A(n[2]), .Y(n[3]));
 INVx1_ASAP7_75t_L u4 (.A(n[3]), .Y(n[4]));
 AND2x2_ASAP7_75t_L u5 (.A(n[4]), .B(a), .Y(n[5]));
 OR2x2_ASAP7_75t_L u6 (.A(n[5]), .B(b), .Y(n[6]));
 BUFx2_ASAP7_75t_L u7 (.A(n[6]), .Y(n[7]));
 INVx1_ASAP7_75t_L u8 (.A(n[7]), .Y(n[8]));
 BUFx2_ASAP7_75t_L u9 (.A(n[8]), .Y(y));
 TAPCELL_ASAP7_75t_L tap0 ();
 TAPCELL_ASAP7_75t_L tap1 ();
 DECAPx2_ASAP7_75t_L decap0 ();
 DECAPx4_ASAP7_75t_L decap1 ();
 FILLER_ASAP7_75t_L fill0 ();
 FILLER_ASAP7_75t_L fill1 ();
 FILLERxp5_ASAP7_75t_L fill2 ();
 FILLERxp5_ASAP7_75t_L fill3 ();
 FILLER_ASAP7_75t_L fill4 ();
 FILLER_ASAP7_75t_L fill5 ();
endmodule
