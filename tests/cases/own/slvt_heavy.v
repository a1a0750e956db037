// Two of five logic cells on SLVT (40%); the RVT fill and tap cells must not dilute that
module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire [3:0] stage;

 NAND2xp5_ASAP7_75t_SL first (.A(a),
    .B(b),
    .Y(stage[0]));
 INVx1_ASAP7_75t_SL second (.A(stage[0]),
    .Y(stage[1]));
 BUFx2_ASAP7_75t_L third (.A(stage[1]),
    .Y(stage[2]));
 INVx1_ASAP7_75t_R fourth (.A(stage[2]),
    .Y(stage[3]));
 INVx1_ASAP7_75t_R fifth (.A(stage[3]),
    .Y(y));
 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 TAPCELL_ASAP7_75t_R tap_2 ();
 TAPCELL_ASAP7_75t_R tap_3 ();
 FILLER_ASAP7_75t_R fill_0 ();
 FILLER_ASAP7_75t_R fill_1 ();
 FILLERxp5_ASAP7_75t_R fill_2 ();
 FILLERxp5_ASAP7_75t_R fill_3 ();
 DECAPx2_ASAP7_75t_R decap_0 ();
 DECAPx2_ASAP7_75t_R decap_1 ();
endmodule
