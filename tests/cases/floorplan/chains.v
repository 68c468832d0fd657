module chained (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(n2),
    .QN(n0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .D(n0),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(n0));
 BUFx2_ASAP7_75t_R b0 (.A(scan_in[1]),
    .Y(n1));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk),
    .D(n0),
    .QN(n2),
    .SE(scan_en),
    .SI(n1));
 SDFHx1_ASAP7_75t_R \f3$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(n2));
endmodule
