// Engine power watch

module bru_engine_bank_watch (
  input logic rclk,
  input logic ren_in
);

  int index;

  initial index = bru_engine_power::enter(bru_engine_power::BANK_RAM, $sformatf("%m"));

  always @(posedge rclk) begin
    if (ren_in === 1'b1) bru_engine_power::events[index]++;
  end

endmodule

module bru_engine_twiddle_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index;

  initial index = bru_engine_power::enter(bru_engine_power::TWIDDLE_RAM, $sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) bru_engine_power::events[index]++;
  end

endmodule

module bru_engine_gate_watch (
  input logic GCLK
);

  int index;

  initial index = bru_engine_power::enter_gate($sformatf("%m"));

  always @(posedge GCLK) begin
    bru_engine_power::events[index]++;
  end

endmodule

bind fakeregfile_128x64 bru_engine_bank_watch u_power_watch (.rclk(rclk), .ren_in(ren_in));
bind fakeram_256x128 bru_engine_twiddle_watch u_power_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind ICGx1_ASAP7_75t_R bru_engine_gate_watch u_power_watch (.GCLK(GCLK));
