// Two-register block after the change, with a register that the release lacks

module eco_small (clk, scan_en, scan_in, a, b, c, y, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input c;
 output y;
 output scan_out;

 wire [3:0] term;
 wire first_n;
 wire second_n;
 wire third_n;

 AND3x1_ASAP7_75t_R _10_ (.A(a), .B(b), .C(third_n), .Y(term[0]));
 FAx1_ASAP7_75t_R _11_ (.A(c), .B(a), .CI(b), .SN(term[1]));
 INVx1_ASAP7_75t_R _12_ (.A(term[1]), .Y(term[2]));
 INVx1_ASAP7_75t_R _15_ (.A(c), .Y(term[3]));
 DFFHQNx1_ASAP7_75t_R \first_reg$_DFF_P_  (.CLK(clk), .D(term[0]), .QN(first_n));
 DFFHQNx1_ASAP7_75t_R \second_reg$_DFF_P_  (.CLK(clk), .D(term[2]), .QN(second_n));
 DFFHQNx1_ASAP7_75t_R \third_reg$_DFF_P_  (.CLK(clk), .D(term[3]), .QN(third_n));
 INVx1_ASAP7_75t_R _13_ (.A(second_n), .Y(y));
 TIELOx1_ASAP7_75t_R _14_ (.L(scan_out));
endmodule
