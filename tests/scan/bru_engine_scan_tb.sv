// Engine scan shift through every chain
`timescale 1ns/1ps

module bru_engine_scan_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 5.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               busy;
  wire               out_valid;
  wire  [63:0]       out_data;
  logic              done;
  int                misses;

  // Shift mode: scan_en high with the block held in reset, every other input low
  bru_engine dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .cmd_valid (1'b0),
    .cmd_op    (2'd0),
    .busy      (busy),
    .cfg_q_high(16'd0),
    .in_valid  (1'b0),
    .in_data   (64'd0),
    .key_valid (1'b0),
    .key_data  (64'd0),
    .out_valid (out_valid),
    .out_data  (out_data),
    .tw_write  (1'b0),
    .tw_addr   (11'd0),
    .tw_data   (32'd0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS)) shifter (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (done),
    .misses  (misses)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    wait (done);
    $display("FIGURE scan_shift_misses %0d", misses);
    if (misses != 0) $fatal(1, "bru_engine_scan_tb: %0d bits came out of the chains wrong", misses);
    $display("bru_engine_scan_tb: PASS, every chain shifts its length with its inversion");
    $finish;
  end

endmodule
