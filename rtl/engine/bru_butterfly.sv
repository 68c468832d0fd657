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
  localparam int MUL_STAGES = 6;

  logic [31:0] q;

  assign q = {q_high, 16'h0001};

  // Copy the phase flags into the butterfly. They hold still through a phase,
  // and the copies, a cycle behind the control, keep their decode and fan-out
  // off the adder paths.
  logic forward;
  logic inverse;

  always_ff @(posedge clk) begin
    forward <= cooley_tukey;
    inverse <= gentleman_sande;
  end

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

  // Give each end its own adder and subtractor, so that no select on the
  // phase sits in front of them
  logic [31:0]                 side_first;
  logic [MUL_STAGES-1:0][31:0] side_line;
  logic [31:0]                 input_sum;
  logic [31:0]                 input_difference;
  logic [31:0]                 output_sum;
  logic [31:0]                 output_difference;

  bru_mod_add u_input_add (
    .a  (x),
    .b  (y),
    .q  (q),
    .sum(input_sum)
  );

  bru_mod_sub u_input_sub (
    .a         (x),
    .b         (y),
    .q         (q),
    .difference(input_difference)
  );

  bru_mod_add u_output_add (
    .a  (side_line[MUL_STAGES-1]),
    .b  (product),
    .q  (q),
    .sum(output_sum)
  );

  bru_mod_sub u_output_sub (
    .a         (side_line[MUL_STAGES-1]),
    .b         (product),
    .q         (q),
    .difference(output_difference)
  );

  // Load the multiplier operands and the value that waits beside them
  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;

  always_ff @(posedge operand_clk) begin
    multiplier_a <= w;
    if (!inverse) begin
      multiplier_b <= y;
      side_first <= x;
    end else if (multiply_sum) begin
      multiplier_b <= input_sum;
      side_first <= input_sum;
    end else begin
      multiplier_b <= input_difference;
      side_first <= input_sum;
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
    if (forward) begin
      out_even <= output_sum;
      out_odd <= output_difference;
    end else begin
      out_even <= side_line[MUL_STAGES-1];
      out_odd <= product;
    end
  end

endmodule
