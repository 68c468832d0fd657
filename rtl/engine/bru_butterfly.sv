// Unified butterfly
module bru_butterfly (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        cooley_tukey,
  input  logic        gentleman_sande,
  input  logic        multiply_sum,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] w,
  input  logic [15:0] q_high,
  output logic [31:0] out_even,
  output logic [31:0] out_odd,
  output logic [31:0] product
);

  // Match the latency of bru_mont_mul
  localparam int MUL_STAGES = 4;

  logic [31:0] q;

  assign q = {q_high, 16'h0001};

  // Track the operands through the multiplier
  logic                  multiply_valid;
  logic [MUL_STAGES-1:0] side_valid;
  logic [MUL_STAGES-1:0] side_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
      side_valid <= '0;
    end else begin
      multiply_valid <= valid;
      side_valid <= side_load;
    end
  end

  assign side_load = {side_valid[MUL_STAGES-2:0], multiply_valid};

  // Gate the operand, side and output registers
  logic                  operand_clk;
  logic                  side_clk;
  logic                  output_clk;

  bru_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  // Shift the side line as one while any of its stages takes a value
  bru_clock_gate u_side_gate (
    .clk      (clk),
    .enable   (|side_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(side_clk)
  );

  bru_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (side_valid[MUL_STAGES-1]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  // One adder and one subtractor serve both ends, because a stage uses
  // either the Gentleman-Sande inputs or the Cooley-Tukey outputs, never both
  logic [31:0]                 side_first;
  logic [MUL_STAGES-1:0][31:0] side_line;
  logic [31:0]                 add_left;
  logic [31:0]                 add_right;
  logic [31:0]                 sum;
  logic [31:0]                 difference;

  assign add_left = cooley_tukey ? side_line[MUL_STAGES-1] : x;
  assign add_right = cooley_tukey ? product : y;

  bru_mod_add u_add (
    .a  (add_left),
    .b  (add_right),
    .q  (q),
    .sum(sum)
  );

  bru_mod_sub u_sub (
    .a         (add_left),
    .b         (add_right),
    .q         (q),
    .difference(difference)
  );

  // Load the multiplier operands and the value that waits beside them
  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;

  always_ff @(posedge operand_clk) begin
    multiplier_a <= w;
    if (!gentleman_sande) begin
      multiplier_b <= y;
      side_first <= x;
    end else if (multiply_sum) begin
      multiplier_b <= sum;
      side_first <= sum;
    end else begin
      multiplier_b <= difference;
      side_first <= sum;
    end
  end

  bru_mont_mul u_mul (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .valid  (multiply_valid),
    .a      (multiplier_a),
    .b      (multiplier_b),
    .q_high (q_high),
    .product(product)
  );

  always_ff @(posedge side_clk) begin
    side_line <= {side_line[MUL_STAGES-2:0], side_first};
  end

  // Add and subtract after the multiply, or pass the sum and the product
  always_ff @(posedge output_clk) begin
    if (cooley_tukey) begin
      out_even <= sum;
      out_odd <= difference;
    end else begin
      out_even <= side_line[MUL_STAGES-1];
      out_odd <= product;
    end
  end

endmodule
