// Two-register block as released, with scan

module eco_small (clk, scan_en, scan_in, a, b, c, y, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input c;
 output y;
 output scan_out;

 wire clk_leaf;
 wire both;
 wire carry;
 wire first_n;
 wire second_n;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
 AND2x2_ASAP7_75t_R u_both (.A(a), .B(b), .Y(both));
 FAx1_ASAP7_75t_R u_add (.A(a), .B(b), .CI(c), .CON(carry), .SN());
 SDFHx1_ASAP7_75t_R \first_reg$_DFF_P_  (.CLK(clk_leaf), .D(both), .SE(scan_en), .SI(scan_in), .QN(first_n));
 SDFHx1_ASAP7_75t_R \second_reg$_DFF_P_  (.CLK(clk_leaf), .D(carry), .SE(scan_en), .SI(first_n), .QN(second_n));
 INVx1_ASAP7_75t_R u_y (.A(second_n), .Y(y));
 BUFx2_ASAP7_75t_R u_scan_out (.A(second_n), .Y(scan_out));
endmodule
