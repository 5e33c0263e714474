// a buffer from a library that the flat timing does not read
module flat_case (clk, a, y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(a), .QN(n1));
 sky130_fd_sc_hd__buf_1 u_foreign (.A(n1), .X(n2));
 DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(n2), .QN(y));
endmodule
