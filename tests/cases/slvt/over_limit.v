// Small netlist with 3 of its 10 cells in SLVT
module bru_engine (clk,
    rst_n,
    in_valid,
    out_valid);
 input clk;
 input rst_n;
 input in_valid;
 output out_valid;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire gated_clk;
 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(in_valid),
    .SE(low),
    .GCLK(gated_clk));
 INVx1_ASAP7_75t_R _1_ (.A(in_valid),
    .Y(n1));
 NAND2x1_ASAP7_75t_SL _2_ (.A(n1),
    .B(rst_n),
    .Y(n2));
 AO21x1_ASAP7_75t_SL _3_ (.A1(n2),
    .A2(n1),
    .B(rst_n),
    .Y(n3));
 BUFx2_ASAP7_75t_L _4_ (.A(n3),
    .Y(n4));
 XOR2x2_ASAP7_75t_SL _5_ (.A(n4),
    .B(n1),
    .Y(n5));
 BUFx4_ASAP7_75t_R output1 (.A(n5),
    .Y(out_valid));
 SDFHx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(gated_clk),
    .D(n5),
    .SE(low),
    .SI(low),
    .QN());
 DFFHQNx1_ASAP7_75t_L \other$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN());
 fakeram7_256x32 \u_ram.u_ram  (.clk(clk),
    .ce_in(low),
    .we_in(low),
    .addr_in({low, low, low, low, low, low, low, low}),
    .wd_in(),
    .rd_out());
endmodule
