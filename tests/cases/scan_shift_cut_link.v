// a slice of two chains of three flops, with the link between the first two flops of chain 1 cut
module mbr_slice (clk,
    enq_credit,
    enq_valid,
    epoch,
    iss_valid,
    rst_n,
    scan_en,
    scan_mode,
    cfg_batch,
    cnt_conflict,
    enq_data,
    iss_credit,
    iss_data,
    scan_in,
    scan_out,
    wgt_value);
 input clk;
 output enq_credit;
 input enq_valid;
 input epoch;
 output iss_valid;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [3:0] cfg_batch;
 output [127:0] cnt_conflict;
 input [63:0] enq_data;
 input [1:0] iss_credit;
 output [63:0] iss_data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [31:0] wgt_value;

 wire a1;
 wire a2;
 wire b1;
 wire b1_out;
 wire b2;
 wire cut;

 SDFHx1_ASAP7_75t_R \chain0_flop[0]  (.CLK(clk),
    .QN(a1),
    .D(enq_valid),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0_flop[1]  (.CLK(clk),
    .QN(a2),
    .D(epoch),
    .SE(scan_en),
    .SI(a1));
 SDFHx1_ASAP7_75t_R \chain0_flop[2]  (.CLK(clk),
    .QN(scan_out[0]),
    .D(rst_n),
    .SE(scan_en),
    .SI(a2));
 SDFHx1_ASAP7_75t_R \chain1_flop[0]  (.CLK(clk),
    .QN(b1),
    .D(iss_credit[0]),
    .SE(scan_en),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R u_keep (.A(b1),
    .Y(b1_out));
 SDFHx1_ASAP7_75t_R \chain1_flop[1]  (.CLK(clk),
    .QN(b2),
    .D(iss_credit[1]),
    .SE(scan_en),
    .SI(cut));
 SDFHx1_ASAP7_75t_R \chain1_flop[2]  (.CLK(clk),
    .QN(scan_out[1]),
    .D(b1_out),
    .SE(scan_en),
    .SI(b2));
endmodule
