// Reset synchronizer
module bru_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  // Assertion and release both pass two flops, because the kit's scan
  // flops have no asynchronous reset; the reset must therefore be held
  // for at least two cycles of this clock.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
