// Radix-4 Booth partial products
module bru_booth_rows #(
  parameter int MULTIPLICAND_W = 32,
  parameter int MULTIPLIER_W = 16
) (
  input  logic [MULTIPLICAND_W-1:0]                                 multiplicand,
  input  logic [MULTIPLIER_W/2:0]                                   one,
  input  logic [MULTIPLIER_W/2-1:0]                                 two,
  input  logic [MULTIPLIER_W/2-1:0]                                 negative,
  input  logic                                                      carry_in,
  output logic [MULTIPLIER_W/2:0][MULTIPLICAND_W+MULTIPLIER_W+1:0]  rows
);

  // Row i holds digit i of the multiplier as bru_booth_recode makes it. The
  // rows add up to multiplicand * multiplier + carry_in + 2^(W + 1) exactly,
  // where W is the product's width: the sign pattern below leaves that power
  // of two over, and a user takes it off or lets it wrap away.
  localparam int DIGITS = MULTIPLIER_W / 2;

  always_comb begin
    rows = '0;

    for (int i = 0; i < DIGITS; i++) begin : digit
      logic [MULTIPLICAND_W:0] part;

      // Select the multiple and invert it for a negative digit
      part = ({(MULTIPLICAND_W + 1){one[i]}} & {1'b0, multiplicand})
           | ({(MULTIPLICAND_W + 1){two[i]}} & {multiplicand, 1'b0});
      part = part ^ {(MULTIPLICAND_W + 1){negative[i]}};

      rows[i][2*i +: MULTIPLICAND_W+1] = part;

      // Replace the sign extension by a fixed pattern: s s ~s above row 0,
      // 1 ~s above the others
      if (i == 0) begin
        rows[0][MULTIPLICAND_W+1] = negative[0];
        rows[0][MULTIPLICAND_W+2] = negative[0];
        rows[0][MULTIPLICAND_W+3] = !negative[0];
      end else begin
        rows[i][2*i+MULTIPLICAND_W+1] = !negative[i];
        rows[i][2*i+MULTIPLICAND_W+2] = 1'b1;
      end

      // Complete the two's complement in the next row, which is free there
      rows[i+1][2*i] = negative[i];
    end

    // Top digit, 0 or 1
    rows[DIGITS][2*DIGITS +: MULTIPLICAND_W] = multiplicand & {MULTIPLICAND_W{one[DIGITS]}};

    // Add the carry in the top row's lowest bit, which is free too
    rows[DIGITS][0] = carry_in;
  end

endmodule
