module tiny (clk,
    din,
    en,
    key_in,
    scan_en,
    scan_in,
    dout);
 input clk;
 input din;
 input en;
 input key_in;
 input scan_en;
 input scan_in;
 output dout;

 wire acc_q;
 wire clk_buf;
 wire data_q;
 wire gclk;
 wire key_d;
 wire link;
 wire product;
 wire ram_d0;
 wire ram_d1;
 wire ram_out;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_buf));
 ICGx1_ASAP7_75t_R clk_gate (.CLK(clk_buf),
    .ENA(en),
    .SE(scan_en),
    .GCLK(gclk));
 XOR2xp5_ASAP7_75t_R _10_ (.A(din),
    .B(data_q),
    .Y(product));
 SDFHx1_ASAP7_75t_R \u_mul.acc[0]$_DFF_P_  (.CLK(gclk),
    .D(product),
    .SE(scan_en),
    .SI(link),
    .QN(acc_q));
 SDFHx1_ASAP7_75t_R \data_q$_DFF_P_  (.CLK(gclk),
    .D(key_d),
    .SE(scan_en),
    .SI(scan_in),
    .QN(data_q));
 BUFx2_ASAP7_75t_R hold1 (.A(acc_q),
    .Y(ram_d0));
 BUFx2_ASAP7_75t_R hold2 (.A(ram_d0),
    .Y(ram_d1));
 BUFx2_ASAP7_75t_R hold3 (.A(data_q),
    .Y(link));
 BUFx2_ASAP7_75t_R hold4 (.A(key_in),
    .Y(key_d));
 fakeram_256x128 u_ram (.clk(clk_buf),
    .wd_in(ram_d1),
    .rd_out(ram_out));
 NAND2xp5_ASAP7_75t_R _11_ (.A(ram_out),
    .B(acc_q),
    .Y(dout));
endmodule
