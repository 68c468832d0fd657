// Carry-save adder tree
module bru_csa_tree #(
  parameter int ROWS = 9,
  parameter int WIDTH = 48
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // sum + carry equals the sum of the rows, modulo 2^WIDTH. Each level turns
  // every group of three rows into two and passes the rest on.
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT = ROWS - GROUPS;

  if (ROWS < 2) begin : g_rows_check
    $fatal(1, "bru_csa_tree: ROWS = %0d, at least 2 are needed", ROWS);
  end else if (ROWS == 2) begin : g_last
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    // Add three rows a bit at a time
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = rows[3*group];
      assign b = rows[3*group+1];
      assign c = rows[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign next_rows[2*group] = a ^ b ^ c;
      assign next_rows[2*group+1] = {majority, 1'b0};
    end

    // Pass the rows left over
    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign next_rows[row-GROUPS] = rows[row];
    end

    bru_csa_tree #(
      .ROWS (NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .rows (next_rows),
      .sum  (sum),
      .carry(carry)
    );
  end

endmodule
