// Digit split of one difference
module bru_digit_split (
  input  logic [31:0] difference,
  input  logic [15:0] q_high,
  input  logic [15:0] q_high_less1,
  output logic [31:0] digit0,
  output logic [31:0] digit1
);

  // Above q_h * 2^15 the difference d stands for c = d - q. Both cases are
  // formed in parallel on 16-bit halves. Because q = 1 mod 2^16, a negative
  // digit g becomes q + g = {q_h - 1 + (g == -1), (g + 1)[15:0]}.
  logic wrap;
  assign wrap = difference > {1'b0, q_high, 15'd0};

  logic [15:0] low;
  logic [15:0] high;
  assign low = difference[15:0];
  assign high = difference[31:16];

  // Digits of c = d, with g0 the low half read as signed and g1 = high + low[15]
  logic [31:0] digit0_plain;
  logic [31:0] digit1_plain;
  logic [15:0] low_plus1;

  assign low_plus1 = low + 16'd1;
  assign digit0_plain = low[15] ? {((low == 16'hFFFF) ? q_high : q_high_less1), low_plus1} : {16'd0, low};
  assign digit1_plain = {16'd0, high + {15'd0, low[15]}};

  // Digits of c = d - q, with c[15:0] = low - 1 and g1 + 1 = high - q_h + 1 + (c[15] & low != 0)
  logic [15:0] low_less1;
  logic        wrap_low_negative;
  logic        low_zero;
  logic [16:0] high_plus1;
  logic [16:0] high_plus2;
  logic [16:0] g1_plus1;
  logic [31:0] digit0_wrapped;
  logic [31:0] digit1_wrapped;

  assign low_less1 = low - 16'd1;
  assign low_zero = (low == 16'd0);
  assign wrap_low_negative = low_less1[15];
  assign digit0_wrapped = wrap_low_negative ? {(low_zero ? q_high : q_high_less1), low} : {16'd0, low_less1};

  assign high_plus1 = {1'b0, high} - {1'b0, q_high} + 17'd1;
  assign high_plus2 = {1'b0, high} - {1'b0, q_high} + 17'd2;
  assign g1_plus1 = (wrap_low_negative && !low_zero) ? high_plus2 : high_plus1;

  // Upper digit, in [-2^15, 0]
  always_comb begin
    if (g1_plus1 == 17'd1) begin
      digit1_wrapped = 32'd0;
    end else begin
      digit1_wrapped = {((g1_plus1 == 17'd0) ? q_high : q_high_less1), g1_plus1[15:0]};
    end
  end

  assign digit0 = wrap ? digit0_wrapped : digit0_plain;
  assign digit1 = wrap ? digit1_wrapped : digit1_plain;

endmodule
