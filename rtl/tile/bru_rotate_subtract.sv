// Rotate and subtract one coefficient
module bru_rotate_subtract (
  // negate is set only for a nonzero rotated value, since neg(0) = 0
  input  logic [31:0] rotated,
  input  logic        negate,
  input  logic [31:0] aligned,
  input  logic [15:0] q_high,
  output logic [31:0] difference
);

  logic [31:0] q;
  assign q = {q_high, 16'h0001};

  // Both signs in parallel, each as one sum with a single correction, with
  // r and A below q
  logic [32:0] plain;
  logic [31:0] plain_fixed;
  logic [32:0] flipped;
  logic [31:0] flipped_fixed;

  // r - A, and r - A + q where it is negative
  assign plain = {1'b0, rotated} - {1'b0, aligned};
  assign plain_fixed = rotated + q - aligned;

  // (q - r) - A, and 2q - r - A where it is negative, with 2q taken modulo 2^32
  assign flipped = {1'b0, q} - {1'b0, rotated} - {1'b0, aligned};
  assign flipped_fixed = {q[30:0], 1'b0} - rotated - aligned;

  always_comb begin
    if (negate) begin
      difference = flipped[32] ? flipped_fixed : flipped[31:0];
    end else begin
      difference = plain[32] ? plain_fixed : plain[31:0];
    end
  end

endmodule
