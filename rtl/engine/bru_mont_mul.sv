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

  localparam int STAGES = 4;

  logic [32:0] q;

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

  // Multiply, with a split at the middle of a
  logic [47:0] low_part;
  logic [47:0] high_part;

  always_ff @(posedge stage_clk[0]) begin
    low_part <= 48'(a[15:0]) * 48'(b);
    high_part <= 48'(a[31:16]) * 48'(b);
  end

  // Reduce once, T = high_part * 2^16 + low_part
  logic [15:0] first_low;
  logic [15:0] first_m;
  logic        first_carry;
  logic [48:0] first_sum;

  assign first_low = low_part[15:0];
  assign first_m = -first_low;
  assign first_carry = (first_low != 16'd0);

  always_ff @(posedge stage_clk[1]) begin
    first_sum <= 49'(high_part) + 49'(low_part[47:16]) + 49'(first_carry) + 49'(first_m) * 49'(q_high);
  end

  // Reduce again
  logic [15:0] second_low;
  logic [15:0] second_m;
  logic        second_carry;
  logic [32:0] second_sum;

  assign second_low = first_sum[15:0];
  assign second_m = -second_low;
  assign second_carry = (second_low != 16'd0);

  always_ff @(posedge stage_clk[2]) begin
    second_sum <= first_sum[48:16] + 33'(second_carry) + 33'(second_m) * 33'(q_high);
  end

  // Final correction. A product that reduces to exactly q leaves as q, and
  // the engine ECO changes this one comparison to >= so that it leaves as 0.
  logic        above_q;
  logic [31:0] reduced;

  assign above_q = (second_sum > q);
  assign reduced = 32'(second_sum - q);

  always_ff @(posedge stage_clk[3]) begin
    if (above_q) begin
      product <= reduced;
    end else begin
      product <= second_sum[31:0];
    end
  end

endmodule
