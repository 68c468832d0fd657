// Montgomery multiplier
module bru_mont_mul (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [15:0] q_high,
  output logic [31:0] product
);

  localparam int STAGES = 6;

  // Register the Booth digits of q_high. It holds still while the engine is
  // busy, and the digits, a cycle behind the engine's register, take the
  // recoding and its fan-out off the reduction paths.
  logic [8:0]  modulus_one_next;
  logic [7:0]  modulus_two_next;
  logic [7:0]  modulus_negative_next;
  logic [8:0]  modulus_one;
  logic [7:0]  modulus_two;
  logic [7:0]  modulus_negative;
  logic [32:0] q;

  bru_booth_recode #(
    .MULTIPLIER_W(16)
  ) u_modulus_recode (
    .multiplier(q_high),
    .one       (modulus_one_next),
    .two       (modulus_two_next),
    .negative  (modulus_negative_next)
  );

  always_ff @(posedge clk) begin
    modulus_one <= modulus_one_next;
    modulus_two <= modulus_two_next;
    modulus_negative <= modulus_negative_next;
  end

  assign q = {1'b0, q_high, 16'h0001};

  // Track which stages hold a live product
  logic [STAGES-2:0] stage_valid;
  logic [STAGES-1:0] stage_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load[STAGES-2:0];
    end
  end

  assign stage_load = {stage_valid[STAGES-2:0], valid};

  // Gate each stage with the valid of the product it takes
  logic [STAGES-1:0] stage_clk;

  for (genvar i = 0; i < STAGES; i++) begin : g_gate
    bru_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_load[i]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[i])
    );
  end

  // Multiply into carry-save rows, one tree for each half of a. The low
  // tree's rows hold a[15:0] * b + 2^49 exactly, so that the next stage can
  // add them without a wrap. The high tree keeps a[31:16] * b modulo 2^48,
  // because a wrap there lands above bit 63 of T.
  logic [8:0]       low_one;
  logic [7:0]       low_two;
  logic [7:0]       low_negative;
  logic [8:0]       high_one;
  logic [7:0]       high_two;
  logic [7:0]       high_negative;
  logic [8:0][49:0] low_partial;
  logic [8:0][49:0] high_partial;
  logic [8:0][47:0] high_kept;
  logic [49:0]      low_sum_next;
  logic [49:0]      low_carry_next;
  logic [47:0]      high_sum_next;
  logic [47:0]      high_carry_next;

  bru_booth_recode #(
    .MULTIPLIER_W(16)
  ) u_low_recode (
    .multiplier(a[15:0]),
    .one       (low_one),
    .two       (low_two),
    .negative  (low_negative)
  );

  bru_booth_rows #(
    .MULTIPLICAND_W(32),
    .MULTIPLIER_W  (16)
  ) u_low_rows (
    .multiplicand(b),
    .one         (low_one),
    .two         (low_two),
    .negative    (low_negative),
    .carry_in    (1'b0),
    .rows        (low_partial)
  );

  bru_csa_tree #(
    .ROWS (9),
    .WIDTH(50)
  ) u_low_tree (
    .rows (low_partial),
    .sum  (low_sum_next),
    .carry(low_carry_next)
  );

  bru_booth_recode #(
    .MULTIPLIER_W(16)
  ) u_high_recode (
    .multiplier(a[31:16]),
    .one       (high_one),
    .two       (high_two),
    .negative  (high_negative)
  );

  bru_booth_rows #(
    .MULTIPLICAND_W(32),
    .MULTIPLIER_W  (16)
  ) u_high_rows (
    .multiplicand(b),
    .one         (high_one),
    .two         (high_two),
    .negative    (high_negative),
    .carry_in    (1'b0),
    .rows        (high_partial)
  );

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      high_kept[row] = high_partial[row][47:0];
    end
  end

  bru_csa_tree #(
    .ROWS (9),
    .WIDTH(48)
  ) u_high_tree (
    .rows (high_kept),
    .sum  (high_sum_next),
    .carry(high_carry_next)
  );

  logic [49:0] low_sum;
  logic [49:0] low_carry;
  logic [47:0] high_sum;
  logic [47:0] high_carry;

  always_ff @(posedge stage_clk[0]) begin
    low_sum <= low_sum_next;
    low_carry <= low_carry_next;
    high_sum <= high_sum_next;
    high_carry <= high_carry_next;
  end

  // Add up T = a * b, less the low rows' 2^49, and take m = (-T) mod 2^16
  // for the first reduction
  logic [63:0] whole;
  logic [15:0] first_low;
  logic [47:0] whole_high;
  logic [15:0] first_m;
  logic        first_nonzero;

  localparam logic [63:0] LOW_OFFSET = 64'd1 << 49;

  assign whole = 64'(low_sum) + 64'(low_carry) + {high_sum, 16'h0000} + {high_carry, 16'h0000} - LOW_OFFSET;
  assign first_low = whole[15:0];

  always_ff @(posedge stage_clk[1]) begin
    whole_high <= whole[63:16];
    first_m <= -first_low;
    first_nonzero <= (first_low != 16'd0);
  end

  // Reduce once, T = (T >> 16) + (T[15:0] != 0) + m * q_high, into carry-save
  // rows that hold T + 2^33 exactly
  logic [8:0][33:0] first_partial;
  logic [9:0][48:0] first_terms;
  logic [48:0]      first_sum_next;
  logic [48:0]      first_carry_next;

  bru_booth_rows #(
    .MULTIPLICAND_W(16),
    .MULTIPLIER_W  (16)
  ) u_first_rows (
    .multiplicand(first_m),
    .one         (modulus_one),
    .two         (modulus_two),
    .negative    (modulus_negative),
    .carry_in    (first_nonzero),
    .rows        (first_partial)
  );

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      first_terms[row] = 49'(first_partial[row]);
    end
    first_terms[9] = 49'(whole_high);
  end

  bru_csa_tree #(
    .ROWS (10),
    .WIDTH(49)
  ) u_first_tree (
    .rows (first_terms),
    .sum  (first_sum_next),
    .carry(first_carry_next)
  );

  logic [48:0] first_row_sum;
  logic [48:0] first_row_carry;

  always_ff @(posedge stage_clk[2]) begin
    first_row_sum <= first_sum_next;
    first_row_carry <= first_carry_next;
  end

  // Add up the first sum, less the rows' 2^33, and take m for the second
  // reduction
  logic [48:0] first_sum;
  logic [15:0] second_low;
  logic [32:0] first_high;
  logic [15:0] second_m;
  logic        second_nonzero;

  localparam logic [48:0] FIRST_OFFSET = 49'd1 << 33;

  assign first_sum = first_row_sum + first_row_carry - FIRST_OFFSET;
  assign second_low = first_sum[15:0];

  always_ff @(posedge stage_clk[3]) begin
    first_high <= first_sum[48:16];
    second_m <= -second_low;
    second_nonzero <= (second_low != 16'd0);
  end

  // Reduce again, into carry-save rows modulo 2^33, where the rows' 2^33
  // wraps away. The sum is below 2q, so 33 bits hold it.
  logic [8:0][33:0] second_partial;
  logic [9:0][32:0] second_terms;
  logic [32:0]      second_sum_next;
  logic [32:0]      second_carry_next;

  bru_booth_rows #(
    .MULTIPLICAND_W(16),
    .MULTIPLIER_W  (16)
  ) u_second_rows (
    .multiplicand(second_m),
    .one         (modulus_one),
    .two         (modulus_two),
    .negative    (modulus_negative),
    .carry_in    (second_nonzero),
    .rows        (second_partial)
  );

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      second_terms[row] = second_partial[row][32:0];
    end
    second_terms[9] = first_high;
  end

  bru_csa_tree #(
    .ROWS (10),
    .WIDTH(33)
  ) u_second_tree (
    .rows (second_terms),
    .sum  (second_sum_next),
    .carry(second_carry_next)
  );

  logic [32:0] second_row_sum;
  logic [32:0] second_row_carry;

  always_ff @(posedge stage_clk[4]) begin
    second_row_sum <= second_sum_next;
    second_row_carry <= second_carry_next;
  end

  // Final correction. A product that reduces to exactly q leaves as q, and
  // the engine ECO changes this one comparison to >= so that it leaves as 0.
  logic [32:0] second_sum;
  logic        above_q;
  logic [31:0] reduced;

  assign second_sum = second_row_sum + second_row_carry;
  assign above_q = (second_sum > q);
  assign reduced = 32'(second_sum - q);

  always_ff @(posedge stage_clk[5]) begin
    if (above_q) begin
      product <= reduced;
    end else begin
      product <= second_sum[31:0];
    end
  end

endmodule
