// Transform engine testbench
`timescale 1ns/1ps

// Count the reads of the engine's RAMs and the pulses of its clock gates
package bru_engine_power;

  localparam int MAX_WATCHED = 64;

  typedef enum int {
    BANK_RAM,
    TWIDDLE_RAM,
    DATA_GATE,
    KEY_GATE,
    TWIDDLE_GATE,
    LANE_GATE,
    MULTIPLIER_GATE,
    INTERNAL_GATE
  } kind_t;

  // Every watched RAM and gate, with the reads or clock pulses it has seen
  int    watched = 0;
  kind_t kind [MAX_WATCHED];
  int    lane [MAX_WATCHED];
  string path [MAX_WATCHED];
  int    events [MAX_WATCHED];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int enter(kind_t what, string where, int lane_index = -1);
    int index;
    index = watched;
    if (index >= MAX_WATCHED) $fatal(1, "bru_engine_power: more than %0d RAMs and gates", MAX_WATCHED);
    kind[index] = what;
    lane[index] = lane_index;
    path[index] = where;
    events[index] = 0;
    watched = watched + 1;
    return index;
  endfunction

  // Sort a gate by its instance path, which the RTL and a flattened RTL both keep
  function automatic int enter_gate(string where);
    if (contains(where, "u_data_gate")) return enter(DATA_GATE, where);
    if (contains(where, "u_key_gate")) return enter(KEY_GATE, where);
    if (contains(where, "u_twiddle_gate")) return enter(TWIDDLE_GATE, where);
    for (int i = 0; i < 3; i++) begin
      if (contains(where, $sformatf("g_stage[%0d]", i))) return enter(LANE_GATE, where, i);
    end
    if (contains(where, "u_mul")) return enter(MULTIPLIER_GATE, where);
    return enter(INTERNAL_GATE, where);
  endfunction

  function automatic int count(kind_t what);
    int total;
    total = 0;
    for (int i = 0; i < watched; i++) begin
      if (kind[i] == what) total++;
    end
    return total;
  endfunction

endpackage

module bru_engine_tb;

  import bru_pkg::*;

  localparam string CASE_DIR = "tests/cases/engine/";

  // Cycle rules and bounds
  localparam int WORDS = N / 2;
  localparam int FORWARD_STAGES_CYCLES = 2560;
  localparam int INVERSE_STAGES_CYCLES = 2304;
  localparam int TURNAROUND_LIMIT = 400;
  localparam int END_LIMIT = 16;
  localparam int LATENCY_LIMIT = 64;
  localparam int STEP_LIMIT = 7600 - 12;
  localparam int RESET_CYCLES = 32;
  localparam int RESET_SETTLE = 3;
  localparam int PHASE_TIMEOUT = 20000;
  localparam int MAX_ERRORS = 12;

  // Data sources
  localparam int SRC_ZERO = 0;
  localparam int SRC_A = 1;
  localparam int SRC_B = 2;
  localparam int SRC_CORNER = 3;
  localparam int SRC_PARTIAL = 4;
  localparam int SRC_ALL_Q = 5;
  localparam int SRC_MODULUS = 6;

  // Booth digits of q_high and the moduli that show every window
  localparam int BOOTH_DIGITS = 8;
  localparam int MODULI = 8;

  // Twiddle words of the partial-word test
  localparam int FORWARD_ZERO_WORD = 37;
  localparam int FORWARD_STALE_WORD = 195;
  localparam int INVERSE_STALE_WORD = 154;
  localparam int INVERSE_LATE_WORD = 14;
  localparam int FORWARD_JUNK_WORD = 81;
  localparam int INVERSE_JUNK_WORD = 200;

  // Ports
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
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  bru_engine dut (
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run options
  string test_name;
  int    seed;
  real   period_ns;
  bit    opt_gaps;
  bit    opt_junk;
  bit    opt_hold;
  int    opt_sum_delay;
  int    opt_idle_max;
  bit    opt_twiddle_burst;
  int    watchdog_cycles;

  // Case data
  logic [15:0] config_words [1];
  logic [31:0] twiddles [2 * N];
  logic [63:0] digits_a [WORDS];
  logic [63:0] keys_a [N];
  logic [63:0] products_a [N];
  logic [31:0] sums_a [N];
  logic [63:0] result_a [WORDS];
  logic [63:0] digits_b [WORDS];
  logic [63:0] keys_b [N];
  logic [63:0] products_b [N];
  logic [31:0] sums_b [N];
  logic [63:0] result_b [WORDS];
  logic [63:0] keys_corner [N];
  logic [63:0] products_corner [N];
  logic [63:0] products_partial [N];
  logic [63:0] result_partial [WORDS];
  logic [15:0] moduli [MODULI + 1];
  logic [63:0] moduli_digits [WORDS];
  logic [63:0] moduli_keys [N];
  logic [31:0] moduli_twiddles [MODULI * N];
  logic [63:0] moduli_products [MODULI * N];
  int          modulus;
  logic [15:0] q_high;
  logic [31:0] q;

  // Clock and cycle count; the count steps just before each rising edge
  int cycle;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 0.909;
    return value;
  endfunction

  initial begin
    period_ns = clock_period();
    clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Random numbers of the bench's own, so that runs repeat in every simulator
  logic [31:0] rng_state;

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_word(), random_word()};
  endfunction

  // Error reporting
  int errors;

  task automatic fail(string what);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) $display("[%0d] ERROR: %s", cycle, what);
    if (errors == MAX_ERRORS) begin
      $display("[%0d] too many errors, stopping", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Data lookups
  function automatic logic [63:0] digit_beat(int source, int c);
    case (source)
      SRC_A: return digits_a[c];
      SRC_B: return digits_b[c];
      SRC_MODULUS: return moduli_digits[c];
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [63:0] key_beat(int source, int j);
    case (source)
      SRC_A: return keys_a[j];
      SRC_B: return keys_b[j];
      SRC_CORNER: return keys_corner[j];
      SRC_ALL_Q: return {q, q};
      SRC_MODULUS: return moduli_keys[j];
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [31:0] sum_value(int source, int j);
    case (source)
      SRC_A: return sums_a[j];
      SRC_B: return sums_b[j];
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [63:0] product_beat(int source, int j);
    case (source)
      SRC_A: return products_a[j];
      SRC_B: return products_b[j];
      SRC_CORNER: return products_corner[j];
      SRC_PARTIAL: return products_partial[j];
      SRC_MODULUS: return moduli_products[modulus * N + j];
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [63:0] result_beat(int source, int c);
    case (source)
      SRC_A: return result_a[c];
      SRC_B: return result_b[c];
      SRC_PARTIAL: return result_partial[c];
      default: return 64'd0;
    endcase
  endfunction

  function automatic string phase_name(logic [1:0] op);
    case (op)
      OP_FORWARD: return "forward";
      OP_POINTWISE: return "pointwise";
      OP_POINTWISE_SUM: return "pointwise-sum";
      default: return "inverse";
    endcase
  endfunction

  // Case loading; every word starts as all ones, which no valid coefficient is
  function automatic bit above(logic [31:0] value, logic [31:0] limit);
    return (value <= limit) !== 1'b1;
  endfunction

  task automatic load_case(string primary);
    for (int i = 0; i < 2 * N; i++) twiddles[i] = '1;
    for (int i = 0; i < N; i++) begin
      keys_a[i] = '1; products_a[i] = '1; sums_a[i] = '1;
      keys_b[i] = '1; products_b[i] = '1; sums_b[i] = '1;
      keys_corner[i] = '1; products_corner[i] = '1; products_partial[i] = '1;
    end
    for (int i = 0; i < WORDS; i++) begin
      digits_a[i] = '1; result_a[i] = '1; digits_b[i] = '1; result_b[i] = '1; result_partial[i] = '1;
    end
    config_words[0] = '1;

    $readmemh({CASE_DIR, primary, "_config.hex"}, config_words);
    $readmemh({CASE_DIR, primary, "_twiddles.hex"}, twiddles);
    $readmemh({CASE_DIR, primary, "_digits.hex"}, digits_a);
    $readmemh({CASE_DIR, primary, "_keys.hex"}, keys_a);
    $readmemh({CASE_DIR, primary, "_products.hex"}, products_a);
    $readmemh({CASE_DIR, primary, "_sums.hex"}, sums_a);
    $readmemh({CASE_DIR, primary, "_result.hex"}, result_a);
    if (primary == "mid") begin
      $readmemh({CASE_DIR, "mid2_digits.hex"}, digits_b);
      $readmemh({CASE_DIR, "mid2_keys.hex"}, keys_b);
      $readmemh({CASE_DIR, "mid2_products.hex"}, products_b);
      $readmemh({CASE_DIR, "mid2_sums.hex"}, sums_b);
      $readmemh({CASE_DIR, "mid2_result.hex"}, result_b);
      $readmemh({CASE_DIR, "corner_keys.hex"}, keys_corner);
      $readmemh({CASE_DIR, "corner_products.hex"}, products_corner);
      $readmemh({CASE_DIR, "partial_products.hex"}, products_partial);
      $readmemh({CASE_DIR, "partial_result.hex"}, result_partial);
    end

    q_high = config_words[0];
    q = {q_high, 16'h0001};
    if (q_high[15] !== 1'b1 || q_high === 16'hFFFF) fail($sformatf("case %s: bad q_high %h", primary, q_high));
    for (int i = 0; i < 2 * N; i++)
      if (above(twiddles[i], q - 1)) fail($sformatf("case %s: twiddle %0d not loaded", primary, i));
    for (int i = 0; i < N; i++) begin
      if (above(keys_a[i][31:0], q) || above(keys_a[i][63:32], q) || above(products_a[i][31:0], q)
          || above(products_a[i][63:32], q) || above(sums_a[i], q - 1))
        fail($sformatf("case %s: beat %0d not loaded", primary, i));
      if (primary == "mid" && (above(keys_b[i][63:32], q) || above(products_b[i][31:0], q) || above(sums_b[i], q - 1)
                               || above(keys_corner[i][31:0], q) || above(products_corner[i][63:32], q)
                               || above(products_partial[i][31:0], q)))
        fail($sformatf("second case: beat %0d not loaded", i));
    end
    for (int i = 0; i < WORDS; i++) begin
      if (above(digits_a[i][31:0], q - 1) || above(result_a[i][63:32], q - 1))
        fail($sformatf("case %s: word %0d not loaded", primary, i));
      if (primary == "mid" && (above(digits_b[i][63:32], q - 1) || above(result_b[i][31:0], q - 1)
                               || above(result_partial[i][63:32], q - 1)))
        fail($sformatf("second case: word %0d not loaded", i));
    end
    $display("[%0d] case %s loaded, q_high = %h", cycle, primary, q_high);
  endtask

  // Load the Booth moduli and check that they show every window that a q_high can give
  function automatic logic [2:0] booth_window(logic [15:0] high, int digit);
    logic [16:0] padded;
    padded = {high, 1'b0};
    return padded[2 * digit +: 3];
  endfunction

  task automatic load_moduli();
    bit [BOOTH_DIGITS-1:0][7:0] seen;
    int missing;

    for (int k = 0; k <= MODULI; k++) moduli[k] = '1;
    for (int i = 0; i < MODULI * N; i++) begin
      moduli_twiddles[i] = '1;
      moduli_products[i] = '1;
    end
    for (int i = 0; i < WORDS; i++) moduli_digits[i] = '1;
    for (int i = 0; i < N; i++) moduli_keys[i] = '1;
    $readmemh({CASE_DIR, "moduli_config.hex"}, moduli);
    $readmemh({CASE_DIR, "moduli_digits.hex"}, moduli_digits);
    $readmemh({CASE_DIR, "moduli_keys.hex"}, moduli_keys);
    $readmemh({CASE_DIR, "moduli_twiddles.hex"}, moduli_twiddles);
    $readmemh({CASE_DIR, "moduli_products.hex"}, moduli_products);
    if (moduli[MODULI] !== 16'hFFFF) fail($sformatf("moduli: more than %0d in the case", MODULI));

    seen = '0;
    for (int k = 0; k < MODULI; k++) begin
      logic [31:0] modulus_q;
      if (moduli[k][15] !== 1'b1 || moduli[k] === 16'hFFFF) fail($sformatf("moduli: bad q_high %h", moduli[k]));
      modulus_q = {moduli[k], 16'h0001};
      for (int i = 0; i < N; i++) begin
        if (above(moduli_twiddles[k * N + i], modulus_q - 1))
          fail($sformatf("moduli: twiddle %0d of q_high %h not loaded", i, moduli[k]));
        if (above(moduli_products[k * N + i][31:0], modulus_q) || above(moduli_products[k * N + i][63:32], modulus_q))
          fail($sformatf("moduli: product %0d of q_high %h not loaded", i, moduli[k]));
        if (above(moduli_keys[i][31:0], modulus_q) || above(moduli_keys[i][63:32], modulus_q))
          fail($sformatf("moduli: key %0d above q for q_high %h", i, moduli[k]));
      end
      for (int c = 0; c < WORDS; c++) begin
        if (above(moduli_digits[c][31:0], modulus_q - 1) || above(moduli_digits[c][63:32], modulus_q - 1))
          fail($sformatf("moduli: digit word %0d not below q for q_high %h", c, moduli[k]));
      end
      for (int digit = 0; digit < BOOTH_DIGITS; digit++) seen[digit][booth_window(moduli[k], digit)] = 1'b1;
    end

    // Digit 0 has a 0 below it, and bit 15 is set in every q_high
    missing = 0;
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      for (int window = 0; window < 8; window++) begin
        if ((digit == 0 && window[0]) || (digit == BOOTH_DIGITS - 1 && !window[2])) continue;
        if (!seen[digit][window]) begin
          missing++;
          fail($sformatf("moduli: no q_high gives Booth window %03b at digit %0d", window[2:0], digit));
        end
      end
    end
    $display("[%0d] %0d moduli loaded, %0d reachable Booth windows of q_high not shown", cycle, MODULI, missing);
  endtask

  // Monitor: the engine's port rules, checked on every cycle

  typedef enum int {PHASE_IDLE, PHASE_RUN} monitor_state_t;

  int          cmd_source;

  int             reset_low;
  bit             armed;
  monitor_state_t state;
  logic [1:0]     run_op;
  int             run_source;
  int             cmd_cycle;
  int             last_accept;
  int             digits_seen;
  int             keys_seen;
  int             sums_seen;
  int             outs_seen;
  int             last_digit;
  int             last_sum;
  int             last_out;
  int             key_cycle [N];
  int             out_cycle [N];
  int             latency;
  bit             deadline_reported;

  // Totals for the closing summary
  int phases_done;
  int products_checked;
  int results_checked;
  int commands_ignored;
  int junk_beats;
  int first_digit;
  bit step_has_pointwise;
  bit check_step;

  function automatic bit end_allowed(int obs);
    case (run_op)
      OP_FORWARD: return digits_seen == WORDS && obs > last_digit + FORWARD_STAGES_CYCLES;
      OP_POINTWISE: return outs_seen == N;
      OP_POINTWISE_SUM: return outs_seen == N && sums_seen == N && obs > last_sum;
      default: return outs_seen == WORDS;
    endcase
  endfunction

  function automatic int deadline();
    case (run_op)
      OP_FORWARD: return (digits_seen == WORDS) ? last_digit + FORWARD_STAGES_CYCLES + TURNAROUND_LIMIT : -1;
      OP_POINTWISE: return (outs_seen == N) ? last_out + END_LIMIT : -1;
      OP_POINTWISE_SUM:
        return (outs_seen == N && sums_seen == N) ? ((last_out > last_sum ? last_out : last_sum) + END_LIMIT) : -1;
      default: return (outs_seen == WORDS) ? last_out + END_LIMIT : -1;
    endcase
  endfunction

  task automatic check_product(int j);
    logic [63:0] want;
    want = product_beat(run_source, j);
    if (out_data !== want)
      fail($sformatf("%s output beat %0d: got %h, want %h", phase_name(run_op), j, out_data, want));
    else products_checked = products_checked + 1;
    if (out_data[31:0] > q || out_data[63:32] > q)
      fail($sformatf("%s output beat %0d: %h has a product above q", phase_name(run_op), j, out_data));
  endtask

  task automatic check_result(int c);
    logic [63:0] want;
    want = result_beat(run_source, c);
    if (out_data !== want) fail($sformatf("inverse output beat %0d: got %h, want %h", c, out_data, want));
    else results_checked = results_checked + 1;
    if (out_data[31:0] >= q || out_data[63:32] >= q)
      fail($sformatf("inverse output beat %0d: %h has a coefficient not below q", c, out_data));
  endtask

  // Step length from the first digit to the last inverse output; the tile adds its step loop
  task automatic report_step();
    int span;
    span = last_out - first_digit + 1;
    if (step_has_pointwise)
      $display("[%0d] engine step with a pointwise phase: %0d cycles from the first digit to the last inverse output",
               cycle, span);
    else $display("[%0d] engine step: %0d cycles from the first digit to the last inverse output", cycle, span);
    if (check_step && !step_has_pointwise && span > STEP_LIMIT)
      fail($sformatf("engine step of %0d cycles leaves no room for the tile's step loop", span));
  endtask

  always @(posedge clk) begin : monitor
    int obs;
    obs = cycle - 1;

    if (rst_n !== 1'b1) begin
      reset_low = reset_low + 1;
      state = PHASE_IDLE;
      last_accept = -10;
      if (reset_low > RESET_SETTLE) begin
        armed = 1'b1;
        if (busy !== 1'b0) fail($sformatf("busy is %b during reset", busy));
        if (out_valid !== 1'b0) fail($sformatf("out_valid is %b during reset", out_valid));
      end
    end else if (armed) begin
      reset_low = 0;

      if (busy !== 1'b0 && busy !== 1'b1) fail("busy is unknown");
      if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid is unknown");

      // Input beats of the running phase
      if (state == PHASE_RUN && obs > cmd_cycle) begin
        if (run_op == OP_FORWARD && in_valid === 1'b1 && digits_seen < WORDS) begin
          if (digits_seen == 0) first_digit = obs;
          digits_seen = digits_seen + 1;
          last_digit = obs;
        end
        if ((run_op == OP_POINTWISE || run_op == OP_POINTWISE_SUM) && key_valid === 1'b1 && keys_seen < N) begin
          key_cycle[keys_seen] = obs;
          keys_seen = keys_seen + 1;
        end
        if (run_op == OP_POINTWISE_SUM && in_valid === 1'b1 && sums_seen < N) begin
          if (sums_seen >= outs_seen || out_cycle[sums_seen] >= obs) fail($sformatf("bench: sum beat %0d sent early", sums_seen));
          sums_seen = sums_seen + 1;
          last_sum = obs;
        end
      end

      // Output beats
      if (state == PHASE_RUN && (run_op == OP_POINTWISE || run_op == OP_POINTWISE_SUM)) begin
        bit due;
        due = outs_seen < keys_seen && latency > 0 && key_cycle[outs_seen] + latency == obs;
        if (out_valid === 1'b1) begin
          if (outs_seen >= keys_seen) begin
            fail($sformatf("%s: output beat %0d without a key beat", phase_name(run_op), outs_seen));
          end else begin
            if (latency == 0) begin
              latency = obs - key_cycle[outs_seen];
              $display("[%0d] pointwise output latency is %0d cycles", cycle, latency);
              if (latency < 1 || latency > LATENCY_LIMIT) fail($sformatf("pointwise latency %0d out of bounds", latency));
            end else if (!due) begin
              fail($sformatf("%s output beat %0d: latency %0d, was %0d", phase_name(run_op), outs_seen,
                             obs - key_cycle[outs_seen], latency));
            end
            check_product(outs_seen);
            out_cycle[outs_seen] = obs;
            outs_seen = outs_seen + 1;
            last_out = obs;
          end
        end else if (out_valid === 1'b0) begin
          if (due) fail($sformatf("%s output beat %0d missing at latency %0d", phase_name(run_op), outs_seen, latency));
          if (latency == 0 && outs_seen < keys_seen && obs - key_cycle[outs_seen] > LATENCY_LIMIT && !deadline_reported) begin
            fail($sformatf("%s output beat %0d missing", phase_name(run_op), outs_seen));
            deadline_reported = 1'b1;
          end
        end
      end else if (state == PHASE_RUN && run_op == OP_INVERSE) begin
        if (out_valid === 1'b1) begin
          if (outs_seen >= WORDS) begin
            fail($sformatf("inverse: output beat %0d beyond the last", outs_seen));
          end else begin
            if (outs_seen == 0) begin
              if (obs - cmd_cycle < INVERSE_STAGES_CYCLES)
                fail($sformatf("inverse: first output %0d cycles after the command, before its 9 stages", obs - cmd_cycle));
              if (obs - cmd_cycle > INVERSE_STAGES_CYCLES + TURNAROUND_LIMIT)
                fail($sformatf("inverse: first output %0d cycles after the command", obs - cmd_cycle));
            end
            check_result(outs_seen);
            outs_seen = outs_seen + 1;
            last_out = obs;
          end
        end else if (out_valid === 1'b0) begin
          if (outs_seen > 0 && outs_seen < WORDS) fail($sformatf("inverse: gap before output beat %0d", outs_seen));
          if (outs_seen == 0 && obs - cmd_cycle > INVERSE_STAGES_CYCLES + TURNAROUND_LIMIT && !deadline_reported) begin
            fail("inverse: no output within its bound");
            deadline_reported = 1'b1;
          end
        end
      end else if (out_valid === 1'b1) begin
        fail($sformatf("out_valid outside an output phase (%s)", state == PHASE_RUN ? phase_name(run_op) : "idle"));
      end

      // Busy and the end of the phase
      if (state == PHASE_IDLE) begin
        if (busy === 1'b1) fail("busy without a command");
      end else if (obs == cmd_cycle + 1) begin
        if (busy !== 1'b0) fail("busy in the first cycle after the command");
      end else if (busy === 1'b0) begin
        if (!end_allowed(obs))
          fail($sformatf("%s: busy fell early (digits %0d, keys %0d, sums %0d, outputs %0d)", phase_name(run_op),
                         digits_seen, keys_seen, sums_seen, outs_seen));
        else begin
          phases_done = phases_done + 1;
          if (run_op == OP_INVERSE) report_step();
        end
        state = PHASE_IDLE;
      end else begin
        int limit;
        limit = deadline();
        if (limit >= 0 && obs > limit && !deadline_reported) begin
          fail($sformatf("%s: busy still set %0d cycles after the phase's last beat", phase_name(run_op), obs - limit + END_LIMIT));
          deadline_reported = 1'b1;
        end
      end

      // Commands
      if (cmd_valid === 1'b1) begin
        if (state == PHASE_IDLE && busy === 1'b0 && last_accept != obs - 1) begin
          state = PHASE_RUN;
          run_op = cmd_op;
          run_source = cmd_source;
          cmd_cycle = obs;
          last_accept = obs;
          digits_seen = 0;
          keys_seen = 0;
          sums_seen = 0;
          outs_seen = 0;
          deadline_reported = 1'b0;
          if (cmd_op == OP_FORWARD) step_has_pointwise = 1'b0;
          if (cmd_op == OP_POINTWISE) step_has_pointwise = 1'b1;
        end else begin
          commands_ignored = commands_ignored + 1;
        end
      end
    end
  end

  // Power rule: RAM reads and clock gates against the schedule

  // Reads of each bank and twiddle RAM and clocks of each multiplier stage, by phase
  localparam int BANK_READS [4] = '{1280, 256, 256, 1408};
  localparam int TWIDDLE_READS [4] = '{2560, 0, 0, 2816};
  localparam int PRODUCTS [4] = '{2560, 1024, 1024, 2816};
  localparam int ENGINE_GATES = 35;

  logic       port_cmd_valid;
  logic [1:0] port_cmd_op;
  logic       port_in_valid;
  logic       port_key_valid;
  logic       port_tw_write;
  logic [1:0] port_tw_lane;
  logic       port_rst_n;

  // Take the inputs of the cycle that ends at this edge
  always @(posedge clk) begin
    port_cmd_valid = cmd_valid;
    port_cmd_op = cmd_op;
    port_in_valid = in_valid;
    port_key_valid = key_valid;
    port_tw_write = tw_write;
    port_tw_lane = tw_addr[1:0];
    port_rst_n = rst_n;
  end

  bit         power_armed;
  logic       busy_now;
  logic       busy_ended;
  logic       busy_before;
  logic       tw_write_before;
  logic [1:0] tw_lane_before;
  logic [3:0] rst_n_line;
  bit         taken_before;
  bit         window_open;
  logic [1:0] window_op;
  int         window_events [bru_engine_power::MAX_WATCHED];
  int         events_seen [bru_engine_power::MAX_WATCHED];
  int         forward_table;
  int         windows_matched;
  int         windows_cut;
  int         idle_checks;

  initial begin
    power_armed = 1'b0;
    busy_now = 1'b0;
    busy_before = 1'b0;
    tw_write_before = 1'b0;
    tw_lane_before = 2'd0;
    rst_n_line = '1;
    taken_before = 1'b0;
    window_open = 1'b0;
    window_op = 2'd0;
    forward_table = -1;
    windows_matched = 0;
    windows_cut = 0;
    idle_checks = 0;
    for (int i = 0; i < bru_engine_power::MAX_WATCHED; i++) begin
      window_events[i] = 0;
      events_seen[i] = 0;
    end
  end

  // Name a RAM or gate by its path below the engine, without the watcher's own name
  function automatic string short_path(int i);
    string text;
    int    first;
    int    last;
    text = bru_engine_power::path[i];
    first = 0;
    last = text.len() - 1;
    for (int c = 0; c + 4 <= text.len(); c++) begin
      if (text.substr(c, c + 3) == "dut.") begin
        first = c + 4;
        break;
      end
    end
    for (int c = last; c > first; c--) begin
      if (text[c] == ".") begin
        last = c - 1;
        break;
      end
    end
    return text.substr(first, last);
  endfunction

  // Compare a whole phase's reads and multiplier clocks with the rule
  task automatic close_window();
    int errors_before;
    int twiddle_ram [$];
    window_open = 1'b0;
    errors_before = errors;
    for (int i = 0; i < bru_engine_power::watched; i++) begin
      case (bru_engine_power::kind[i])
        bru_engine_power::BANK_RAM:
          if (window_events[i] != BANK_READS[window_op])
            fail($sformatf("power: %s phase read %s %0d times, want %0d", phase_name(window_op), short_path(i),
                           window_events[i], BANK_READS[window_op]));
        bru_engine_power::MULTIPLIER_GATE:
          if (window_events[i] != PRODUCTS[window_op])
            fail($sformatf("power: %s phase clocked %s %0d times, want %0d", phase_name(window_op), short_path(i),
                           window_events[i], PRODUCTS[window_op]));
        bru_engine_power::TWIDDLE_RAM: twiddle_ram.push_back(i);
        default: ;
      endcase
    end

    // The forward phases read one twiddle RAM and the inverse phases the other
    if (twiddle_ram.size() == 2) begin
      int busy_table;
      busy_table = (window_events[twiddle_ram[1]] > window_events[twiddle_ram[0]]) ? 1 : 0;
      if (window_op == OP_FORWARD && forward_table < 0) forward_table = busy_table;
      if (window_op == OP_INVERSE && forward_table < 0) forward_table = 1 - busy_table;
      for (int t = 0; t < 2; t++) begin
        int want;
        want = 0;
        if (window_op == OP_FORWARD && t == forward_table) want = TWIDDLE_READS[window_op];
        if (window_op == OP_INVERSE && t != forward_table) want = TWIDDLE_READS[window_op];
        if (window_events[twiddle_ram[t]] != want)
          fail($sformatf("power: %s phase read %s %0d times, want %0d", phase_name(window_op),
                         short_path(twiddle_ram[t]), window_events[twiddle_ram[t]], want));
      end
    end
    if (errors == errors_before) windows_matched++;
  endtask

  // Judge the cycle that ended at the last rising edge, whose RAM reads and
  // gate pulses have all been counted by now. Pulses from before the first
  // reset has acted are taken up but not judged, since the engine may start in
  // any state.
  always @(negedge clk) begin : power_judge
    bit taken;
    bit reset_near;
    int pulses [bru_engine_power::MAX_WATCHED];

    for (int i = 0; i < bru_engine_power::watched; i++) begin
      pulses[i] = bru_engine_power::events[i] - events_seen[i];
      events_seen[i] = bru_engine_power::events[i];
    end

    busy_ended = busy_now;
    busy_now = busy;
    rst_n_line = {rst_n_line[2:0], port_rst_n};
    reset_near = (rst_n_line[3:1] !== 3'b111);
    if (rst_n_line[2:0] === 3'b000) power_armed = 1'b1;

    if (power_armed) begin
      // Count each phase from its command to the next, and drop one that a reset cuts
      taken = port_rst_n === 1'b1 && port_cmd_valid === 1'b1 && busy_ended === 1'b0 && !taken_before;
      taken_before = taken;
      if (port_rst_n !== 1'b1 && window_open) begin
        window_open = 1'b0;
        windows_cut++;
      end
      if (taken) begin
        if (window_open) close_window();
        window_open = 1'b1;
        window_op = port_cmd_op;
        for (int i = 0; i < bru_engine_power::watched; i++) window_events[i] = 0;
      end
      if (!reset_near && busy_ended === 1'b0) idle_checks++;

      for (int i = 0; i < bru_engine_power::watched; i++) begin
        if (window_open) window_events[i] += pulses[i];
        case (bru_engine_power::kind[i])
          bru_engine_power::BANK_RAM, bru_engine_power::TWIDDLE_RAM:
            if (pulses[i] != 0 && busy_ended !== 1'b1) fail($sformatf("power: %s read while busy is 0", short_path(i)));
          bru_engine_power::DATA_GATE:
            if (!reset_near && pulses[i] != int'(port_in_valid === 1'b1))
              fail($sformatf("power: %s %s with in_valid %b", short_path(i), pulses[i] != 0 ? "open" : "shut", port_in_valid));
          bru_engine_power::KEY_GATE:
            if (!reset_near && pulses[i] != int'(port_key_valid === 1'b1))
              fail($sformatf("power: %s %s with key_valid %b", short_path(i), pulses[i] != 0 ? "open" : "shut", port_key_valid));
          bru_engine_power::TWIDDLE_GATE:
            if (!reset_near && pulses[i] != int'(port_tw_write === 1'b1))
              fail($sformatf("power: %s %s with tw_write %b", short_path(i), pulses[i] != 0 ? "open" : "shut", port_tw_write));
          bru_engine_power::LANE_GATE: begin
            bit lane_write;
            lane_write = tw_write_before === 1'b1 && int'(tw_lane_before) == bru_engine_power::lane[i] && busy_before === 1'b0;
            if (!reset_near && pulses[i] != int'(lane_write))
              fail($sformatf("power: %s %s after a lane write %b", short_path(i), pulses[i] != 0 ? "open" : "shut", lane_write));
          end
          default:
            if (!reset_near && pulses[i] != 0 && busy_ended !== 1'b1)
              fail($sformatf("power: %s open while busy is 0", short_path(i)));
        endcase
      end
    end
    busy_before = busy_ended;
    tw_write_before = port_tw_write;
    tw_lane_before = port_tw_lane;
  end

  // Check that the watch sees the engine's RAMs, and its gates unless they are inlined
  // The watch is bound only by the project's own power run (+power), because
  // a sign-off bench may not reach inside the engine
  task automatic power_summary();
    int gates;
    if (!$test$plusargs("power")) begin
      $display("[%0d] power: rule not checked, since the run has no +power and no watch", cycle);
      if (bru_engine_power::watched != 0) fail("power: a watch is bound to a run without +power");
      return;
    end
    if (window_open) close_window();
    gates = bru_engine_power::watched - bru_engine_power::count(bru_engine_power::BANK_RAM)
          - bru_engine_power::count(bru_engine_power::TWIDDLE_RAM);
    $display("[%0d] power: %0d bank RAMs, %0d twiddle RAMs and %0d clock gates watched", cycle,
             bru_engine_power::count(bru_engine_power::BANK_RAM), bru_engine_power::count(bru_engine_power::TWIDDLE_RAM),
             gates);
    $display("[%0d] power: %0d phases matched their reads and clocks, %0d cut by a reset, %0d idle cycles checked",
             cycle, windows_matched, windows_cut, idle_checks);
    if (bru_engine_power::count(bru_engine_power::BANK_RAM) != 4 || bru_engine_power::count(bru_engine_power::TWIDDLE_RAM) != 2)
      fail("power: the engine's six RAMs are not all watched");
    if (gates == 0) begin
      $display("[%0d] power: no clock gate cell in this netlist, so only the RAM reads are checked", cycle);
    end else if (gates != ENGINE_GATES || bru_engine_power::count(bru_engine_power::DATA_GATE) != 1
                 || bru_engine_power::count(bru_engine_power::KEY_GATE) != 1
                 || bru_engine_power::count(bru_engine_power::TWIDDLE_GATE) != 1
                 || bru_engine_power::count(bru_engine_power::LANE_GATE) != 3
                 || bru_engine_power::count(bru_engine_power::MULTIPLIER_GATE) != 12) begin
      for (int i = 0; i < bru_engine_power::watched; i++)
        $display("power: watched %0d %s", bru_engine_power::kind[i], bru_engine_power::path[i]);
      fail("power: the clock gates are not the engine's 35");
    end
    if (windows_matched == 0) fail("power: no phase's reads were compared");
  endtask

  // Driver: inputs change at the falling edge, where the engine's outputs of the same cycle are
  // stable. Tasks start and end at a falling edge with that cycle's inputs not yet set.

  typedef struct {
    logic [1:0] op;
    int source;
    int keys;
    int sums;
    int abort_cycles;
    int abort_outputs;
  } phase_t;

  phase_t plan [16];
  int     plan_length;

  logic sampled_busy;
  logic sampled_out_valid;
  int   pending_accept;
  int   driver_accept;

  task automatic next_cycle();
    @(negedge clk);
    sampled_busy = busy;
    sampled_out_valid = out_valid;

    cmd_valid = 1'b0;
    cmd_op = opt_junk ? 2'(random_word()) : 2'd0;
    in_valid = 1'b0;
    in_data = opt_junk ? random_beat() : 64'd0;
    key_valid = 1'b0;
    key_data = opt_junk ? random_beat() : 64'd0;
    tw_write = 1'b0;
    tw_addr = opt_junk ? 11'(random_word()) : 11'd0;
    tw_data = opt_junk ? random_word() : 32'd0;
  endtask

  // The engine takes a command when busy is 0 and no command was taken in the cycle before
  task automatic drive_command(logic [1:0] op, int source);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_source = source;
    if (sampled_busy === 1'b0 && driver_accept != cycle - 1) driver_accept = cycle;
  endtask

  task automatic idle_junk();
    if (opt_junk && chance(20)) begin
      in_valid = 1'b1;
      junk_beats = junk_beats + 1;
    end
    if (opt_junk && chance(20)) begin
      key_valid = 1'b1;
      junk_beats = junk_beats + 1;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      idle_junk();
      next_cycle();
    end
  endtask

  task automatic do_reset(int cycles);
    $display("[%0d] reset for %0d cycles", cycle, cycles);
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    idle(4);
  endtask

  task automatic write_lane(int address, logic [31:0] value);
    if (opt_gaps) while (chance(30)) begin
      idle_junk();
      next_cycle();
    end
    tw_write = 1'b1;
    tw_addr = address[10:0];
    tw_data = value;
    next_cycle();
  endtask

  task automatic write_word(int table_index, int word, int lane_mask);
    for (int lane = 0; lane < 4; lane++) begin
      int address;
      address = table_index * N + word * 4 + lane;
      if (lane_mask[lane]) write_lane(address, twiddles[address]);
    end
  endtask

  task automatic write_tables();
    $display("[%0d] writing the twiddle tables", cycle);
    for (int t = 0; t < 2; t++)
      for (int word = 0; word < 256; word++) write_word(t, word, 4'b1111);
  endtask

  // Switch to modulus k while idle and write its forward table; the inverse table is not read
  task automatic use_modulus(int k);
    modulus = k;
    q_high = moduli[k];
    q = {q_high, 16'h0001};
    cfg_q_high = q_high;
    for (int i = 0; i < N; i++) twiddles[i] = moduli_twiddles[k * N + i];
    $display("[%0d] modulus %0d, q_high = %h: writing the forward table", cycle, k, q_high);
    for (int word = 0; word < 256; word++) write_word(0, word, 4'b1111);
  endtask

  // The partial-word sequence that the case generator replays
  task automatic write_partial_tables();
    $display("[%0d] writing the twiddle tables with partial words", cycle);
    write_word(0, FORWARD_ZERO_WORD, 4'b1000);
    for (int word = 0; word < 256; word++)
      if (word != FORWARD_ZERO_WORD && word != FORWARD_STALE_WORD) write_word(0, word, 4'b1111);
    write_word(0, FORWARD_STALE_WORD, 4'b1001);
    for (int word = 0; word < 256; word++)
      if (word != INVERSE_STALE_WORD) write_word(1, word, 4'b1111);
    write_word(1, INVERSE_STALE_WORD, 4'b1010);
  endtask

  // Wait for idle and give a command; returns in the cycle after the accepting one
  task automatic issue_command(logic [1:0] op, int source);
    int waited;
    if (pending_accept == cycle - 1) begin
      pending_accept = -10;
      return;
    end
    waited = 0;
    while (sampled_busy !== 1'b0 || driver_accept == cycle - 1) begin
      idle_junk();
      next_cycle();
      waited = waited + 1;
      if (waited > PHASE_TIMEOUT) begin
        fail("engine never became idle");
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (opt_idle_max > 0) idle(random_word() % (opt_idle_max + 1));
    idle_junk();
    drive_command(op, source);
    if (driver_accept != cycle) fail("bench: command not taken although the engine was idle");
    next_cycle();
  endtask

  // One phase: the command, its beats, junk around them, until busy falls
  task automatic run_phase(phase_t phase, bit has_next, phase_t next);
    int c;
    int digits_sent;
    int keys_sent;
    int sums_sent;
    int outs;
    int out_at [N];
    int last_digit_sent;
    int burst;

    issue_command(phase.op, phase.source);
    c = cycle - 1;
    $display("[%0d] %s phase", c, phase_name(phase.op));
    digits_sent = 0;
    keys_sent = 0;
    sums_sent = 0;
    outs = 0;
    last_digit_sent = 1 << 30;
    burst = 0;

    forever begin
      int k;
      k = cycle;
      if (phase.abort_outputs >= 0 && outs >= phase.abort_outputs) return;
      if (phase.op != OP_FORWARD && sampled_out_valid === 1'b1 && outs < N) begin
        out_at[outs] = k;
        outs = outs + 1;
      end

      // End of the phase, with the next command in the first idle cycle when held
      if (k >= c + 2 && sampled_busy === 1'b0) begin
        if (opt_hold && has_next) begin
          drive_command(next.op, next.source);
          pending_accept = cycle;
          next_cycle();
        end
        return;
      end
      if (phase.abort_cycles >= 0 && k - c >= phase.abort_cycles) return;
      if (k - c > PHASE_TIMEOUT) begin
        fail($sformatf("%s phase never ended", phase_name(phase.op)));
        $display("BENCH FAIL");
        $finish;
      end

      // Beats of the phase
      case (phase.op)
        OP_FORWARD: begin
          if (digits_sent < WORDS && !(opt_gaps && chance(30))) begin
            in_valid = 1'b1;
            in_data = digit_beat(phase.source, digits_sent);
            digits_sent = digits_sent + 1;
            if (digits_sent == WORDS) last_digit_sent = k;
          end
          if (opt_junk && chance(10)) begin
            key_valid = 1'b1;
            junk_beats = junk_beats + 1;
          end
        end
        OP_POINTWISE, OP_POINTWISE_SUM: begin
          if (keys_sent < N && !(opt_gaps && chance(30))) begin
            key_valid = 1'b1;
            key_data = key_beat(phase.keys, keys_sent);
            keys_sent = keys_sent + 1;
          end
          if (phase.op == OP_POINTWISE_SUM) begin
            if (sums_sent < outs && out_at[sums_sent] + opt_sum_delay <= k && !(opt_gaps && chance(30))) begin
              in_valid = 1'b1;
              in_data = {opt_junk ? random_word() : 32'd0, sum_value(phase.sums, sums_sent)};
              sums_sent = sums_sent + 1;
            end
          end else if (opt_junk && chance(10)) begin
            in_valid = 1'b1;
            junk_beats = junk_beats + 1;
          end
        end
        default: begin
          if (opt_junk && chance(10)) begin
            in_valid = 1'b1;
            junk_beats = junk_beats + 1;
          end
          if (opt_junk && chance(10)) begin
            key_valid = 1'b1;
            junk_beats = junk_beats + 1;
          end
        end
      endcase

      // Commands: held for back-to-back, or junk that must be ignored
      if (opt_hold && k == c + 1) begin
        drive_command(phase.op, phase.source);
      end else if (opt_hold && has_next && k > c + 1) begin
        drive_command(next.op, next.source);
      end else if (opt_junk && k == c + 1 && chance(50)) begin
        drive_command(2'(random_word()), SRC_ZERO);
      end else if (opt_junk && k > c + 1 && chance(2)) begin
        // Give junk commands only where busy is surely set
        if ((phase.op == OP_FORWARD && k < last_digit_sent + 2000)
            || ((phase.op == OP_POINTWISE || phase.op == OP_POINTWISE_SUM) && outs < N - 24)
            || (phase.op == OP_INVERSE && outs < WORDS - 24))
          drive_command(2'(random_word()), SRC_ZERO);
      end

      // Twiddle writes while busy, which must be ignored
      if (opt_twiddle_burst && phase.op == OP_FORWARD && k >= last_digit_sent + 500 && burst < 11) begin
        tw_write = 1'b1;
        tw_data = random_word();
        if (burst < 4) tw_addr = 11'(FORWARD_JUNK_WORD * 4 + burst);
        else if (burst < 8) tw_addr = 11'(N + INVERSE_JUNK_WORD * 4 + burst - 4);
        else tw_addr = 11'(burst - 8);
        burst = burst + 1;
      end else if (opt_junk && chance(1) && k > c + 8
                   && ((phase.op == OP_FORWARD && k < last_digit_sent + 2000)
                       || ((phase.op == OP_POINTWISE || phase.op == OP_POINTWISE_SUM) && outs < N - 24)
                       || (phase.op == OP_INVERSE && outs == 0 && k < c + 2200))) begin
        tw_write = 1'b1;
      end

      next_cycle();
    end
  endtask

  function automatic phase_t make_phase(logic [1:0] op, int source, int keys = SRC_ZERO, int sums = SRC_ZERO,
                                        int abort_cycles = -1, int abort_outputs = -1);
    phase_t phase;
    phase.op = op;
    phase.source = source;
    phase.keys = keys;
    phase.sums = sums;
    phase.abort_cycles = abort_cycles;
    phase.abort_outputs = abort_outputs;
    return phase;
  endfunction

  task automatic add_phase(phase_t phase);
    plan[plan_length] = phase;
    plan_length = plan_length + 1;
  endtask

  task automatic run_plan();
    for (int i = 0; i < plan_length; i++) run_phase(plan[i], i + 1 < plan_length, plan[(i + 1) % plan_length]);
    plan_length = 0;
  endtask

  // A whole engine step as the tile gives it: forward, pointwise-sum, inverse
  task automatic add_step(int source, bit with_pointwise);
    add_phase(make_phase(OP_FORWARD, source));
    if (with_pointwise) add_phase(make_phase(OP_POINTWISE, source, source));
    add_phase(make_phase(OP_POINTWISE_SUM, source, source, source));
    add_phase(make_phase(OP_INVERSE, source));
  endtask

  task automatic wait_idle();
    while (sampled_busy !== 1'b0 || state != PHASE_IDLE) next_cycle();
    idle(2);
  endtask

  // Tests

  task automatic test_chain();
    add_step(SRC_A, 1'b1);
    run_plan();
  endtask

  task automatic test_operands();
    add_phase(make_phase(OP_FORWARD, SRC_A));
    add_phase(make_phase(OP_POINTWISE, SRC_CORNER, SRC_CORNER));
    add_phase(make_phase(OP_POINTWISE_SUM, SRC_ZERO, SRC_ZERO, SRC_A));
    add_phase(make_phase(OP_INVERSE, SRC_A));
    add_phase(make_phase(OP_FORWARD, SRC_ZERO));
    add_phase(make_phase(OP_POINTWISE, SRC_ZERO, SRC_CORNER));
    add_phase(make_phase(OP_POINTWISE_SUM, SRC_ZERO, SRC_ALL_Q, SRC_ZERO));
    add_phase(make_phase(OP_INVERSE, SRC_ZERO));
    run_plan();
  endtask

  task automatic test_twiddle();
    add_phase(make_phase(OP_FORWARD, SRC_A));
    add_phase(make_phase(OP_POINTWISE, SRC_PARTIAL, SRC_A));
    run_plan();
    wait_idle();
    $display("[%0d] writing lane 3 alone of inverse word %0d", cycle, INVERSE_LATE_WORD);
    write_word(1, INVERSE_LATE_WORD, 4'b1000);
    add_phase(make_phase(OP_POINTWISE_SUM, SRC_PARTIAL, SRC_A, SRC_A));
    add_phase(make_phase(OP_INVERSE, SRC_PARTIAL));
    add_phase(make_phase(OP_FORWARD, SRC_A));
    add_phase(make_phase(OP_POINTWISE, SRC_PARTIAL, SRC_A));
    run_plan();
    wait_idle();
    $display("[%0d] rewriting the partial words whole", cycle);
    write_word(0, FORWARD_ZERO_WORD, 4'b1111);
    write_word(0, FORWARD_STALE_WORD, 4'b1111);
    write_word(1, INVERSE_STALE_WORD, 4'b1111);
    write_word(1, INVERSE_LATE_WORD, 4'b1111);
    add_step(SRC_A, 1'b1);
    run_plan();
  endtask

  task automatic test_stalls();
    add_step(SRC_A, 1'b1);
    add_step(SRC_B, 1'b0);
    run_plan();
  endtask

  task automatic interrupt(phase_t phase);
    add_phase(phase);
    run_plan();
    do_reset(RESET_CYCLES);
    write_tables();
  endtask

  task automatic test_reset();
    interrupt(make_phase(OP_FORWARD, SRC_A, SRC_ZERO, SRC_ZERO, 150));
    interrupt(make_phase(OP_FORWARD, SRC_A, SRC_ZERO, SRC_ZERO, WORDS + 1200));
    add_phase(make_phase(OP_FORWARD, SRC_A));
    interrupt(make_phase(OP_POINTWISE, SRC_A, SRC_A, SRC_ZERO, -1, 500));
    add_phase(make_phase(OP_FORWARD, SRC_A));
    interrupt(make_phase(OP_POINTWISE_SUM, SRC_A, SRC_A, SRC_A, -1, 700));
    add_phase(make_phase(OP_FORWARD, SRC_A));
    add_phase(make_phase(OP_POINTWISE_SUM, SRC_A, SRC_A, SRC_A));
    interrupt(make_phase(OP_INVERSE, SRC_A, SRC_ZERO, SRC_ZERO, 1500));
    add_phase(make_phase(OP_FORWARD, SRC_A));
    add_phase(make_phase(OP_POINTWISE_SUM, SRC_A, SRC_A, SRC_A));
    interrupt(make_phase(OP_INVERSE, SRC_A, SRC_ZERO, SRC_ZERO, -1, 200));
    add_step(SRC_A, 1'b1);
    run_plan();
  endtask

  task automatic test_moduli();
    for (int k = 0; k < MODULI; k++) begin
      wait_idle();
      use_modulus(k);
      add_phase(make_phase(OP_FORWARD, SRC_MODULUS));
      add_phase(make_phase(OP_POINTWISE, SRC_MODULUS, SRC_MODULUS));
      run_plan();
    end
  endtask

  task automatic test_workload();
    add_step(SRC_A, 1'b0);
    add_step(SRC_B, 1'b1);
    add_step(SRC_A, 1'b0);
    check_step = 1'b1;
    run_plan();
  endtask

  // Watchdog
  initial begin : watchdog
    int limit;
    limit = 0;
    @(negedge clk);
    wait (watchdog_cycles > 0);
    limit = watchdog_cycles;
    wait (cycle >= limit);
    $display("[%0d] watchdog: the run took more than %0d cycles", cycle, limit);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    string primary;
    int expected_products;
    int expected_results;
    int expected_phases;

    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_op = 2'd0;
    cmd_source = SRC_ZERO;
    cfg_q_high = 16'd0;
    in_valid = 1'b0;
    in_data = 64'd0;
    key_valid = 1'b0;
    key_data = 64'd0;
    tw_write = 1'b0;
    tw_addr = 11'd0;
    tw_data = 32'd0;
    scan_en = 1'b0;
    scan_in = 4'd0;

    errors = 0;
    reset_low = 0;
    armed = 1'b0;
    state = PHASE_IDLE;
    run_op = OP_FORWARD;
    run_source = SRC_ZERO;
    cmd_cycle = 0;
    last_accept = -10;
    digits_seen = 0;
    keys_seen = 0;
    sums_seen = 0;
    outs_seen = 0;
    last_digit = 0;
    last_sum = 0;
    last_out = 0;
    latency = 0;
    deadline_reported = 1'b0;
    phases_done = 0;
    products_checked = 0;
    results_checked = 0;
    commands_ignored = 0;
    junk_beats = 0;
    first_digit = 0;
    step_has_pointwise = 1'b0;
    check_step = 1'b0;
    plan_length = 0;
    pending_accept = -10;
    driver_accept = -10;
    sampled_busy = 1'b1;
    sampled_out_valid = 1'b0;
    watchdog_cycles = 0;

    period_ns = clock_period();
    if (!$value$plusargs("test=%s", test_name)) test_name = "chain";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E3779B9 ^ seed;
    if (rng_state == 0) rng_state = 32'h1;

    opt_gaps = 1'b0;
    opt_junk = 1'b0;
    opt_hold = 1'b1;
    opt_sum_delay = 1;
    opt_idle_max = 0;
    opt_twiddle_burst = 1'b0;
    primary = "mid";
    expected_products = 2 * N;
    expected_results = WORDS;
    expected_phases = 4;
    watchdog_cycles = 40000;
    case (test_name)
      "chain": ;
      "operands": begin
        expected_products = 4 * N;
        expected_results = 2 * WORDS;
        expected_phases = 8;
      end
      "qmin": primary = "min";
      "qmax": primary = "max";
      "twiddle": begin
        opt_hold = 1'b0;
        opt_twiddle_burst = 1'b1;
        expected_products = 5 * N;
        expected_results = 2 * WORDS;
        expected_phases = 10;
        watchdog_cycles = 60000;
      end
      "stalls": begin
        opt_gaps = 1'b1;
        opt_junk = 1'b1;
        opt_hold = 1'b0;
        opt_sum_delay = 1;
        opt_idle_max = 24;
        opt_twiddle_burst = 1'b1;
        expected_products = 3 * N;
        expected_results = 2 * WORDS;
        expected_phases = 7;
        watchdog_cycles = 60000;
      end
      "reset": begin
        opt_hold = 1'b0;
        expected_products = 500 + 700 + 4 * N;
        expected_results = 200 + WORDS;
        expected_phases = 10;
        watchdog_cycles = 80000;
      end
      "moduli": begin
        expected_products = MODULI * N;
        expected_results = 0;
        expected_phases = 2 * MODULI;
        watchdog_cycles = 60000;
      end
      "workload": begin
        opt_sum_delay = 3;
        expected_products = 4 * N;
        expected_results = 3 * WORDS;
        expected_phases = 10;
        watchdog_cycles = 60000;
      end
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    load_case(primary);
    cfg_q_high = q_high;
    modulus = 0;
    if (test_name == "moduli") load_moduli();

    // Reset from whatever state the engine starts in
    do_reset(RESET_CYCLES);
    if (test_name == "twiddle") write_partial_tables();
    else write_tables();

    case (test_name)
      "operands": test_operands();
      "twiddle": test_twiddle();
      "stalls": test_stalls();
      "reset": test_reset();
      "workload": test_workload();
      "moduli": test_moduli();
      default: test_chain();
    endcase

    wait_idle();
    idle(20);
    power_summary();

    $display("[%0d] %0d phases, %0d product beats and %0d inverse beats checked, %0d commands ignored, %0d stray beats",
             cycle, phases_done, products_checked, results_checked, commands_ignored, junk_beats);
    if (phases_done != expected_phases)
      fail($sformatf("%0d phases completed, want %0d", phases_done, expected_phases));
    if (products_checked != expected_products)
      fail($sformatf("%0d product beats matched, want %0d", products_checked, expected_products));
    if (results_checked != expected_results)
      fail($sformatf("%0d inverse beats matched, want %0d", results_checked, expected_results));
    if (latency == 0) fail("no pointwise output seen");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
