// Engine outputs from an unknown start
`timescale 1ns/1ps

module bru_engine_xreset_tb;

  import bru_pkg::*;

  localparam real PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 32;
  localparam int ACTED_CYCLES = 4;
  localparam int TWIDDLE_WORDS = 512;
  localparam int PHASE_LIMIT = 4000;

  logic        clk;
  logic        rst_n;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic        busy;
  logic        in_valid;
  logic [63:0] in_data;
  logic        key_valid;
  logic [63:0] key_data;
  logic        out_valid;
  logic [63:0] out_data;
  logic        tw_write;
  logic [10:0] tw_addr;
  logic [31:0] tw_data;
  logic [3:0]  scan_out;

  bru_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .busy      (busy),
    .cfg_q_high(16'h8013),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .key_valid (key_valid),
    .key_data  (key_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .tw_write  (tw_write),
    .tw_addr   (tw_addr),
    .tw_data   (tw_data),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Judge the outputs between edges once the reset has acted
  int  edges;
  bit  judging;
  int  checked;
  int  unknown;
  int  out_beats;

  initial begin
    edges = 0;
    judging = 1'b0;
    checked = 0;
    unknown = 0;
    out_beats = 0;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges == ACTED_CYCLES) judging <= 1'b1;
  end

  always @(negedge clk) begin
    if (judging) begin
      checked++;
      if ($isunknown({busy, out_valid}) || $isunknown(out_data)) begin
        if (unknown < 10) begin
          $display("ERROR: [%0t] cycle %0d: busy %b, out_valid %b, out_data %h", $time, edges, busy, out_valid,
                   out_data);
        end
        unknown++;
      end
      if (out_valid === 1'b1) out_beats++;
    end
  end

  task automatic wait_idle(input string phase);
    int cycles;
    cycles = 0;
    repeat (3) @(posedge clk);
    while (busy !== 1'b0 && cycles < PHASE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (busy !== 1'b0) begin
      $display("ERROR: [%0t] the %s phase did not end within %0d cycles", $time, phase, PHASE_LIMIT);
      unknown++;
    end
    $display("[%0t] %s phase done, %0d output beats so far", $time, phase, out_beats);
  endtask

  task automatic command(input logic [1:0] op);
    @(posedge clk);
    #0.1;
    cmd_valid = 1'b1;
    cmd_op = op;
    @(posedge clk);
    #0.1;
    cmd_valid = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_op = '0;
    in_valid = 1'b0;
    in_data = '0;
    key_valid = 1'b0;
    key_data = '0;
    tw_write = 1'b0;
    tw_addr = '0;
    tw_data = '0;

    // Reset for the minimum length, from an unknown start
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("[%0t] rst_n released after %0d cycles", $time, RESET_CYCLES);
    repeat (8) @(posedge clk);

    // Zero twiddles, so that every product of the run is known
    for (int lane = 0; lane < 4 * TWIDDLE_WORDS; lane++) begin
      #0.1;
      tw_write = 1'b1;
      tw_addr = 11'(lane);
      @(posedge clk);
    end
    #0.1;
    tw_write = 1'b0;
    $display("[%0t] twiddle tables written", $time);

    // Forward, pointwise and inverse phases on zeros
    command(OP_FORWARD);
    for (int beat = 0; beat < N / 2; beat++) begin
      in_valid = 1'b1;
      @(posedge clk);
      #0.1;
    end
    in_valid = 1'b0;
    wait_idle("forward");

    command(OP_POINTWISE);
    for (int beat = 0; beat < N; beat++) begin
      key_valid = 1'b1;
      @(posedge clk);
      #0.1;
    end
    key_valid = 1'b0;
    wait_idle("pointwise");

    command(OP_INVERSE);
    wait_idle("inverse");
    repeat (20) @(posedge clk);

    $display("FIGURE unknown_output_cycles %0d", unknown);
    if (out_beats != N + N / 2) begin
      $display("ERROR: %0d output beats, expected %0d", out_beats, N + N / 2);
      unknown++;
    end
    if (unknown != 0) begin
      $display("bru_engine_xreset_tb: FAIL, %0d of %0d cycles with an unknown output", unknown, checked);
      $fatal(1, "bru_engine_xreset_tb: unknown outputs after reset");
    end
    $display("bru_engine_xreset_tb: PASS, busy, out_valid and out_data known in all %0d cycles after reset", checked);
    $finish;
  end

endmodule
