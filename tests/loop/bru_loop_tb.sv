// Step loop measurement
`timescale 1ns/1ps

module bru_loop_tb;

  import bru_pkg::*;

  localparam int INVERSE_BEATS = 512;
  localparam int LOOP_BOUND = 12;
  localparam int KEY_MAX = 6 * KEY_BEATS;
  localparam int CT_MAX = 4096;
  localparam int RES_MAX = 4096;
  localparam int TW_ENTRIES = 2048;
  localparam real PERIOD_NS = 0.909;
  localparam real REG_PERIOD_NS = 1.37;
  localparam real LIMIT_US = 200.0;

  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_Q_HIGH = 16'h0003;
  localparam logic [15:0] REG_N_STEPS = 16'h0004;
  localparam logic [15:0] REG_TWIDDLE = 16'h0800;

  // Settings
  string pair;
  bit    from_first_beat;

  // Clocks and resets
  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;

  // Tile ports
  logic        key_valid;
  logic [63:0] key_data;
  logic        key_credit;
  logic        ct_valid;
  logic [63:0] ct_data;
  logic        ct_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  bru_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .key_valid (key_valid),
    .key_data  (key_data),
    .key_credit(key_credit),
    .ct_valid  (ct_valid),
    .ct_data   (ct_data),
    .ct_ready  (ct_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  // Case data of the first ciphertext of the qmax case
  logic [31:0] case_config [4];
  logic [63:0] key_mem [KEY_MAX];
  logic [63:0] ct_mem [CT_MAX];
  logic [63:0] res_mem [RES_MAX];
  logic [31:0] tw_mem [TW_ENTRIES];
  int          case_n;

  // Partners
  int          fabric_stream;
  int          fabric_index;
  logic        fabric_injected;
  logic        fabric_released;
  int          fabric_credits;
  int          fabric_beats;
  int          fabric_inject_done;
  int          ct_stream;
  int          ct_index;
  int          res_expected;
  int          res_index;
  int          res_errors;

  bru_tile_key_fabric fabric (
    .clk          (clk),
    .rst_n        (rst_n),
    .skew         (2'd0),
    .latency      (1),
    .latency_sweep(1'b0),
    .send_pct     (100),
    .stop_at      (1 << 30),
    .stream_beats (fabric_stream),
    .inject_seq   (0),
    .seed         (1),
    .index        (fabric_index),
    .beat_data    (key_mem[fabric_index % KEY_MAX]),
    .key_credit   (key_credit),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_injected (fabric_injected),
    .released     (fabric_released),
    .credits_total(fabric_credits),
    .beats_sent   (fabric_beats),
    .inject_done  (fabric_inject_done)
  );

  bru_tile_ct_source ct_source (
    .clk         (clk),
    .rst_n       (rst_n),
    .skew        (2'd0),
    .valid_pct   (100),
    .hold        (1'b0),
    .stream_beats(ct_stream),
    .seed        (2),
    .index       (ct_index),
    .this_beat   (ct_mem[ct_index % CT_MAX]),
    .next_beat   (ct_mem[(ct_index + 1) % CT_MAX]),
    .ct_valid    (ct_valid),
    .ct_data     (ct_data),
    .ct_ready    (ct_ready)
  );

  bru_tile_res_sink res_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .skew          (2'd0),
    .ready_pct     (100),
    .hold          (1'b0),
    .expected_beats(res_expected),
    .seed          (3),
    .index         (res_index),
    .expected_data (res_mem[res_index % RES_MAX]),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .errors        (res_errors)
  );

  // Register requester
  int          cmd_seq;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  int          done_seq;
  logic [31:0] done_rdata;
  logic        done_lost;
  int          done_edges;
  int          master_errors;

  bru_tile_reg_master master (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .cmd_seq   (cmd_seq),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_gate  (1'b1),
    .raise_in_reset(1'b0),
    .done_seq  (done_seq),
    .done_rdata(done_rdata),
    .done_lost (done_lost),
    .done_edges(done_edges),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .errors    (master_errors)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(0.137);
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    end
  end

  // Sample the engines' own registers at each rising edge. The loop starts at
  // engine 0's 512th out_valid beat after it accepts an inverse command, and
  // ends at the first data_valid, the input register that in_valid loads
  // together with the digit register, of any engine after it accepts the next
  // forward command.
  logic [3:0]      accept;
  logic [3:0][1:0] accepted_op;
  logic [3:0]      input_held;
  logic            inverse_out;

  assign accept = {dut.u_engine3.u_ctrl.accept, dut.u_engine2.u_ctrl.accept,
                   dut.u_engine1.u_ctrl.accept, dut.u_engine0.u_ctrl.accept};
  assign accepted_op = {dut.u_engine3.command_op, dut.u_engine2.command_op,
                        dut.u_engine1.command_op, dut.u_engine0.command_op};
  assign input_held = {dut.u_engine3.data_valid, dut.u_engine2.data_valid,
                       dut.u_engine1.data_valid, dut.u_engine0.data_valid};
  assign inverse_out = dut.u_engine0.out_valid;

  longint cycle;
  bit     inverse_open;
  int     inverse_beats;
  longint start_cycle;
  bit     loop_open;
  bit [3:0] forward_open;
  int     inverse_phases;
  int     forward_phases;
  int     loops;
  longint loop_cycles;
  longint worst_cycles;
  int     errors;

  initial begin
    cycle = 0;
    inverse_open = 1'b0;
    inverse_beats = 0;
    start_cycle = 0;
    loop_open = 1'b0;
    forward_open = '0;
    inverse_phases = 0;
    forward_phases = 0;
    loops = 0;
    worst_cycles = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin

      // Count engine 0's inverse output beats from its command
      if (inverse_open && inverse_out) begin
        inverse_beats = inverse_beats + 1;
        if (inverse_beats == (from_first_beat ? 1 : INVERSE_BEATS)) begin
          start_cycle = cycle;
          loop_open = 1'b1;
          $display("[%0t] cycle %0d: inverse beat %0d of phase %0d at engine 0's out_valid", $time, cycle,
                   inverse_beats, inverse_phases);
        end
        if (inverse_beats == INVERSE_BEATS) inverse_open = 1'b0;
      end else if (inverse_open && inverse_beats > 0) begin
        $display("ERROR: [%0t] engine 0's inverse output stopped after %0d beats", $time, inverse_beats);
        errors++;
        inverse_open = 1'b0;
      end
      if (accept[0] && accepted_op[0] == OP_INVERSE) begin
        inverse_open = 1'b1;
        inverse_beats = 0;
        inverse_phases++;
      end

      // Find the first digit in any engine's input register after a forward command
      for (int engine = 0; engine < 4; engine++) begin
        if (forward_open[engine] && input_held[engine]) begin
          forward_open[engine] = 1'b0;
          if (loop_open) begin
            loop_cycles = cycle - start_cycle;
            loop_open = 1'b0;
            loops++;
            $display("[%0t] cycle %0d: first digit of step %0d in engine %0d's input register, %0d cycles on",
                     $time, cycle, loops, engine, loop_cycles);
            if (loop_cycles > worst_cycles) worst_cycles = loop_cycles;
          end
        end
        if (accept[engine] && accepted_op[engine] == OP_FORWARD) begin
          forward_open[engine] = 1'b1;
          if (engine == 0) forward_phases++;
        end
      end
    end
  end

  // Register access through the requester
  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    wait (done_seq == cmd_seq);
    cmd_write = 1'b1;
    cmd_addr = addr;
    cmd_wdata = data;
    cmd_seq = cmd_seq + 1;
    wait (done_seq == cmd_seq);
    if (done_lost) begin
      $display("ERROR: [%0t] write of %04h was lost", $time, addr);
      errors++;
    end
  endtask

  // Watchdog
  initial begin
    #(LIMIT_US * 1000.0);
    $display("ERROR: [%0t] time limit of %.0f us reached with %0d of %0d result beats", $time, LIMIT_US,
             res_index, res_expected);
    $fatal(1, "bru_loop_tb: timed out");
  end

  // Run
  initial begin
    if (!$value$plusargs("pair=%s", pair)) pair = "last";
    case (pair)
      "last": from_first_beat = 1'b0;
      "first": from_first_beat = 1'b1;
      default: $fatal(1, {"bru_loop_tb: unknown pair ", pair});
    endcase
    $display("[%0t] measuring from engine 0's %s inverse beat to the next step's first digit", $time, pair);

    $readmemh("tests/cases/tile/qmax_config.hex", case_config);
    $readmemh("tests/cases/tile/qmax_ct.hex", ct_mem);
    $readmemh("tests/cases/tile/qmax_res.hex", res_mem);
    $readmemh("tests/cases/tile/qmax_key.hex", key_mem);
    $readmemh("tests/cases/tile/qmax_tw.hex", tw_mem);
    case_n = case_config[1];
    if (case_n != 2) $fatal(1, "bru_loop_tb: the qmax case has %0d steps, not 2", case_n);

    cmd_seq = 0;
    cmd_write = 1'b0;
    cmd_addr = '0;
    cmd_wdata = '0;
    fabric_stream = case_n * KEY_BEATS;
    ct_stream = N + case_n;
    res_expected = N;

    // Both resets for their minimum lengths
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      #(32.0 * PERIOD_NS + 0.001) rst_n = 1'b1;
      #(4.0 * REG_PERIOD_NS + 0.001) rst_reg_n = 1'b1;
    join
    $display("[%0t] out of reset", $time);

    // Configure and enable
    reg_write_word(REG_Q_HIGH, case_config[0]);
    reg_write_word(REG_N_STEPS, case_config[1]);
    for (int t = 0; t < TW_ENTRIES; t++) begin
      reg_write_word(REG_TWIDDLE + 16'(t), tw_mem[t]);
    end
    $display("[%0t] twiddles loaded", $time);
    reg_write_word(REG_CONTROL, 32'h1);
    $display("[%0t] enabled, one ciphertext of %0d steps", $time, case_n);

    // One ciphertext of two steps, and its result
    wait (res_index >= res_expected);
    repeat (20) @(posedge clk);
    $display("[%0t] %0d result beats received, %0d mismatches", $time, res_index, res_errors);

    if (res_errors != 0 || master_errors != 0) errors++;
    if (inverse_phases != case_n || forward_phases != case_n) begin
      $display("ERROR: engine 0 ran %0d inverse and %0d forward phases, expected %0d of each", inverse_phases,
               forward_phases, case_n);
      errors++;
    end
    if (loops != case_n - 1) begin
      $display("ERROR: %0d step loops measured, expected %0d", loops, case_n - 1);
      errors++;
    end
    if (loops > 0) $display("FIGURE step_loop_cycles %0d", worst_cycles);
    if (loops > 0 && worst_cycles > LOOP_BOUND) begin
      $display("ERROR: the step loop takes %0d cycles, more than %0d", worst_cycles, LOOP_BOUND);
      errors++;
    end
    if (errors != 0) $fatal(1, "bru_loop_tb: %0d errors", errors);
    $display("bru_loop_tb: PASS, step loop %0d cycles, at most %0d", worst_cycles, LOOP_BOUND);
    $finish;
  end

endmodule
