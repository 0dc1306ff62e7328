// Parity register netlist with a wrong gate

module bad_equiv_parity (clk, rst_n, a, b, parity, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input a;
 input b;
 output parity;
 input scan_en;
 input scan_in;
 output scan_out;

 wire sum;
 wire next;
 wire parity_n;

 XNOR2x1_ASAP7_75t_R u_sum (.A(a), .B(b), .Y(sum));
 AND2x2_ASAP7_75t_R u_clear (.A(sum), .B(rst_n), .Y(next));
 SDFHx1_ASAP7_75t_R parity_reg (.CLK(clk), .D(next), .SE(scan_en), .SI(scan_in), .QN(parity_n));
 INVx2_ASAP7_75t_R u_parity (.A(parity_n), .Y(parity));
 BUFx2_ASAP7_75t_R u_scan_out (.A(parity_n), .Y(scan_out));
endmodule
