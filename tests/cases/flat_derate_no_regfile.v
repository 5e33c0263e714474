// two flops and no register file
module flat_case (clk, a, y);
 input clk;
 input a;
 output y;

 wire n1;

 DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(a), .QN(n1));
 DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(n1), .QN(y));
endmodule
