// Tile testbench
`timescale 1ns/1ps

module bru_tile_tb;

  localparam int N = 1024;
  localparam int KEY_BEATS = 4096;
  localparam int KEY_MAX = 6 * KEY_BEATS;
  localparam int CT_MAX = 4096;
  localparam int RES_MAX = 4096;
  localparam int TW_ENTRIES = 2048;

  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_ERROR = 16'h0002;
  localparam logic [15:0] REG_Q_HIGH = 16'h0003;
  localparam logic [15:0] REG_N_STEPS = 16'h0004;
  localparam logic [15:0] REG_TWIDDLE = 16'h0800;
  localparam logic [15:0] REG_PORT_STATUS = 16'hffff;

  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_ENABLE = 32'h2;
  localparam logic [31:0] STATUS_KEYS_READY = 32'h4;
  localparam logic [31:0] ERROR_KEY_OVERRUN = 32'h1;
  localparam logic [31:0] ERROR_CONFIG_LOCKED = 32'h2;
  localparam logic [31:0] PORT_ABORTED = 32'h1;
  localparam logic [31:0] PORT_CORE_IN_RESET = 32'h2;

  // Edge that samples the first credit after rst_n rises: two synchronizer
  // edges, the 16-cycle hold-off, then the credit's pin register
  localparam int FIRST_CREDIT_EDGE = 2 + 16 + 1;

  // Result beats that the result port may still hold when the next
  // ciphertext's first beat is taken
  localparam int RESULT_SLACK = 16;

  // clk_reg cycles from reg_req to reg_ack for port_status, which the port answers itself
  localparam int FAST_ACK_EDGES = 4;

  // Run settings
  string       test;
  int unsigned seed;
  real         period_ns;
  real         reg_period_ns;
  real         limit_us;
  bit          setup_done;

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
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case data
  logic [31:0] case_config [4];
  logic [63:0] key_mem [KEY_MAX];
  logic [63:0] ct_mem [CT_MAX];
  logic [63:0] res_mem [RES_MAX];
  logic [31:0] tw_mem [TW_ENTRIES];
  logic [15:0] case_q_high;
  int          case_n;
  int          case_cts;
  int          case_key_beats;
  int          ct_length;

  // Partner settings
  logic [1:0]  fabric_skew;
  int          fabric_latency;
  logic        fabric_sweep;
  int          fabric_pct;
  int          fabric_stop_at;
  int          fabric_stream;
  int          fabric_inject_seq;
  int          fabric_index;
  logic        fabric_released;
  int          fabric_credits;
  int          fabric_beats;
  int          fabric_inject_done;
  logic        fabric_injected;
  logic [1:0]  ct_skew;
  int          ct_pct;
  logic        ct_hold;
  int          ct_stream;
  int          ct_index;
  logic [1:0]  res_skew;
  int          res_pct;
  logic        res_hold;
  int          res_expected;
  int          res_index;
  int          res_errors;

  bru_tile_key_fabric fabric (
    .clk          (clk),
    .rst_n        (rst_n),
    .skew         (fabric_skew),
    .latency      (fabric_latency),
    .latency_sweep(fabric_sweep),
    .send_pct     (fabric_pct),
    .stop_at      (fabric_stop_at),
    .stream_beats (fabric_stream),
    .inject_seq   (fabric_inject_seq),
    .seed         (seed * 3 + 1),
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
    .skew        (ct_skew),
    .valid_pct   (ct_pct),
    .hold        (ct_hold),
    .stream_beats(ct_stream),
    .seed        (seed * 5 + 2),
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
    .skew          (res_skew),
    .ready_pct     (res_pct),
    .hold          (res_hold),
    .expected_beats(res_expected),
    .seed          (seed * 7 + 3),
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
  logic        gate_on_rst_n;
  logic        raise_in_reset;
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
    .cmd_gate  (!gate_on_rst_n || rst_n),
    .raise_in_reset(raise_in_reset),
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

  // Errors and progress
  int  bench_errors;
  int  total_errors;
  bit  finished;

  assign total_errors = bench_errors + res_errors + master_errors;

  task automatic fail(input string message);
    $display("ERROR: [%0t] %s", $time, message);
    bench_errors++;
  endtask

  task automatic finish_run();
    int errors;
    finished = 1'b1;
    errors = bench_errors + res_errors + master_errors;
    if (errors == 0) begin
      $display("[%0t] %s: all checks passed", $time, test);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d errors", $time, test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Settings and clocks
  initial begin
    clk = 1'b0;
    clk_reg = 1'b0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    setup_done = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    // Only the register map run keeps the mission clk_reg of 5 ns; the others
    // run it at 1.37 ns to load the twiddle tables quickly (ratio 1.5, asynchronous)
    if (!$value$plusargs("reg_ns=%f", reg_period_ns)) begin
      reg_period_ns = (test == "regs") ? 5.0 : 1.37;
    end
    case (test)
      "workload": limit_us = 400;
      "stalls": limit_us = 400;
      "latency": limit_us = 400;
      "errors": limit_us = 300;
      "resets": limit_us = 500;
      "regs": limit_us = 400;
      default: limit_us = 10;
    endcase
    $display("[%0t] test %s seed %0d clk %.3f ns clk_reg %.3f ns", $time, test, seed, period_ns,
             reg_period_ns);
    setup_done = 1'b1;
  end

  initial begin
    real high;
    wait (setup_done);
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    real high;
    wait (setup_done);
    high = $rtoi(reg_period_ns * 500.0 + 0.5) / 1000.0;
    #(0.137);
    forever begin
      #(reg_period_ns - high) clk_reg = 1'b1;
      #(high) clk_reg = 1'b0;
    end
  end

  // Core-side monitors
  longint cycle;
  int     low_edges;
  int     high_edges;
  bit     enable_zero;
  int     epoch_credits;
  int     epoch_beats;
  longint last_credit_cycle;
  int     bursts;
  longint burst_start [64];
  int     burst_len [64];
  int     ct_taken;
  int     res_taken;
  longint last_progress;
  realtime rst_n_rise_time;
  realtime ack_rise_time;
  int      normal_edges;
  int      first_credit_edge;

  initial begin
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    enable_zero = 1'b1;
    epoch_credits = 0;
    epoch_beats = 0;
    last_credit_cycle = 0;
    bursts = 0;
    ct_taken = 0;
    res_taken = 0;
    last_progress = 0;
    rst_n_rise_time = 0;
    ack_rise_time = 0;
    bench_errors = 0;
    finished = 1'b0;
  end

  always @(posedge rst_n) rst_n_rise_time = $realtime;
  always @(posedge reg_ack) ack_rise_time = $realtime;
  always @(negedge rst_n) enable_zero = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    low_edges <= rst_n ? 0 : low_edges + 1;
    high_edges <= rst_n ? high_edges + 1 : 0;

    // Outputs while the core is held in reset, once the reset has acted
    if (!rst_n && low_edges >= 6) begin
      if (key_credit !== 1'b0) fail("key_credit is not 0 while rst_n is asserted");
      if (ct_ready !== 1'b0) fail("ct_ready is not 0 while rst_n is asserted");
      if (res_valid !== 1'b0) fail("res_valid is not 0 while rst_n is asserted");
    end

    if (!rst_n) begin
      epoch_credits <= 0;
      epoch_beats <= 0;
      bursts <= 0;
      ct_taken <= 0;
      res_taken <= 0;
    end else begin
      if ($isunknown({key_credit, ct_ready, res_valid})) begin
        fail("key_credit, ct_ready or res_valid is unknown after reset");
      end

      // Credits: hold-off, the first 4,096 back to back, bursts, and the slots held
      if (key_credit === 1'b1) begin
        last_progress <= cycle;
        last_credit_cycle <= cycle;
        epoch_credits <= epoch_credits + 1;
        if (!fabric_released) fail("key_credit pulsed before the fabric left reset");
        if (epoch_credits == 0) begin
          if (high_edges + 1 != FIRST_CREDIT_EDGE) begin
            fail($sformatf("first credit %0d cycles after rst_n rose, expected %0d", high_edges + 1,
                           FIRST_CREDIT_EDGE));
          end
        end else if (epoch_credits < KEY_BEATS && cycle != last_credit_cycle + 1) begin
          fail($sformatf("initial credit %0d came %0d cycles after the previous one",
                         epoch_credits, cycle - last_credit_cycle));
        end
        if (epoch_credits == 0) first_credit_edge <= high_edges + 1;
        if (epoch_credits == KEY_BEATS - 1) begin
          $display("[%0t] initial %0d credits returned, the first %0d cycles after rst_n rose", $time,
                   KEY_BEATS, first_credit_edge);
        end
        if (epoch_credits == 0 || cycle - last_credit_cycle > 64) begin
          if (bursts < 64) begin
            burst_start[bursts] <= cycle;
            burst_len[bursts] <= 1;
          end
          bursts <= bursts + 1;
        end else if (bursts <= 64) begin
          burst_len[bursts - 1] <= burst_len[bursts - 1] + 1;
        end
        if (epoch_credits + 1 - epoch_beats > KEY_BEATS) begin
          fail($sformatf("the tile returned %0d credits for %0d beats, more than %0d slots",
                         epoch_credits + 1, epoch_beats, KEY_BEATS));
        end
      end
      if (key_valid && !fabric_injected) begin
        epoch_beats <= epoch_beats + 1;
      end

      // Ciphertexts: not before enable, and each after the previous result has left
      if (ct_valid && ct_ready === 1'b1) begin
        last_progress <= cycle;
        ct_taken <= ct_taken + 1;
        if (enable_zero) fail("a ciphertext beat was taken while enable is 0");
        if (ct_taken % ct_length == 0 && ct_taken > 0 &&
            res_taken < (ct_taken / ct_length) * N - RESULT_SLACK) begin
          fail($sformatf("ciphertext %0d started with only %0d result beats out", ct_taken / ct_length,
                         res_taken));
        end
      end else if (enable_zero && ct_ready !== 1'b0) begin
        fail("ct_ready is 1 while enable is 0");
      end
      if (res_valid && res_ready) begin
        last_progress <= cycle;
        res_taken <= res_taken + 1;
      end
      if (reg_ack === 1'b1) last_progress <= cycle;
    end
  end

  // Register port after rst_reg_n has acted
  always @(posedge clk_reg) begin
    if (rst_reg_n && $isunknown(reg_ack)) fail("reg_ack is unknown after reset");
  end

  // Watchdogs: simulated time and progress
  initial begin
    wait (setup_done);
    #(limit_us * 1000.0);
    if (!finished) begin
      fail($sformatf("time limit of %.0f us reached", limit_us));
      report_state();
      finish_run();
    end
  end

  always @(posedge clk) begin
    if (!finished && cycle - last_progress > 30000) begin
      fail("no port activity for 30,000 cycles");
      report_state();
      finish_run();
    end
    if (!finished && total_errors > 40) begin
      $display("[%0t] stopping after %0d errors", $time, total_errors);
      finish_run();
    end
  end

  task automatic report_state();
    $display("  ciphertext beats taken %0d of %0d, result beats %0d of %0d", ct_taken, ct_stream,
             res_taken, res_expected);
    $display("  credits %0d, key beats sent %0d of %0d, register requests %0d done of %0d",
             epoch_credits, fabric_beats, fabric_stream, done_seq, cmd_seq);
  endtask

  // Case files
  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/tile/", name};
    $readmemh({base, "_config.hex"}, case_config);
    case_q_high = case_config[0][15:0];
    case_n = case_config[1];
    case_cts = case_config[2];
    case_key_beats = case_config[3] * KEY_BEATS;
    ct_length = N + case_n;
    for (int i = 0; i < KEY_MAX; i++) key_mem[i] = '0;
    $readmemh({base, "_ct.hex"}, ct_mem);
    $readmemh({base, "_res.hex"}, res_mem);
    $readmemh({base, "_key.hex"}, key_mem);
    if (name != "nzero") $readmemh({base, "_tw.hex"}, tw_mem);
    if (case_cts < 1 || case_cts * ct_length > CT_MAX || case_key_beats > KEY_MAX) begin
      fail($sformatf("case %s has a bad configuration", name));
      finish_run();
    end
    $display("[%0t] case %s: q_high %04h, n %0d, %0d ciphertexts, %0d key steps", $time, name,
             case_q_high, case_n, case_cts, case_config[3]);
  endtask

  // Register access
  task automatic reg_start(input logic write, input logic [15:0] addr, input logic [31:0] data);
    wait (done_seq == cmd_seq);
    cmd_write = write;
    cmd_addr = addr;
    cmd_wdata = data;
    cmd_seq = cmd_seq + 1;
  endtask

  task automatic reg_finish(output logic [31:0] data, output logic lost);
    wait (done_seq == cmd_seq);
    data = done_rdata;
    lost = done_lost;
    if (!lost && cmd_addr == REG_PORT_STATUS && done_edges > FAST_ACK_EDGES) begin
      fail($sformatf("port_status took %0d clk_reg cycles", done_edges));
    end
  endtask

  // Bounded wait for the request under way; a port that never answers ends the run
  task automatic reg_finish_within(input int edges, input string what);
    for (int i = 0; i < edges && done_seq != cmd_seq; i++) begin
      @(posedge clk_reg);
    end
    if (done_seq != cmd_seq) begin
      fail($sformatf("%s was not answered within %0d clk_reg cycles", what, edges));
      report_state();
      finish_run();
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic lost;
    reg_start(1'b0, addr, '0);
    reg_finish(data, lost);
    if (lost) fail($sformatf("read of %04h was lost", addr));
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic lost;
    reg_start(1'b1, addr, data);
    reg_finish(rdata, lost);
    if (lost) fail($sformatf("write of %04h was lost", addr));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  // Both resets from the same instant, each for exactly its minimum length
  task automatic both_reset_min();
    fork
      begin
        rst_n = 1'b0;
        #(32.0 * period_ns + 0.001);
        rst_n = 1'b1;
      end
      begin
        rst_reg_n = 1'b0;
        #(4.0 * reg_period_ns + 0.001);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Partners start each epoch with their whole streams
  task automatic start_partners();
    fabric_stream = case_key_beats;
    ct_stream = case_cts * ct_length;
    res_expected = case_cts * N;
  endtask

  // Configuration: q_high, n_steps, both twiddle tables, read-back
  task automatic configure(input bit twiddles, input bit cross_staging);
    reg_write_word(REG_Q_HIGH, {16'h0, case_q_high});
    reg_write_word(REG_N_STEPS, case_n);
    if (twiddles) begin
      $display("[%0t] loading %0d twiddles", $time, TW_ENTRIES);
      // Load the inverse table first. The last lane 3 write then lands in
      // the forward table, which every engine reads, so an engine that kept
      // writing the word held at its port would spoil its own transforms.
      for (int count = 0; count < TW_ENTRIES / 4; count++) begin
        int word;
        word = (count + TW_ENTRIES / 8) % (TW_ENTRIES / 4);
        for (int lane = 0; lane < 4; lane++) begin
          int t;
          t = word * 4 + lane;
          // Stage lanes 0 to 2 through a neighbouring word's addresses: only
          // lane 3 writes the RAM, so the staged values land in this word
          if (cross_staging && lane < 3) begin
            reg_write_word(REG_TWIDDLE + 16'((word ^ 1) * 4 + lane), tw_mem[t]);
          end else begin
            reg_write_word(REG_TWIDDLE + 16'(t), tw_mem[t]);
          end
        end
      end
      $display("[%0t] twiddles loaded", $time);

      // Lane 3 writes just outside the twiddle window must not reach a table
      reg_write_word(16'h07ff, 32'hdead_0001);
      reg_write_word(16'h1003, 32'hdead_0002);
      reg_write_word(16'h1803, 32'hdead_0003);
      reg_write_word(16'h8803, 32'hdead_0004);
      expect_reg(REG_ERROR, 32'h0, "writes next to the twiddle window");
    end
    expect_reg(REG_Q_HIGH, {16'h0, case_q_high}, "q_high read-back");
    normal_edges = done_edges;
    expect_reg(REG_N_STEPS, case_n, "n_steps read-back");
  endtask

  task automatic set_enable();
    enable_zero = 1'b0;
    reg_write_word(REG_CONTROL, 32'h1);
    expect_reg(REG_CONTROL, 32'h1, "control after enable");
    $display("[%0t] enabled", $time);
  endtask

  task automatic wait_results();
    wait (res_taken >= res_expected);
    wait_cycles(200);
    $display("[%0t] %0d result beats received", $time, res_taken);
  endtask

  // Checks at the end of an epoch: every beat, every credit, idle, error bits
  task automatic check_epoch(input logic [31:0] expected_error);
    int steps;
    int expected_credits;
    steps = (res_taken / N) * case_n;
    expected_credits = KEY_BEATS * (1 + steps);
    if (res_taken != res_expected) fail($sformatf("%0d result beats, expected %0d", res_taken, res_expected));
    if (ct_taken != ct_stream) fail($sformatf("%0d ciphertext beats taken, expected %0d", ct_taken, ct_stream));
    if (epoch_credits != expected_credits) begin
      fail($sformatf("%0d credits returned for %0d steps, expected %0d", epoch_credits, steps, expected_credits));
    end
    if (fabric_credits != epoch_credits) begin
      fail($sformatf("the fabric counted %0d credits of %0d", fabric_credits, epoch_credits));
    end
    for (int b = 1; b < bursts && b < 64; b++) begin
      if (burst_len[b] != KEY_BEATS) fail($sformatf("credit burst %0d has %0d credits", b, burst_len[b]));
    end
    // The buffer holds a whole step again only if the stream had one more
    if (case_key_beats >= KEY_BEATS * (steps + 1)) begin
      expect_reg(REG_STATUS, STATUS_IDLE | STATUS_ENABLE | STATUS_KEYS_READY, "status at the end");
    end else begin
      expect_reg(REG_STATUS, STATUS_IDLE | STATUS_ENABLE, "status at the end");
    end
    expect_reg(REG_ERROR, expected_error, "error bits at the end");
    for (int b = 1; b < bursts && b < 64; b++) begin
      $display("[%0t] credit burst %0d at cycle %0d, %0d after the previous", $time, b, burst_start[b],
               burst_start[b] - burst_start[b - 1]);
    end
    $display("[%0t] epoch checked: %0d steps, %0d credits", $time, steps, epoch_credits);
  endtask

  // Default partner settings: full rate everywhere
  task automatic partners_full_rate();
    fabric_skew = 2'd0;
    fabric_latency = 1;
    fabric_sweep = 1'b0;
    fabric_pct = 100;
    fabric_stop_at = 1 << 30;
    ct_skew = 2'd0;
    ct_pct = 100;
    ct_hold = 1'b0;
    res_skew = 2'd0;
    res_pct = 100;
    res_hold = 1'b0;
  endtask

  initial begin
    cmd_seq = 0;
    cmd_write = 1'b0;
    cmd_addr = '0;
    cmd_wdata = '0;
    gate_on_rst_n = 1'b0;
    raise_in_reset = 1'b0;
    fabric_inject_seq = 0;
    fabric_stream = 0;
    ct_stream = 0;
    res_expected = 0;
    ct_length = N;
    partners_full_rate();
  end

  // Steady-state step: the period between the drains of consecutive steps of one ciphertext
  task automatic report_step_cycles();
    longint step_cycles;
    step_cycles = 0;
    for (int c = 0; c < case_cts; c++) begin
      for (int s = 1; s < case_n; s++) begin
        int b;
        longint period;
        b = 1 + c * case_n + s;
        period = burst_start[b] - burst_start[b - 1];
        $display("[%0t] ciphertext %0d step %0d: %0d cycles", $time, c, s, period);
        if (period > step_cycles) step_cycles = period;
      end
    end
    if (step_cycles == 0) fail("no step of a ciphertext was measured");
    $display("FIGURE step_cycles %0d", step_cycles);
  endtask

  // Runs
  initial begin
    wait (setup_done);
    both_reset_min();
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "latency": run_latency();
      "errors": run_errors();
      "resets": run_resets();
      "regs": run_regs();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

  // Several ciphertexts of two steps back to back, keys at full rate
  task automatic run_workload();
    realtime steps_from;
    realtime steps_to;
    load_case("qmax");
    start_partners();
    configure(1'b1, 1'b0);
    set_enable();
    steps_from = $realtime;
    wait (res_taken >= res_expected);
    steps_to = $realtime;
    wait_results();
    check_epoch(32'h0);
    report_step_cycles();
    // The window of back-to-back steps, for power
    $display("FIGURE steps_from_ns %0d", $rtoi(steps_from));
    $display("FIGURE steps_to_ns %0d", $rtoi(steps_to));
  endtask

  // Random gaps on every port, and a long result stall. Seeds 1, 2 and 3
  // take the largest q, the smallest q, and the middle q whose spine sums lie
  // at the top of the range.
  task automatic run_stalls();
    case (seed % 3)
      1: load_case("qmax");
      2: load_case("qmin");
      default: load_case("qmid");
    endcase
    fabric_pct = 60;
    ct_pct = 55;
    res_pct = 45;
    start_partners();
    configure(1'b1, 1'b0);
    set_enable();
    // Hold the first result back: the next ciphertext must wait for it
    wait (res_valid === 1'b1);
    res_hold = 1'b1;
    wait_cycles(3000);
    res_hold = 1'b0;
    wait_results();
    check_epoch(32'h0);
  endtask

  // Refills at fabric latencies of 4, 5, 6 and 3 cycles in turn, then a
  // refill slower than a step, so that the pointwise phase must wait for it.
  // The second ciphertext's second mask beat comes only after its first step
  // has ended, so that the step waits for it.
  task automatic run_latency();
    load_case("qmax");
    fabric_latency = 3;
    fabric_sweep = 1'b1;
    start_partners();
    fork
      begin
        wait (fabric_credits >= 5 * KEY_BEATS);
        fabric_pct = 35;
        $display("[%0t] key beats slowed down for the last step", $time);
      end
      begin
        wait (ct_taken == ct_length + N);
        ct_hold = 1'b1;
        wait (ct_taken == ct_length + N + 1);
        $display("[%0t] mask beat 1 of ciphertext 1 held back", $time);
        wait_cycles(9000);
        // Only the steps that had their mask beats may have drained keys
        if (epoch_credits != KEY_BEATS * (1 + case_n + 1)) begin
          fail($sformatf("%0d credits returned while a mask beat was held, expected %0d", epoch_credits,
                         KEY_BEATS * (1 + case_n + 1)));
        end
        ct_hold = 1'b0;
        $display("[%0t] mask beat 1 of ciphertext 1 offered", $time);
      end
    join_none
    configure(1'b1, 1'b1);
    set_enable();
    wait_results();
    check_epoch(32'h0);
  endtask

  task automatic run_errors();
    logic [31:0] data;
    load_case("qmin");
    start_partners();

    // Key beat without a credit, before any configuration
    wait (fabric_beats == KEY_BEATS);
    wait_cycles(20);
    fabric_inject_seq++;
    wait (fabric_inject_done == fabric_inject_seq);
    wait_cycles(20);
    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "key beat without a credit");
    reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of the other bit");
    reg_write_word(REG_ERROR, 32'h0);
    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of no bit");
    reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
    expect_reg(REG_ERROR, 32'h0, "W1C of key_overrun");

    // The ciphertext has been offered since reset and must not be taken
    configure(1'b1, 1'b0);
    reg_write_word(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h0, "writing 0 to enable");
    expect_reg(REG_STATUS, STATUS_IDLE | STATUS_KEYS_READY, "status before enable");
    wait_cycles(100);
    if (ct_taken != 0) fail("ciphertext taken before enable");
    set_enable();
    reg_write_word(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h1, "writing 0 to enable while enabled");

    // Configuration writes while enabled, one kind at a time, during the first step
    wait (ct_taken >= N + 1);
    reg_write_word(REG_Q_HIGH, 32'h0000_fff0);
    expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "q_high written while enabled");
    expect_reg(REG_Q_HIGH, {16'h0, case_q_high}, "q_high after a locked write");
    reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
    expect_reg(REG_ERROR, 32'h0, "W1C of config_locked");
    reg_write_word(REG_N_STEPS, 32'h2);
    expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "n_steps written while enabled");
    expect_reg(REG_N_STEPS, case_n, "n_steps after a locked write");
    reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
    reg_write_word(REG_TWIDDLE + 16'd40, 32'h1234_5678);
    expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "twiddle written during a step");
    reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN | ERROR_CONFIG_LOCKED);
    expect_reg(REG_ERROR, 32'h0, "W1C of both bits");
    reg_read(REG_STATUS, data);
    if ((data & ~STATUS_KEYS_READY) !== STATUS_ENABLE) fail($sformatf("status during a step reads %08h", data));

    // Twiddle words written while the engines wait with a held result, so
    // that the next ciphertexts would see any write that got through
    wait (res_valid === 1'b1);
    res_hold = 1'b1;
    wait_cycles(50);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write_word(REG_TWIDDLE + 16'(40 + lane), 32'h1234_5678 + lane);
      reg_write_word(REG_TWIDDLE + 16'(1024 + 800 + lane), 32'h0bad_0000 + lane);
      reg_write_word(REG_TWIDDLE + 16'(1024 + lane), 32'h0000_0001 + lane);
    end
    expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "twiddles written while enabled");
    reg_write_word(REG_Q_HIGH, 32'h0000_fff0);
    reg_write_word(REG_N_STEPS, 32'h2);
    res_hold = 1'b0;

    // Every result must be the model's, including the ciphertext whose keys are all q
    wait_results();
    check_epoch(ERROR_CONFIG_LOCKED);
  endtask

  // rst_n with a read under way: the read must be acknowledged after the
  // core has left reset, return 0 and set aborted
  task automatic reset_during_read(input int cycles);
    logic [31:0] data;
    logic lost;
    reg_start(1'b0, REG_STATUS, '0);
    @(posedge reg_req);
    rst_n = 1'b0;
    fork
      begin
        wait_cycles(cycles);
        #(0.2);
        rst_n = 1'b1;
      end
      reg_finish(data, lost);
    join
    if (lost) fail("the read under way at rst_n was lost");
    if (data !== 32'h0) fail($sformatf("the read under way at rst_n returned %08h, not 0", data));
    if (ack_rise_time <= rst_n_rise_time) fail("the read under way at rst_n was acknowledged during reset");
  endtask

  // rst_n alone in mid-traffic, with skewed partners and accesses at both ends of the reset
  task automatic run_resets();
    logic [31:0] data;
    logic lost;
    load_case("qmax");
    start_partners();
    configure(1'b1, 1'b0);
    set_enable();

    // Set both error bits, so that rst_n must clear them
    reg_write_word(REG_N_STEPS, 32'h1);
    wait (fabric_beats == KEY_BEATS);
    wait_cycles(20);
    fabric_inject_seq++;
    wait_cycles(20);
    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN | ERROR_CONFIG_LOCKED, "error bits before rst_n");

    // During step 1 of the first ciphertext, with a read under way
    wait (bursts >= 3);
    wait_cycles(300);
    $display("[%0t] rst_n alone during a step, with a read under way", $time);
    fabric_skew = 2'd1;
    ct_skew = 2'd2;
    res_skew = 2'd3;
    reset_during_read(40);
    expect_reg(REG_PORT_STATUS, PORT_ABORTED, "port_status after an aborted read");
    expect_reg(REG_CONTROL, 32'h0, "control after rst_n");
    expect_reg(REG_Q_HIGH, 32'h0, "q_high after rst_n");
    expect_reg(REG_N_STEPS, 32'h0, "n_steps after rst_n");
    expect_reg(REG_ERROR, 32'h0, "error after rst_n");
    wait (epoch_credits == KEY_BEATS);
    wait_cycles(10);
    if (fabric_credits != KEY_BEATS) fail($sformatf("fabric with skew 1 counted %0d credits", fabric_credits));

    // A second rst_n: port_status at once, a write that waits, and a key
    // beat inside the hold-off
    $display("[%0t] rst_n alone with accesses during it and in the hold-off", $time);
    fabric_skew = 2'd2;
    core_reset_start();
    wait_cycles(10);
    reg_read(REG_PORT_STATUS, data);
    if (data !== (PORT_ABORTED | PORT_CORE_IN_RESET)) begin
      fail($sformatf("port_status during rst_n reads %08h", data));
    end
    if (done_edges > FAST_ACK_EDGES) begin
      fail($sformatf("port_status took %0d clk_reg cycles during rst_n", done_edges));
    end
    $display("[%0t] port_status answered in %0d clk_reg cycles during rst_n, a normal read in %0d", $time,
             done_edges, normal_edges);
    if (rst_n !== 1'b0) fail("rst_n ended before port_status answered");
    reg_start(1'b1, REG_N_STEPS, 32'h0000_0123);
    wait_cycles(80);
    #(0.2);
    rst_n = 1'b1;
    wait_cycles(8);
    #(0.2);
    fabric_inject_seq++;
    reg_finish(data, lost);
    if (lost) fail("the write made during rst_n was lost");
    if (ack_rise_time <= rst_n_rise_time) fail("the write made during rst_n was acknowledged during reset");
    expect_reg(REG_N_STEPS, 32'h0000_0123, "write made during rst_n");
    expect_reg(REG_PORT_STATUS, PORT_ABORTED, "port_status after a write that waited");
    wait (epoch_credits == KEY_BEATS);
    wait_cycles(10);
    if (fabric_credits != KEY_BEATS) fail($sformatf("fabric with skew 2 counted %0d credits", fabric_credits));
    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "key beat in the hold-off after rst_n");

    // A third rst_n of minimum length, with a key beat and a register request
    // in the first cycle after it, and the other modulus loaded meanwhile
    $display("[%0t] rst_n alone, minimum length, accesses in the first cycle after it", $time);
    fabric_skew = 2'd3;
    ct_skew = 2'd0;
    res_skew = 2'd1;
    gate_on_rst_n = 1'b1;
    core_reset_start();
    load_case("qmin");
    start_partners();
    reg_start(1'b1, REG_Q_HIGH, 32'h0000_1234);
    wait_cycles(31);
    @(posedge clk_reg);
    #(0.05);
    fabric_inject_seq++;
    @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    reg_finish(data, lost);
    gate_on_rst_n = 1'b0;
    if (lost) fail("the write in the first cycle after rst_n was lost");
    expect_reg(REG_Q_HIGH, 32'h0000_1234, "write in the first cycle after rst_n");
    wait (epoch_credits == KEY_BEATS);
    wait_cycles(10);
    if (fabric_credits != KEY_BEATS) fail($sformatf("fabric with skew 3 counted %0d credits", fabric_credits));
    // The beat is dropped; key_overrun may or may not be set, because the
    // beat meets the tile while its synchronized reset is still asserted
    reg_read(REG_ERROR, data);
    $display("[%0t] error bits after a key beat in the first cycle: %08h", $time, data);
    if ((data & ~ERROR_KEY_OVERRUN) != 0) fail($sformatf("error reads %08h after rst_n", data));
    reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);

    // The other modulus from a fresh configuration
    configure(1'b1, 1'b0);
    set_enable();

    // rst_reg_n alone with a write under way, during the second ciphertext
    wait (ct_taken >= ct_length + N / 2);
    $display("[%0t] rst_reg_n alone with a write under way", $time);
    reg_start(1'b1, REG_Q_HIGH, 32'h0000_5555);
    @(posedge reg_req);
    repeat (2) @(posedge clk_reg);
    #(0.1);
    rst_reg_n = 1'b0;
    wait (done_seq == cmd_seq);
    if (!done_lost) fail("the write under way at rst_reg_n was acknowledged");
    reg_start(1'b0, REG_Q_HIGH, '0);
    repeat (5) @(posedge clk_reg);
    #(0.1);
    rst_reg_n = 1'b1;
    reg_finish(data, lost);
    if (lost) fail("the read in the first cycle after rst_reg_n was lost");
    if (data !== {16'h0, case_q_high}) fail($sformatf("q_high reads %08h after rst_reg_n", data));
    if (done_edges > normal_edges + 8 + 2) begin
      fail($sformatf("the first request after rst_reg_n took %0d clk_reg cycles, normally %0d", done_edges,
                     normal_edges));
    end
    $display("[%0t] first request after rst_reg_n took %0d clk_reg cycles", $time, done_edges);
    expect_reg(REG_PORT_STATUS, 32'h0, "rst_reg_n clears aborted");
    reg_read(REG_STATUS, data);
    if ((data & STATUS_ENABLE) == 0) fail("enable was lost by rst_reg_n alone");

    // The lost write may or may not have set config_locked; clear it
    reg_read(REG_ERROR, data);
    if ((data & ~ERROR_CONFIG_LOCKED) != 0) fail($sformatf("error reads %08h after rst_reg_n", data));
    reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);

    // rst_reg_n alone from idle, with a read already at the pins in the
    // first cycle after the release
    $display("[%0t] rst_reg_n alone, a read in the first cycle after it", $time);
    @(posedge clk_reg);
    #(0.1);
    rst_reg_n = 1'b0;
    reg_start(1'b0, REG_N_STEPS, '0);
    repeat (4) @(posedge clk_reg);
    raise_in_reset = 1'b1;
    wait (reg_req === 1'b1);
    #(0.1);
    rst_reg_n = 1'b1;
    raise_in_reset = 1'b0;
    reg_finish_within(2 * (normal_edges + 8 + 2), "the read in the first cycle after rst_reg_n");
    reg_finish(data, lost);
    if (lost) fail("the read in the first cycle after rst_reg_n was lost");
    if (data !== case_n) fail($sformatf("n_steps reads %08h after rst_reg_n", data));
    if (done_edges > normal_edges + 8 + 2) begin
      fail($sformatf("the read in the first cycle after rst_reg_n took %0d clk_reg cycles, normally %0d", done_edges,
                     normal_edges));
    end
    $display("[%0t] the read in the first cycle after rst_reg_n took %0d clk_reg cycles", $time, done_edges);

    wait_results();
    check_epoch(32'h0);
  endtask

  task automatic core_reset_start();
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
  endtask

  // Both resets at minimum length, started d cycles into a request
  task automatic sweep_point(input int d, input int op);
    logic [31:0] data;
    logic lost;
    case (op)
      0: reg_start(1'b1, REG_Q_HIGH, 32'h0000_a5a5);
      1: begin
        enable_zero = 1'b0;
        reg_start(1'b1, REG_CONTROL, 32'h1);
      end
      2: reg_start(1'b0, REG_STATUS, '0);
      default: reg_start(1'b1, REG_N_STEPS, 32'h0000_0155);
    endcase
    @(posedge reg_req);
    repeat (d) @(posedge clk);
    #(0.3);
    fork
      both_reset_min();
      begin
        wait (rst_reg_n == 1'b0);
        wait (done_seq == cmd_seq);
        reg_start(1'b0, REG_Q_HIGH, '0);
      end
    join
    reg_finish(data, lost);
    if (lost) fail($sformatf("sweep %0d: the read after both resets was lost", d));
    if (data !== 32'h0) fail($sformatf("sweep %0d: q_high reads %08h after both resets", d, data));
    if (ack_rise_time <= rst_n_rise_time) fail($sformatf("sweep %0d: read answered while the core was in reset", d));
    expect_reg(REG_CONTROL, 32'h0, $sformatf("sweep %0d: control", d));
    expect_reg(REG_N_STEPS, 32'h0, $sformatf("sweep %0d: n_steps", d));
    expect_reg(REG_ERROR, 32'h0, $sformatf("sweep %0d: error", d));
    expect_reg(REG_PORT_STATUS, 32'h0, $sformatf("sweep %0d: port_status", d));
  endtask

  // rst_n alone at minimum length, started d cycles into a request. A read
  // that the core answered before the reset returns the register's value;
  // any other request is aborted and acknowledged after the release. A write
  // is never carried out after the release.
  task automatic core_sweep_point(input int d, input int op);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] port;
    logic lost;
    realtime ack_time;
    value = 32'h0000_8000 | 32'(d);

    // Start the request from a known register value
    case (op)
      0: begin
        reg_write_word(REG_Q_HIGH, value);
        reg_start(1'b0, REG_Q_HIGH, '0);
      end
      1: reg_start(1'b1, REG_Q_HIGH, value);
      default: begin
        enable_zero = 1'b0;
        reg_start(1'b1, REG_CONTROL, 32'h1);
      end
    endcase
    @(posedge reg_req);
    repeat (d) @(posedge clk);
    #(0.3);

    // Reset the core alone, at its minimum length
    rst_n = 1'b0;
    #(32.0 * period_ns + 0.001);
    rst_n = 1'b1;
    reg_finish(data, lost);
    ack_time = ack_rise_time;
    if (lost) fail($sformatf("rst_n sweep %0d: the request under way was lost", d));

    // Check the outcome against aborted
    reg_read(REG_PORT_STATUS, port);
    if ((port & PORT_ABORTED) != 0) begin
      if (data !== 32'h0) fail($sformatf("rst_n sweep %0d: the aborted request returned %08h", d, data));
      if (ack_time <= rst_n_rise_time) begin
        fail($sformatf("rst_n sweep %0d: the aborted request was acknowledged while the core was in reset", d));
      end
      reg_write_word(REG_PORT_STATUS, PORT_ABORTED);
    end else if (op == 0 && data !== value) begin
      fail($sformatf("rst_n sweep %0d: the read of q_high returned %08h without aborted, expected %08h", d, data,
                     value));
    end
    expect_reg(REG_Q_HIGH, 32'h0, $sformatf("rst_n sweep %0d: q_high", d));
    expect_reg(REG_CONTROL, 32'h0, $sformatf("rst_n sweep %0d: control", d));
    expect_reg(REG_PORT_STATUS, 32'h0, $sformatf("rst_n sweep %0d: port_status", d));
  endtask

  // rst_reg_n alone at minimum length, started d cycles into a request. A
  // request not yet acknowledged is lost, a write lands whole or not at all,
  // and the port takes the next request.
  task automatic port_sweep_point(input int d, input bit write);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic lost;
    previous = 32'h0000_4000 | 32'(d);
    value = 32'h0000_2000 | 32'(d);

    // Start the request from a known register value
    reg_write_word(REG_Q_HIGH, previous);
    reg_start(write, REG_Q_HIGH, value);
    @(posedge reg_req);
    repeat (d) @(posedge clk);
    #(0.3);

    // Reset the register port alone, at its minimum length
    rst_reg_n = 1'b0;
    #(4.0 * reg_period_ns + 0.001);
    rst_reg_n = 1'b1;
    reg_finish(data, lost);
    if (!lost && !write && data !== previous) begin
      fail($sformatf("rst_reg_n sweep %0d: the read of q_high returned %08h, expected %08h", d, data, previous));
    end

    // Check the register and the port after the release
    reg_read(REG_Q_HIGH, data);
    if (data !== previous && !(write && data === value)) begin
      fail($sformatf("rst_reg_n sweep %0d: q_high reads %08h after a %s of %08h over %08h", d, data,
                     write ? "write" : "read", value, previous));
    end
    if (!write && data !== previous) fail($sformatf("rst_reg_n sweep %0d: a read changed q_high", d));
    expect_reg(REG_PORT_STATUS, 32'h0, $sformatf("rst_reg_n sweep %0d: port_status", d));
  endtask

  // Register map at the mission clk_reg, and both resets swept over a request
  task automatic run_regs();
    logic [31:0] data;
    realtime start;
    int request_cycles;
    load_case("nzero");
    fabric_stop_at = 0;
    start_partners();

    // Reset values, with no key beat sent yet
    expect_reg(REG_CONTROL, 32'h0, "control reset value");
    expect_reg(REG_STATUS, STATUS_IDLE, "status reset value");
    expect_reg(REG_ERROR, 32'h0, "error reset value");
    expect_reg(REG_Q_HIGH, 32'h0, "q_high reset value");
    expect_reg(REG_N_STEPS, 32'h0, "n_steps reset value");
    expect_reg(REG_PORT_STATUS, 32'h0, "port_status reset value");
    expect_reg(REG_TWIDDLE + 16'd5, 32'h0, "twiddle read");
    expect_reg(16'h0005, 32'h0, "unlisted address");
    expect_reg(16'h07ff, 32'h0, "unlisted address");
    expect_reg(16'h1000, 32'h0, "unlisted address");
    expect_reg(16'hfffe, 32'h0, "unlisted address");

    // Widths, read-only and unlisted writes
    $display("[%0t] read-back", $time);
    reg_write_word(REG_Q_HIGH, 32'hffff_ffff);
    expect_reg(REG_Q_HIGH, 32'h0000_ffff, "q_high width");
    reg_write_word(REG_Q_HIGH, 32'h1234_5678);
    expect_reg(REG_Q_HIGH, 32'h0000_5678, "q_high read-back");
    reg_write_word(REG_N_STEPS, 32'hffff_ffff);
    expect_reg(REG_N_STEPS, 32'h0000_07ff, "n_steps width");
    reg_write_word(REG_N_STEPS, 32'h0000_0a5a);
    expect_reg(REG_N_STEPS, 32'h0000_025a, "n_steps read-back");
    reg_write_word(REG_CONTROL, 32'hffff_fffe);
    expect_reg(REG_CONTROL, 32'h0, "control bits other than enable");
    reg_write_word(REG_STATUS, 32'hffff_ffff);
    expect_reg(REG_STATUS, STATUS_IDLE, "status is read-only");
    reg_write_word(16'h0005, 32'hffff_ffff);
    expect_reg(16'h0005, 32'h0, "unlisted write");
    reg_write_word(REG_TWIDDLE + 16'd7, 32'hffff_ffff);
    expect_reg(REG_TWIDDLE + 16'd7, 32'h0, "twiddle read after a write");
    expect_reg(REG_ERROR, 32'h0, "error after writes while disabled");

    // keys_ready with 4,095 and then 4,096 beats in the buffer
    $display("[%0t] keys_ready", $time);
    fabric_stop_at = KEY_BEATS - 1;
    wait (fabric_beats == KEY_BEATS - 1);
    wait_cycles(50);
    expect_reg(REG_STATUS, STATUS_IDLE, "status with 4,095 key beats");
    fabric_stop_at = 1 << 30;
    wait (fabric_beats == KEY_BEATS);
    wait_cycles(50);
    expect_reg(REG_STATUS, STATUS_IDLE | STATUS_KEYS_READY, "status with 4,096 key beats");

    // W1C of key_overrun
    fabric_inject_seq++;
    wait (fabric_inject_done == fabric_inject_seq);
    wait_cycles(20);
    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "key beat without a credit");
    reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of the other bit");
    reg_write_word(REG_ERROR, 32'h0);
    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of no bit");
    reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
    expect_reg(REG_ERROR, 32'h0, "W1C of key_overrun");

    // Enable, config_locked and its W1C
    configure(1'b0, 1'b0);
    set_enable();
    // The ciphertext has been offered since reset, so idle may already be 0
    reg_read(REG_STATUS, data);
    if ((data & ~STATUS_IDLE) !== (STATUS_ENABLE | STATUS_KEYS_READY)) begin
      fail($sformatf("status once enabled reads %08h", data));
    end
    res_hold = 1'b1;
    reg_write_word(REG_Q_HIGH, 32'h0000_8015);
    expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "q_high written while enabled");
    reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
    expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "W1C of the other bit");
    reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
    expect_reg(REG_ERROR, 32'h0, "W1C of config_locked");
    expect_reg(REG_Q_HIGH, {16'h0, case_q_high}, "q_high after a locked write");

    // idle is 0 while a result waits at the port
    wait (ct_taken >= N);
    wait_cycles(200);
    expect_reg(REG_STATUS, STATUS_ENABLE | STATUS_KEYS_READY, "status while a result waits");
    res_hold = 1'b0;

    // rst_n with the second result held at the port: no beat of it may
    // appear afterwards, and a read under way is aborted
    $display("[%0t] port_status, and rst_n with a result held", $time);
    wait (res_taken >= N);
    wait (res_valid === 1'b1);
    res_hold = 1'b1;
    wait_cycles(100);
    reset_during_read(32);
    res_hold = 1'b0;
    expect_reg(REG_PORT_STATUS, PORT_ABORTED, "port_status after an aborted read");
    wait_cycles(200);
    if (res_taken != 0) fail("result beats appeared after rst_n");
    core_reset_start();
    wait_cycles(60);
    reg_read(REG_PORT_STATUS, data);
    if (data !== (PORT_ABORTED | PORT_CORE_IN_RESET)) fail($sformatf("port_status during rst_n reads %08h", data));
    if (done_edges > FAST_ACK_EDGES) fail($sformatf("port_status took %0d clk_reg cycles during rst_n", done_edges));
    if (rst_n !== 1'b0) fail("rst_n ended before port_status answered");
    wait_cycles(60);
    #(0.2);
    rst_n = 1'b1;
    wait_cycles(40);
    reg_write_word(REG_PORT_STATUS, PORT_CORE_IN_RESET);
    expect_reg(REG_PORT_STATUS, PORT_ABORTED, "W1C of core_in_reset");
    reg_write_word(REG_PORT_STATUS, 32'h0);
    expect_reg(REG_PORT_STATUS, PORT_ABORTED, "W1C of no bit");
    reg_write_word(REG_PORT_STATUS, PORT_ABORTED);
    expect_reg(REG_PORT_STATUS, 32'h0, "W1C of aborted");
    reset_during_read(32);

    // One request's length in clk cycles, then both resets from each of its cycles
    @(posedge clk_reg);
    start = $realtime;
    reg_read(REG_Q_HIGH, data);
    request_cycles = $rtoi(($realtime - start) / period_ns) + 2;
    $display("[%0t] both resets swept over %0d cycles of a request", $time, request_cycles);
    for (int d = 0; d < request_cycles; d++) begin
      sweep_point(d, d % 4);
    end

    // The core's reset alone from each cycle of a read, a write and an enable
    $display("[%0t] rst_n alone swept over %0d cycles of a request", $time, request_cycles);
    for (int op = 0; op < 3; op++) begin
      for (int d = 0; d < request_cycles; d++) begin
        core_sweep_point(d, op);
      end
    end

    // The port's reset alone from each cycle of a read and a write
    $display("[%0t] rst_reg_n alone swept over %0d cycles of a request", $time, request_cycles);
    for (int op = 0; op < 2; op++) begin
      for (int d = 0; d < request_cycles; d++) begin
        port_sweep_point(d, op == 1);
      end
    end
    reg_write_word(REG_Q_HIGH, 32'h0);

    // Normal work afterwards
    $display("[%0t] ciphertexts after the sweep", $time);
    wait (epoch_credits == KEY_BEATS);
    configure(1'b0, 1'b0);
    set_enable();
    wait_results();
    check_epoch(32'h0);
  endtask
endmodule
