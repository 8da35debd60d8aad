module fanout_wide (clk, d, a, y);
 input clk;
 input d;
 input a;
 output [25:0] y;
 wire q;
 wire branch_0;
 wire branch_1;
 wire branch_2;

 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk),
    .D(d),
    .QN(q));
 BUFx2_ASAP7_75t_L u_buffer_0 (.A(q),
    .Y(branch_0));
 BUFx2_ASAP7_75t_L u_buffer_1 (.A(q),
    .Y(branch_1));
 INVx1_ASAP7_75t_L u_inverter (.A(branch_1),
    .Y(branch_2));
 NAND2xp5_ASAP7_75t_L u_load_0 (.A(branch_0),
    .B(a),
    .Y(y[0]));
 NAND2xp5_ASAP7_75t_L u_load_1 (.A(branch_0),
    .B(a),
    .Y(y[1]));
 NAND2xp5_ASAP7_75t_L u_load_2 (.A(branch_0),
    .B(a),
    .Y(y[2]));
 NAND2xp5_ASAP7_75t_L u_load_3 (.A(branch_0),
    .B(a),
    .Y(y[3]));
 NAND2xp5_ASAP7_75t_L u_load_4 (.A(branch_0),
    .B(a),
    .Y(y[4]));
 NAND2xp5_ASAP7_75t_L u_load_5 (.A(branch_0),
    .B(a),
    .Y(y[5]));
 NAND2xp5_ASAP7_75t_L u_load_6 (.A(branch_0),
    .B(a),
    .Y(y[6]));
 NAND2xp5_ASAP7_75t_L u_load_7 (.A(branch_0),
    .B(a),
    .Y(y[7]));
 NAND2xp5_ASAP7_75t_L u_load_8 (.A(branch_0),
    .B(a),
    .Y(y[8]));
 NAND2xp5_ASAP7_75t_L u_load_9 (.A(branch_1),
    .B(a),
    .Y(y[9]));
 NAND2xp5_ASAP7_75t_L u_load_10 (.A(branch_1),
    .B(a),
    .Y(y[10]));
 NAND2xp5_ASAP7_75t_L u_load_11 (.A(branch_1),
    .B(a),
    .Y(y[11]));
 NAND2xp5_ASAP7_75t_L u_load_12 (.A(branch_1),
    .B(a),
    .Y(y[12]));
 NAND2xp5_ASAP7_75t_L u_load_13 (.A(branch_1),
    .B(a),
    .Y(y[13]));
 NAND2xp5_ASAP7_75t_L u_load_14 (.A(branch_1),
    .B(a),
    .Y(y[14]));
 NAND2xp5_ASAP7_75t_L u_load_15 (.A(branch_1),
    .B(a),
    .Y(y[15]));
 NAND2xp5_ASAP7_75t_L u_load_16 (.A(branch_1),
    .B(a),
    .Y(y[16]));
 NAND2xp5_ASAP7_75t_L u_load_17 (.A(branch_1),
    .B(a),
    .Y(y[17]));
 NAND2xp5_ASAP7_75t_L u_load_18 (.A(branch_2),
    .B(a),
    .Y(y[18]));
 NAND2xp5_ASAP7_75t_L u_load_19 (.A(branch_2),
    .B(a),
    .Y(y[19]));
 NAND2xp5_ASAP7_75t_L u_load_20 (.A(branch_2),
    .B(a),
    .Y(y[20]));
 NAND2xp5_ASAP7_75t_L u_load_21 (.A(branch_2),
    .B(a),
    .Y(y[21]));
 NAND2xp5_ASAP7_75t_L u_load_22 (.A(branch_2),
    .B(a),
    .Y(y[22]));
 NAND2xp5_ASAP7_75t_L u_load_23 (.A(branch_2),
    .B(a),
    .Y(y[23]));
 NAND2xp5_ASAP7_75t_L u_load_24 (.A(branch_2),
    .B(a),
    .Y(y[24]));
 NAND2xp5_ASAP7_75t_L u_load_25 (.A(branch_2),
    .B(a),
    .Y(y[25]));
endmodule
