module slvt_heavy (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire q;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inverter (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2),
    .Y(n3));
 AND2x2_ASAP7_75t_L u_and (.A(n3),
    .B(a),
    .Y(y));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk),
    .D(n3),
    .QN(q));
 FILLER_ASAP7_75t_SL u_fill_0 ();
 FILLER_ASAP7_75t_SL u_fill_1 ();
 FILLER_ASAP7_75t_SL u_fill_2 ();
endmodule
