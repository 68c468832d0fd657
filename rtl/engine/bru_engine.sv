// Transform engine
module bru_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  output logic        busy,
  input  logic [15:0] cfg_q_high,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        key_valid,
  input  logic [63:0] key_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        tw_write,
  input  logic [10:0] tw_addr,
  input  logic [31:0] tw_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import bru_pkg::*;

  // Cycles from a read at the RAM pins: bank registers, operands, butterfly
  // inputs, six multiplier stages, then the butterfly outputs at the write
  localparam int BANKS = 4;
  localparam int OPERAND_DELAY = 2;
  localparam int BUTTERFLY_DELAY = 3;
  localparam int PRODUCT_DELAY = 10;
  localparam int READ_TO_WRITE = 11;

  // Refuse one butterfly. The pointwise rate of one key beat a cycle and the
  // streamed last inverse stage both need two multipliers.
  if (BUTTERFLIES != 2) begin : g_butterflies_check
    $fatal(1, "bru_engine: BUTTERFLIES = %0d is not built; this engine needs 2", BUTTERFLIES);
  end

  // Leave the scan chains to the layout
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // Register the reset
  logic reset_held;
  logic reset;

  always_ff @(posedge clk) begin
    reset_held <= rst_n;
  end

  assign reset = !reset_held;

  // Register the inputs; the data registers load only with their valid
  logic        command_valid;
  logic [1:0]  command_op;
  logic [15:0] q_high;
  logic        data_valid;
  logic [63:0] data;
  logic        key_held_valid;
  logic [63:0] key_held;
  logic        twiddle_write;
  logic [10:0] twiddle_address;
  logic [31:0] twiddle_data;
  logic        data_clk;
  logic        key_clk;
  logic        twiddle_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      data_valid <= 1'b0;
      key_held_valid <= 1'b0;
      twiddle_write <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      data_valid <= in_valid;
      key_held_valid <= key_valid;
      twiddle_write <= tw_write;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= cmd_op;
    q_high <= cfg_q_high;
  end

  bru_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (in_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  bru_clock_gate u_key_gate (
    .clk      (clk),
    .enable   (key_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(key_clk)
  );

  bru_clock_gate u_twiddle_gate (
    .clk      (clk),
    .enable   (tw_write),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(twiddle_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= in_data;
  end

  always_ff @(posedge key_clk) begin
    key_held <= key_data;
  end

  always_ff @(posedge twiddle_clk) begin
    twiddle_address <= tw_addr;
    twiddle_data <= tw_data;
  end

  // Sequence the phases
  logic                   idle_seen;
  logic                   start;
  logic                   start_inverse;
  logic                   stage_next;
  logic                   pair_read;
  logic                   pair_write;
  logic                   pair_read_last;
  logic                   stage_last;
  logic                   coefficient_read;
  logic                   word_write;
  logic                   coefficient_write;
  logic                   coefficient_read_last;
  logic                   word_write_last;
  logic                   coefficient_write_last;
  logic                   forward_run;
  logic                   inverse_run;
  logic                   pointwise_run;
  logic                   out_load;
  logic [READ_TO_WRITE:1] read_line;

  bru_engine_ctrl #(
    .PRODUCT_DELAY(PRODUCT_DELAY),
    .READ_TO_WRITE(READ_TO_WRITE)
  ) u_ctrl (
    .clk                   (clk),
    .reset                 (reset),
    .command_valid         (command_valid),
    .command_op            (command_op),
    .in_valid              (data_valid),
    .key_valid             (key_held_valid),
    .busy                  (busy),
    .idle_seen             (idle_seen),
    .start                 (start),
    .inverse               (start_inverse),
    .stage_next            (stage_next),
    .pair_read             (pair_read),
    .pair_write            (pair_write),
    .pair_read_last        (pair_read_last),
    .stage_last            (stage_last),
    .coefficient_read      (coefficient_read),
    .word_write            (word_write),
    .coefficient_write     (coefficient_write),
    .coefficient_read_last (coefficient_read_last),
    .word_write_last       (word_write_last),
    .coefficient_write_last(coefficient_write_last),
    .forward_run           (forward_run),
    .inverse_run           (inverse_run),
    .pointwise_run         (pointwise_run),
    .out_load              (out_load),
    .read_line             (read_line)
  );

  // Generate the addresses
  logic                   within_word;
  logic                   last_pass;
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0][6:0]  bank_read_row;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][6:0]  bank_write_row;
  logic [BANKS-1:0][1:0]  bank_write_half;
  logic [BANKS-1:0]       bank_write_odd;
  logic [1:0]             even_bank;
  logic [1:0]             odd_bank;
  logic                   coefficient_half;
  logic                   twiddle_read;
  logic [7:0]             twiddle_word;
  logic [1:0]             even_lane;
  logic [1:0]             odd_lane;

  bru_ntt_agu u_agu (
    .clk                   (clk),
    .reset                 (reset),
    .start                 (start),
    .inverse               (start_inverse),
    .stage_next            (stage_next),
    .pair_read             (pair_read),
    .pair_write            (pair_write),
    .pair_read_last        (pair_read_last),
    .stage_last            (stage_last),
    .within_word           (within_word),
    .last_pass             (last_pass),
    .coefficient_read      (coefficient_read),
    .word_write            (word_write),
    .coefficient_write     (coefficient_write),
    .coefficient_read_last (coefficient_read_last),
    .word_write_last       (word_write_last),
    .coefficient_write_last(coefficient_write_last),
    .bank_read             (bank_read),
    .bank_read_row         (bank_read_row),
    .bank_write            (bank_write),
    .bank_write_row        (bank_write_row),
    .bank_write_half       (bank_write_half),
    .bank_write_odd        (bank_write_odd),
    .even_bank             (even_bank),
    .odd_bank              (odd_bank),
    .coefficient_half      (coefficient_half),
    .twiddle_read          (twiddle_read),
    .twiddle_word          (twiddle_word),
    .even_lane             (even_lane),
    .odd_lane              (odd_lane)
  );

  // Fetch and write twiddles; a lane write counts only if busy was 0 at the port
  logic        twiddle_taken;
  logic [31:0] even_twiddle;
  logic [31:0] odd_twiddle;

  assign twiddle_taken = twiddle_write && idle_seen;

  bru_twiddle u_twiddle (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (twiddle_taken),
    .write_address(twiddle_address),
    .write_data   (twiddle_data),
    .read         (twiddle_read),
    .read_inverse (inverse_run),
    .read_word    (twiddle_word),
    .even_lane    (even_lane),
    .odd_lane     (odd_lane),
    .even_twiddle (even_twiddle),
    .odd_twiddle  (odd_twiddle)
  );

  // Hold the working polynomial
  logic [BANKS-1:0][63:0] bank_data;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_write_mask;
  logic [BANKS-1:0]       bank_load;
  logic [BANKS-1:0][63:0] bank_held;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        held_clk;
    logic [63:0] held;

    bru_ram_bank u_ram (
      .clk         (clk),
      .read_enable (bank_read[bank]),
      .read_addr   (bank_read_row[bank]),
      .read_data   (bank_data[bank]),
      .write_enable(bank_write[bank]),
      .write_addr  (bank_write_row[bank]),
      .write_data  (bank_write_data[bank]),
      .write_mask  (bank_write_mask[bank])
    );

    // Register the read data at the RAM
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_load[bank] <= 1'b0;
      end else begin
        bank_load[bank] <= bank_read[bank];
      end
    end

    bru_clock_gate u_gate (
      .clk      (clk),
      .enable   (bank_load[bank]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= bank_data[bank];
    end

    assign bank_held[bank] = held;

    assign bank_write_mask[bank] = {{32{bank_write_half[bank][1]}}, {32{bank_write_half[bank][0]}}};
  end

  // Pick the two words read, two cycles after the read
  logic [OPERAND_DELAY-1:0][1:0] even_bank_line;
  logic [OPERAND_DELAY-1:0][1:0] odd_bank_line;
  logic [OPERAND_DELAY-1:0]      half_line;
  logic [63:0]                   even_word;
  logic [63:0]                   odd_word;
  logic [31:0]                   coefficient;

  always_ff @(posedge clk) begin
    even_bank_line <= {even_bank_line[OPERAND_DELAY-2:0], even_bank};
    odd_bank_line <= {odd_bank_line[OPERAND_DELAY-2:0], odd_bank};
    half_line <= {half_line[OPERAND_DELAY-2:0], coefficient_half};
  end

  assign even_word = bank_held[even_bank_line[OPERAND_DELAY-1]];
  assign odd_word = bank_held[odd_bank_line[OPERAND_DELAY-1]];
  assign coefficient = half_line[OPERAND_DELAY-1] ? even_word[63:32] : even_word[31:0];

  // Register the butterfly inputs. Two distant words hold two butterflies, one
  // in each half, and in the t = 1 stages each word holds one butterfly.
  logic        operand_clk;
  logic [31:0] even_x;
  logic [31:0] even_y;
  logic [31:0] odd_x;
  logic [31:0] odd_y;

  bru_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (read_line[OPERAND_DELAY]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    even_x <= even_word[31:0];
    odd_y <= pointwise_run ? coefficient : odd_word[63:32];
    if (pointwise_run) begin
      even_y <= coefficient;
    end else if (within_word) begin
      even_y <= even_word[63:32];
    end else begin
      even_y <= odd_word[31:0];
    end
    if (within_word) begin
      odd_x <= odd_word[31:0];
    end else begin
      odd_x <= even_word[63:32];
    end
  end

  // Delay the keys to meet their coefficient
  logic [BUTTERFLY_DELAY-1:0]       key_load;
  logic [BUTTERFLY_DELAY-1:0][63:0] key_line;

  assign key_load = {read_line[BUTTERFLY_DELAY-1:1], coefficient_read} & {BUTTERFLY_DELAY{pointwise_run}};

  for (genvar i = 0; i < BUTTERFLY_DELAY; i++) begin : g_key
    logic        line_clk;
    logic [63:0] key;

    bru_clock_gate u_gate (
      .clk      (clk),
      .enable   (key_load[i]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    if (i == 0) begin : g_first
      always_ff @(posedge line_clk) begin
        key <= key_held;
      end
    end else begin : g_next
      always_ff @(posedge line_clk) begin
        key <= key_line[i-1];
      end
    end

    assign key_line[i] = key;
  end

  // Multiply sums in the first pass of the last inverse stage
  logic [BUTTERFLY_DELAY-1:0] pass_line;
  logic                       multiply_sum;

  always_ff @(posedge clk) begin
    pass_line <= {pass_line[BUTTERFLY_DELAY-2:0], last_pass};
  end

  assign multiply_sum = stage_last && !pass_line[BUTTERFLY_DELAY-1];

  // Run the butterflies
  logic [31:0] even_w;
  logic [31:0] odd_w;
  logic [31:0] even_out_even;
  logic [31:0] even_out_odd;
  logic [31:0] even_product;
  logic [31:0] odd_out_even;
  logic [31:0] odd_out_odd;
  logic [31:0] odd_product;

  assign even_w = pointwise_run ? key_line[BUTTERFLY_DELAY-1][31:0] : even_twiddle;
  assign odd_w = pointwise_run ? key_line[BUTTERFLY_DELAY-1][63:32] : odd_twiddle;

  bru_butterfly u_even (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .valid          (read_line[BUTTERFLY_DELAY]),
    .cooley_tukey   (forward_run),
    .gentleman_sande(inverse_run),
    .multiply_sum   (multiply_sum),
    .x              (even_x),
    .y              (even_y),
    .w              (even_w),
    .q_high         (q_high),
    .out_even       (even_out_even),
    .out_odd        (even_out_odd),
    .product        (even_product)
  );

  bru_butterfly u_odd (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .valid          (read_line[BUTTERFLY_DELAY]),
    .cooley_tukey   (forward_run),
    .gentleman_sande(inverse_run),
    .multiply_sum   (multiply_sum),
    .x              (odd_x),
    .y              (odd_y),
    .w              (odd_w),
    .q_high         (q_high),
    .out_even       (odd_out_even),
    .out_odd        (odd_out_odd),
    .product        (odd_product)
  );

  // Write the butterfly outputs back where their inputs came from
  logic [63:0] pair_even_word;
  logic [63:0] pair_odd_word;
  logic [63:0] data_word;

  assign pair_even_word = {within_word ? even_out_odd : odd_out_even, even_out_even};
  assign pair_odd_word = {odd_out_odd, within_word ? odd_out_even : even_out_odd};
  assign data_word = pointwise_run ? {data[31:0], data[31:0]} : data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (word_write || coefficient_write) begin
        bank_write_data[bank] = data_word;
      end else if (bank_write_odd[bank]) begin
        bank_write_data[bank] = pair_odd_word;
      end else begin
        bank_write_data[bank] = pair_even_word;
      end
    end
  end

  // Register the outputs
  logic out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load;
    end
  end

  bru_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= {odd_product, even_product};
    end
  end

endmodule
