// Two-register block after the change, without scan

module eco_small (clk, scan_en, scan_in, a, b, c, y, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input c;
 output y;
 output scan_out;

 wire [2:0] term;
 wire first_n;
 wire second_n;
 wire second_d;

 AND3x1_ASAP7_75t_R _10_ (.A(a), .B(b), .C(c), .Y(term[0]));
 FAx1_ASAP7_75t_R _11_ (.A(c), .B(a), .CI(b), .SN(term[1]));
 INVx1_ASAP7_75t_R _12_ (.A(term[1]), .Y(term[2]));
 DFFHQNx1_ASAP7_75t_R \first_reg$_DFF_P_  (.CLK(clk), .D(term[0]), .QN(first_n));
 assign second_d = term[2];
 DFFHQNx1_ASAP7_75t_R \second_reg$_DFF_P_  (.CLK(clk), .D(second_d), .QN(second_n));
 INVx1_ASAP7_75t_R _13_ (.A(second_n), .Y(y));
 assign scan_out = 1'b0;
endmodule
