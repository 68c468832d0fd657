// Modular adder, operands in [0, q], sum in [0, q)
module bru_mod_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] q,
  output logic [31:0] sum
);

  logic [32:0] raw;
  logic [33:0] less_q;
  logic [33:0] less_2q;

  // Form all three candidates in parallel; a sum of 2q needs the second subtraction
  assign raw = {1'b0, a} + {1'b0, b};
  assign less_q = {1'b0, raw} - {2'b00, q};
  assign less_2q = {1'b0, raw} - {1'b0, q, 1'b0};

  always_comb begin
    if (!less_2q[33]) begin
      sum = less_2q[31:0];
    end else if (!less_q[33]) begin
      sum = less_q[31:0];
    end else begin
      sum = raw[31:0];
    end
  end

endmodule
