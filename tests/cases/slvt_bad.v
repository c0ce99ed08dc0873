module slvt_bad (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire q;

 INVx2_ASAP7_75t_SL u_inv (.A(a),
    .Y(n1));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(n1),
    .B(b),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf (.A(n2),
    .Y(n3));
 AND2x2_ASAP7_75t_L u_and (.A(n3),
    .B(a),
    .Y(n4));
 OR2x2_ASAP7_75t_R u_or (.A(n4),
    .B(b),
    .Y(n5));
 SDFHx1_ASAP7_75t_R \u_flop.q$_DFF_P_  (.CLK(clk),
    .QN(q),
    .D(n5),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R u_out (.A(q),
    .Y(n6));
 BUFx4_ASAP7_75t_R u_port (.A(n6),
    .Y(y));
 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 FILLERxp5_ASAP7_75t_R filler_0 ();
 DECAPx2_ASAP7_75t_R decap_0 ();
 FILLER_ASAP7_75t_SL filler_1 ();
 FILLERxp5_ASAP7_75t_L filler_2 ();
endmodule
