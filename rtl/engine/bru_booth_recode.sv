// Radix-4 Booth recoding
module bru_booth_recode #(
  parameter int MULTIPLIER_W = 16
) (
  input  logic [MULTIPLIER_W-1:0] multiplier,
  output logic [MULTIPLIER_W/2:0] one,
  output logic [MULTIPLIER_W/2-1:0] two,
  output logic [MULTIPLIER_W/2-1:0] negative
);

  // Digit i of -2 .. 2 comes from bits 2i+1, 2i and 2i-1 of the unsigned
  // multiplier. The top digit is the last bit alone, 0 or 1.
  localparam int DIGITS = MULTIPLIER_W / 2;

  if (MULTIPLIER_W % 2 != 0 || DIGITS < 2) begin : g_width_check
    $fatal(1, "bru_booth_recode: MULTIPLIER_W = %0d must be even and at least 4", MULTIPLIER_W);
  end

  logic [MULTIPLIER_W:0] padded;

  assign padded = {multiplier, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] window;

    assign window = padded[2*i +: 3];
    assign one[i] = window[1] ^ window[0];
    assign two[i] = (window[2] && !window[1] && !window[0]) || (!window[2] && window[1] && window[0]);
    assign negative[i] = window[2] && !(window[1] && window[0]);
  end

  assign one[DIGITS] = multiplier[MULTIPLIER_W-1];

endmodule
