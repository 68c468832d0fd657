// Small stitched engine with a flop left out of scan
module bru_engine (busy,
    clk,
    cmd_valid,
    in_valid,
    key_valid,
    out_valid,
    rst_n,
    scan_en,
    tw_write,
    cfg_q_high,
    cmd_op,
    in_data,
    key_data,
    out_data,
    scan_in,
    scan_out,
    tw_addr,
    tw_data);
 output busy;
 input clk;
 input cmd_valid;
 input in_valid;
 input key_valid;
 output out_valid;
 input rst_n;
 input scan_en;
 input tw_write;
 input [15:0] cfg_q_high;
 input [1:0] cmd_op;
 input [63:0] in_data;
 input [63:0] key_data;
 output [63:0] out_data;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [10:0] tw_addr;
 input [31:0] tw_data;

 wire low;
 wire gated_clk;
 wire se_0;
 wire c0_a;
 wire c0_b;
 wire c1_in;
 wire c1_a;
 wire c1_a_n;
 wire c1_b;
 wire c2_a;
 wire c2_b;
 wire c2_c;
 wire c3_a;
 wire c3_b;
 wire [9:0] deep_clk;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(se_0));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(low),
    .SE(se_0),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R \clock_tree[0]  (.A(clk),
    .Y(deep_clk[0]));
 BUFx2_ASAP7_75t_L \clock_tree[1]  (.A(deep_clk[0]),
    .Y(deep_clk[1]));
 BUFx2_ASAP7_75t_R \clock_tree[2]  (.A(deep_clk[1]),
    .Y(deep_clk[2]));
 BUFx2_ASAP7_75t_L \clock_tree[3]  (.A(deep_clk[2]),
    .Y(deep_clk[3]));
 BUFx2_ASAP7_75t_R \clock_tree[4]  (.A(deep_clk[3]),
    .Y(deep_clk[4]));
 BUFx2_ASAP7_75t_L \clock_tree[5]  (.A(deep_clk[4]),
    .Y(deep_clk[5]));
 BUFx2_ASAP7_75t_R \clock_tree[6]  (.A(deep_clk[5]),
    .Y(deep_clk[6]));
 BUFx2_ASAP7_75t_L \clock_tree[7]  (.A(deep_clk[6]),
    .Y(deep_clk[7]));
 BUFx2_ASAP7_75t_R \clock_tree[8]  (.A(deep_clk[7]),
    .Y(deep_clk[8]));
 BUFx2_ASAP7_75t_L \clock_tree[9]  (.A(deep_clk[8]),
    .Y(deep_clk[9]));

 SDFHx1_ASAP7_75t_R \f0_a$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(se_0),
    .SI(scan_in[0]),
    .QN(c0_a));
 SDFHx1_ASAP7_75t_L \f0_b$_DFF_P_  (.CLK(gated_clk),
    .D(rst_n),
    .SE(se_0),
    .SI(c0_a),
    .QN(c0_b));
 SDFHx2_ASAP7_75t_R \f0_c$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(se_0),
    .SI(c0_b),
    .QN(scan_out[0]));

 BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in[1]),
    .Y(c1_in));
 SDFHx1_ASAP7_75t_R \f1_a$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(se_0),
    .SI(c1_in),
    .QN(c1_a));
 INVx1_ASAP7_75t_R scan_inverter (.A(c1_a),
    .Y(c1_a_n));
 SDFHx1_ASAP7_75t_R \f1_b$_DFF_P_  (.CLK(gated_clk),
    .D(rst_n),
    .SE(se_0),
    .SI(c1_a_n),
    .QN(c1_b));
 SDFHx1_ASAP7_75t_L \f1_c$_DFF_P_  (.CLK(clk),
    .D(c1_a),
    .SE(se_0),
    .SI(c1_b),
    .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_R \f2_a$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(se_0),
    .SI(scan_in[2]),
    .QN(c2_a));
 SDFHx1_ASAP7_75t_R \f2_b$_DFF_P_  (.CLK(deep_clk[9]),
    .D(rst_n),
    .SE(se_0),
    .SI(c2_a),
    .QN(c2_b));
 SDFHx1_ASAP7_75t_R \f2_c$_DFF_P_  (.CLK(deep_clk[9]),
    .D(rst_n),
    .SE(se_0),
    .SI(c2_b),
    .QN(c2_c));
 SDFHx1_ASAP7_75t_L \f2_d$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(se_0),
    .SI(c2_c),
    .QN(scan_out[2]));

 SDFHx1_ASAP7_75t_R \f3_a$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(c3_a));
 SDFHx1_ASAP7_75t_R \f3_b$_DFF_P_  (.CLK(clk),
    .D(c3_a),
    .SE(scan_en),
    .SI(c3_a),
    .QN(c3_b));
 SDFHx1_ASAP7_75t_R \f3_c$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(c3_b),
    .QN(scan_out[3]));
 DFFHQNx1_ASAP7_75t_R spare_g00_dff (.CLK(clk),
    .D(rst_n));
 DFFHQNx1_ASAP7_75t_R \f9_left$_DFF_P_  (.CLK(clk),
    .D(rst_n));
endmodule
