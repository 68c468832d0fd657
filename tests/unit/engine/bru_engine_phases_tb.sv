// Engine phase bench: twiddles, forward, pointwise, pointwise-sum, inverse
`timescale 1ns/1ps

module bru_engine_phases_tb;

  import bru_pkg::*;

  localparam int WORDS = N / 2;
  localparam int TWIDDLES = 2 * N;
  localparam int TIMEOUT = 10000;

  logic        clk;
  logic        rst_n;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic        busy;
  logic [15:0] cfg_q_high;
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

  bru_engine u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .busy      (busy),
    .cfg_q_high(cfg_q_high),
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

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Cases from engine_cases.py
  logic [15:0] config_word [1];
  logic [31:0] twiddles [TWIDDLES];
  logic [63:0] digits [WORDS];
  logic [63:0] keys [N];
  logic [63:0] products [N];
  logic [31:0] sums [N];
  logic [63:0] results [WORDS];
  logic [31:0] q;

  int cycle;
  int errors;
  int checks;
  int command_cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change and outputs are read at the falling edge; busy must rise
  // in the second cycle after a command
  task automatic next_cycle();
    @(negedge clk);
    if (cycle == command_cycle + 1 && busy !== 1'b0) fail("busy set in the first cycle after the command");
    if (cycle == command_cycle + 2 && busy !== 1'b1) fail("busy not set in the second cycle after the command");
    cmd_valid = 1'b0;
    in_valid = 1'b0;
    key_valid = 1'b0;
    tw_write = 1'b0;
    in_data = {$urandom, $urandom};
    key_data = {$urandom, $urandom};
  endtask

  task automatic fail(string what);
    errors++;
    if (errors <= 12) $display("[%0d] FAIL: %s", cycle, what);
  endtask

  function automatic bit gap(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic command(logic [1:0] op, output int at);
    next_cycle();
    if (busy !== 1'b0) fail("command while busy");
    cmd_valid = 1'b1;
    cmd_op = op;
    at = cycle;
    command_cycle = cycle;
  endtask

  task automatic wait_idle(int since, string phase, output int fell);
    int start;
    start = cycle;
    while (busy !== 1'b0 || cycle < since + 3) begin
      next_cycle();
      if (cycle - start > TIMEOUT) begin
        fail($sformatf("%s: busy never fell", phase));
        break;
      end
    end
    fell = cycle;
  endtask

  task automatic write_twiddles();
    $display("[%0d] writing %0d twiddle lanes", cycle, TWIDDLES);
    for (int t = 0; t < TWIDDLES; t++) begin
      next_cycle();
      while (gap(10)) next_cycle();
      tw_write = 1'b1;
      tw_addr = 11'(t);
      tw_data = twiddles[t];
    end
  endtask

  task automatic run_forward(int digit_gap, output int span);
    int at;
    int fell;
    command(OP_FORWARD, at);
    for (int c = 0; c < WORDS; c++) begin
      next_cycle();
      while (gap(c < 16 ? 10 * digit_gap : digit_gap)) next_cycle();
      in_valid = 1'b1;
      in_data = digits[c];
    end
    wait_idle(at, "forward", fell);
    span = fell - at;
    $display("[%0d] forward: %0d cycles from the command to busy low", cycle, span);
  endtask

  // Key beats, each output checked, and sum beats sent a few cycles after
  // their output has left
  task automatic run_pointwise(logic with_sums, int key_gap, int sum_gap, output int span, output int latency);
    int at;
    int fell;
    int key_cycle [N];
    int out_cycle [N];
    int keys_sent;
    int outs_seen;
    int sums_sent;
    int last_out;
    logic [1:0] op;
    string name;
    op = with_sums ? OP_POINTWISE_SUM : OP_POINTWISE;
    name = with_sums ? "pointwise-sum" : "pointwise";
    command(op, at);
    keys_sent = 0;
    outs_seen = 0;
    sums_sent = 0;
    latency = -1;
    last_out = 0;
    while ((keys_sent < N || outs_seen < N || (with_sums && sums_sent < N)) && cycle - at < TIMEOUT) begin
      next_cycle();
      if (out_valid === 1'b1) begin
        if (outs_seen >= keys_sent) begin
          fail("output beat without a key beat");
        end else begin
          if (latency < 0) latency = cycle - key_cycle[outs_seen];
          if (cycle - key_cycle[outs_seen] != latency)
            fail($sformatf("output %0d at latency %0d, not %0d", outs_seen, cycle - key_cycle[outs_seen], latency));
          if (out_data !== products[outs_seen])
            fail($sformatf("product %0d: got %h, want %h", outs_seen, out_data, products[outs_seen]));
          else checks++;
          if (out_data[31:0] > q || out_data[63:32] > q) fail($sformatf("product %0d above q", outs_seen));
          out_cycle[outs_seen] = cycle;
          outs_seen++;
          last_out = cycle;
        end
      end
      if (keys_sent < N && !gap(key_gap)) begin
        key_valid = 1'b1;
        key_data = keys[keys_sent];
        key_cycle[keys_sent] = cycle;
        keys_sent++;
      end
      if (with_sums && sums_sent < outs_seen && cycle > out_cycle[sums_sent] + 1 && !gap(sum_gap)) begin
        in_valid = 1'b1;
        in_data = {$urandom, sums[sums_sent]};
        sums_sent++;
      end
    end
    wait_idle(at, name, fell);
    span = fell - at;
    $display("[%0d] %s: %0d cycles from the command to busy low, %0d after the last output, latency %0d",
             cycle, name, span, fell - last_out, latency);
  endtask

  task automatic run_inverse(output int span, output int tail);
    int at;
    int first;
    int last;
    int outs_seen;
    command(OP_INVERSE, at);
    outs_seen = 0;
    first = -1;
    last = -1;
    while (cycle - at < TIMEOUT) begin
      next_cycle();
      if (out_valid === 1'b1) begin
        if (outs_seen >= WORDS) begin
          fail("inverse: output beat beyond the last");
        end else begin
          if (first < 0) first = cycle;
          if (out_data !== results[outs_seen])
            fail($sformatf("result %0d: got %h, want %h", outs_seen, out_data, results[outs_seen]));
          else checks++;
          if (out_data[31:0] >= q || out_data[63:32] >= q) fail($sformatf("result %0d not below q", outs_seen));
          outs_seen++;
          last = cycle;
        end
      end else if (outs_seen > 0 && outs_seen < WORDS) begin
        fail($sformatf("inverse: gap before result %0d", outs_seen));
      end
      if (cycle > at + 2 && busy === 1'b0) break;
    end
    if (outs_seen != WORDS) fail($sformatf("inverse: %0d results", outs_seen));
    span = cycle - at;
    tail = cycle - last;
    $display("[%0d] inverse: first result %0d cycles after the command, last at %0d, busy low %0d cycles after it",
             cycle, first - at, last - at, tail);
  endtask

  // One round of the four phases; the figures of the last round are kept
  int forward_span;
  int pointwise_span;
  int sum_span;
  int inverse_span;
  int latency;
  int sum_latency;
  int tail;

  task automatic run_round(string name, int beat_gap);
    $display("[%0d] round %s", cycle, name);
    run_forward(beat_gap, forward_span);
    run_pointwise(1'b0, 3 * beat_gap, 0, pointwise_span, latency);
    run_pointwise(1'b1, beat_gap, 4 * beat_gap, sum_span, sum_latency);
    if (sum_latency != latency) fail("pointwise latency differs between the phases");
    run_inverse(inverse_span, tail);
    repeat (4) next_cycle();
  endtask

  initial begin
    string folder;
    errors = 0;
    checks = 0;
    cycle = 0;
    command_cycle = -10;
    if (!$value$plusargs("cases=%s", folder)) folder = "cases";
    $readmemh({folder, "/config.hex"}, config_word);
    $readmemh({folder, "/twiddles.hex"}, twiddles);
    $readmemh({folder, "/digits.hex"}, digits);
    $readmemh({folder, "/keys.hex"}, keys);
    $readmemh({folder, "/products.hex"}, products);
    $readmemh({folder, "/sums.hex"}, sums);
    $readmemh({folder, "/results.hex"}, results);
    if ($isunknown(config_word[0]) || $isunknown(results[WORDS-1])) begin
      $display("0 passed, 1 failed");
      $fatal(1, "bru_engine_phases_tb: no cases in %s", folder);
    end
    q = {config_word[0], 16'h0001};
    $display("bru_engine_phases_tb: cases from %s, q = %0d", folder, q);

    rst_n = 1'b0;
    cfg_q_high = config_word[0];
    cmd_op = 2'd0;
    tw_addr = '0;
    tw_data = '0;
    next_cycle();
    repeat (32) next_cycle();
    if (busy !== 1'b0 || out_valid !== 1'b0) fail("busy or out_valid set during reset");
    rst_n = 1'b1;
    repeat (4) next_cycle();

    write_twiddles();
    repeat (3) next_cycle();

    run_round("with gaps in every beat stream", 5);
    run_round("at full rate", 0);

    $display("bru_engine_phases_tb: FIGURE forward_cycles %0d", forward_span);
    $display("bru_engine_phases_tb: FIGURE pointwise_cycles %0d", pointwise_span);
    $display("bru_engine_phases_tb: FIGURE pointwise_latency %0d", latency);
    $display("bru_engine_phases_tb: FIGURE pointwise_sum_cycles %0d", sum_span);
    $display("bru_engine_phases_tb: FIGURE inverse_cycles %0d", inverse_span);
    $display("bru_engine_phases_tb: FIGURE last_output_to_idle %0d", tail);
    $display("bru_engine_phases_tb: %0d beats checked, %0d errors", checks, errors);
    if (errors == 0 && checks == 2 * (N + N + WORDS)) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("bru_engine_phases_tb: FAIL");
    end
    $finish;
  end

endmodule
