// Netlist with too many SLVT cells

module vt_mix_bad (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
 NOR2x1_ASAP7_75t_R u_nor (.A(n3), .B(a), .Y(n4));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(n5));
 INVx2_ASAP7_75t_R u_out (.A(n5), .Y(y));
 TAPCELL_ASAP7_75t_L u_tap_0 ();
 TAPCELL_ASAP7_75t_L u_tap_1 ();
endmodule
