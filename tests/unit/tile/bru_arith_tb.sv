// Rotate-subtract and digit-split testbench
module bru_arith_tb;

  logic [15:0] q_high;
  logic [15:0] q_high_less1;
  logic [31:0] rotated;
  logic        negate;
  logic [31:0] aligned;
  logic [31:0] difference;
  logic [31:0] split_in;
  logic [31:0] digit0;
  logic [31:0] digit1;

  bru_rotate_subtract u_rotate_subtract (
    .rotated   (rotated),
    .negate    (negate && (rotated != 32'd0)),
    .aligned   (aligned),
    .q_high    (q_high),
    .difference(difference)
  );

  bru_digit_split u_digit_split (
    .difference  (split_in),
    .q_high      (q_high),
    .q_high_less1(q_high_less1),
    .digit0      (digit0),
    .digit1      (digit1)
  );

  int passed = 0;
  int failed = 0;

  function automatic longint modulus(input logic [15:0] qh);
    return (longint'(qh) << 16) + 1;
  endfunction

  // Steps 1 and 2 of a loop step: neg(0) = 0, then sub
  function automatic longint reference_difference(input longint r, input bit neg, input longint a, input longint q);
    longint value;
    longint d;
    value = (neg && r != 0) ? q - r : r;
    d = value - a;
    if (d < 0) begin
      d = d + q;
    end
    return d;
  endfunction

  // Steps 3 and 4: centre, split, and reduce negative digits
  task automatic reference_digits(input longint d, input longint q, input logic [15:0] qh, output longint g0, output longint g1);
    longint c;
    c = (d <= longint'(qh) * 32768) ? d : d - q;
    g0 = c & 16'hFFFF;
    if (g0 >= 32768) begin
      g0 = g0 - 65536;
    end
    g1 = (c - g0) / 65536;
    if (g0 < 0) begin
      g0 = g0 + q;
    end
    if (g1 < 0) begin
      g1 = g1 + q;
    end
  endtask

  task automatic check_difference(input longint r, input bit neg, input longint a);
    longint expected;
    rotated = 32'(r);
    negate = neg;
    aligned = 32'(a);
    #1;
    expected = reference_difference(r, neg, a, modulus(q_high));
    if (longint'(difference) == expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL rotate-subtract q_h %h r %h neg %0d A %h: got %h, expected %h", q_high, r, neg, a, difference, expected);
      end
    end
  endtask

  task automatic check_split(input longint d);
    longint g0;
    longint g1;
    split_in = 32'(d);
    #1;
    reference_digits(d, modulus(q_high), q_high, g0, g1);
    if (longint'(digit0) == g0 && longint'(digit1) == g1) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL digit split q_h %h d %h: got %h %h, expected %h %h", q_high, d, digit0, digit1, g0, g1);
      end
    end
  endtask

  function automatic longint draw(input longint q);
    logic [62:0] bits;
    bits = 63'({$urandom, $urandom});
    return longint'({1'b0, bits}) % q;
  endfunction

  // Primes q = q_h * 2^16 + 1: the smallest and largest valid ones and two between
  logic [15:0] primes [4] = '{16'h8013, 16'hFFF0, 16'hEC8B, 16'h8958};

  initial begin
    longint q;
    longint threshold;
    longint edges [$];

    for (int k = 0; k < 4; k++) begin
      q_high = primes[k];
      q_high_less1 = primes[k] - 16'd1;
      q = modulus(q_high);
      threshold = longint'(q_high) * 32768;

      // Edge values of the operands
      edges.delete();
      edges.push_back(0);
      edges.push_back(1);
      edges.push_back(2);
      edges.push_back(16'hFFFF);
      edges.push_back(32'h10000);
      edges.push_back(threshold - 1);
      edges.push_back(threshold);
      edges.push_back(threshold + 1);
      edges.push_back(q - 2);
      edges.push_back(q - 1);
      foreach (edges[i]) begin
        foreach (edges[j]) begin
          check_difference(edges[i], 1'b0, edges[j]);
          check_difference(edges[i], 1'b1, edges[j]);
        end
      end
      for (int i = 0; i < 20000; i++) begin
        check_difference(draw(q), i[0], draw(q));
      end
      $display("q_h %h: rotate-subtract checked", q_high);

      // Every difference within 2^17 of the threshold and of both ends, then random
      for (longint d = threshold - 131072; d <= threshold + 131072; d++) begin
        check_split(d);
      end
      for (longint d = 0; d < 131072; d++) begin
        check_split(d);
        check_split(q - 1 - d);
      end
      for (int i = 0; i < 20000; i++) begin
        check_split(draw(q));
      end
      $display("q_h %h: digit split checked", q_high);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "arithmetic units differ from the reference");
    end
    $finish;
  end

endmodule
