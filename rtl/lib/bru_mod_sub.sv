// Modular subtractor, operands in [0, q], difference in [0, q)
module bru_mod_sub (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] q,
  output logic [31:0] difference
);

  logic [32:0] raw;
  logic [32:0] plus_q;
  logic [33:0] less_q;

  // A difference of exactly q (a = q, b = 0) must leave as 0
  assign raw = {1'b0, a} - {1'b0, b};
  assign plus_q = raw + {1'b0, q};
  assign less_q = {raw[32], raw} - {2'b00, q};

  always_comb begin
    if (raw[32]) begin
      difference = plus_q[31:0];
    end else if (!less_q[33]) begin
      difference = less_q[31:0];
    end else begin
      difference = raw[31:0];
    end
  end

endmodule
