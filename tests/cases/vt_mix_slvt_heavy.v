// Netlist with too many SLVT cells

module vt_case (a, b, c, clk, y, z);
 input a;
 input b;
 input c;
 input clk;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire q;

 NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 XOR2x1_ASAP7_75t_SL u_xor (.A(n2), .B(c), .Y(n3));
 BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
 INVx1_ASAP7_75t_L u_out (.A(q), .Y(z));
 TIELOx1_ASAP7_75t_L u_tie ();
endmodule
