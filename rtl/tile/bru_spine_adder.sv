// Spine adder
module bru_spine_adder (
  input  logic             clk,
  input  logic             reset,
  input  logic [15:0]      q_high,

  // Engine outputs, P_e0 in bits 31:0 and P_e1 in 63:32
  input  logic [3:0]       product_valid,
  input  logic [3:0][63:0] product,

  // S_0 for engine 0, S_1 for engine 2
  output logic             sum_valid,
  output logic [31:0]      sum0,
  output logic [31:0]      sum1
);

  // Local copy of the modulus
  logic [15:0] q_high_q;
  logic [31:0] q;

  always_ff @(posedge clk) begin
    q_high_q <= q_high;
  end

  assign q = {q_high_q, 16'h0001};

  // Pair sums on each side of the spine, engines 0 and 1 west, 2 and 3 east
  logic [31:0] west0;
  logic [31:0] west1;
  logic [31:0] east0;
  logic [31:0] east1;

  bru_mod_add u_west0 (.a(product[0][31:0]),  .b(product[1][31:0]),  .q(q), .sum(west0));
  bru_mod_add u_west1 (.a(product[0][63:32]), .b(product[1][63:32]), .q(q), .sum(west1));
  bru_mod_add u_east0 (.a(product[2][31:0]),  .b(product[3][31:0]),  .q(q), .sum(east0));
  bru_mod_add u_east1 (.a(product[2][63:32]), .b(product[3][63:32]), .q(q), .sum(east1));

  logic        pair_valid;
  logic [31:0] west0_q;
  logic [31:0] west1_q;
  logic [31:0] east0_q;
  logic [31:0] east1_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= &product_valid;
    end
  end

  always_ff @(posedge clk) begin
    west0_q <= west0;
    west1_q <= west1;
    east0_q <= east0;
    east1_q <= east1;
  end

  // Final sums
  logic [31:0] total0;
  logic [31:0] total1;

  bru_mod_add u_total0 (.a(west0_q), .b(east0_q), .q(q), .sum(total0));
  bru_mod_add u_total1 (.a(west1_q), .b(east1_q), .q(q), .sum(total1));

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum0 <= total0;
    sum1 <= total1;
  end

  // The engines answer in lockstep during the pointwise phase
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (product_valid[1] == product_valid[3]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (product_valid[1] |-> product_valid[0] && product_valid[2]));

endmodule
